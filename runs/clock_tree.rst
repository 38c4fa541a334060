..
   ===========================================================================
   clock_tree.rst - run record, clock trees of the partitions
   ===========================================================================

######################################
Run record: clock trees of the partitions
######################################

1. Starting point
=================

Run T1 (``make slice-cts`` at ``28b5123`` with the SRAM clock change not yet
committed) stopped in hold repair as the earlier runs had::

    [INFO RSZ-0046] Found 7905 endpoints with hold violations.
        final |       0 |    6931 |  ... | -73.764 | ... | g_lane[1].u_lane.u_bank.u_macro/addr_in[0]
    [ERROR RSZ-0060] Max buffer count reached.

Path reports of the tree before repair gave two causes.

The SRAM clock pins had been hung on the leaf net of a register after the
tree. Each pin then sat at the end of that leaf's wire, 195.7 ps after the
leaf buffer at SS, so the bank was clocked about 200 ps after the registers
that drive it, and its 50 ps input hold could not be met with any number of
buffers::

    clkbuf_leaf_44_clk_regs/Y (BUFx12_ASAP7_75t_L)          362.21
    g_lane[3].u_lane.u_bank.u_macro/clk (fakeram_256x128)   557.90
                                                           -226.85   slack (VIOLATED)

The other 6,768 endpoints were scan inputs. A scan link between two flops
under different clock gates shares only the root of the tree, so the 5% OCV
on both branches stays in the check. With the scan input's own hold of 5 to
8 ps, the 10 ps uncertainty and 4 ps of reconvergence credit, such a link
missed by about 15 ps even where the branches arrived together::

    u_match.g_lane[2].u_words.g_entry[4].data[55]$_DFF_P_/QN  213.74 (launch, FF)
    g_lane[3].u_lane.waiting_record[62]$_DFF_P_/CLK           214.88 (capture, FF)
      clock reconvergence pessimism   -4.22
      library hold time                8.08
                                     -14.99   slack (VIOLATED)

The stitching had ordered the flops by location alone, and flops of many
gates lie interleaved, so nearly every link crossed between branches.

2. Changes
==========

* Each SRAM clock pin gets a BUFx4 of its own, placed at the pin and fed from
  the net two tree levels above the leaf of the register that drives the
  bank's write data (``flow/scripts/cts_post.tcl``). The SRAM is then
  clocked a little ahead of its registers, which its input hold and its
  218 ps read both favour.
* The chains take the flops of each clock gate as one run, the runs in a
  snake over the gates' centres (``flow/scripts/scan_stitch.tcl``). Links
  across branches fall from nearly all to one per gate.
* After the tree, each gate's branch is measured at SS and moved toward the
  register mean by buffers after the gate or by feeding the gate one level
  higher (``flow/scripts/clock_balance.tcl``). On the slice this took the
  spread of the branch means from 53.9 to 27.2 ps with 10 buffers and one
  raised gate. Alone, on the old stitching, it did not reduce hold repair
  (8,561 endpoints), so the stitching is what gained.
* Hold repair may use up to 40% buffers.

3. Results
==========

The table compares the tree stage before and after, both on the placement of
the same RTL (``28b5123`` onward; the stitching change moves the placement a
little).

==========  =====  =========================  =========  ==============  ============  ==============
Level       Run    Change                     Hold ends  Hold buffers    Setup (ps)    Hold after (ps)
==========  =====  =========================  =========  ==============  ============  ==============
mju_slice   T1     none                       7,905      6,931 (stop)    n/a           -73.8
mju_slice   T2     SRAM buffer                8,133      11,389          -47.8         -16.4
mju_slice   T3     T2 + branch balance        8,561      11,238          -47.8         -18.6
mju_slice   T4     T3 + grouped stitching     1,387      1,879           -61.9         -1.1
mju_ingest  T5     SRAM buffer                2,256      3,327           -18.6         +3.7
mju_ingest  T6     T5 + grouped stitching     682        1,436           -27.5         +4.9
mju_slice   T7     T4 + 30 ps input minimum   1,388      2,468           -25.4         +4.5
==========  =====  =========================  =========  ==============  ============  ==============

Run T7 added the 30 ps minimum input delay of the slice's inputs from the
other partitions (runs/slice_congestion.rst), and every hold miss was then
repaired. Its one failing endpoint is the ``crd_pass`` output.

In run T4, setup after the tree was limited by input ports, where hold buffers were added
for the 0 ps minimum input delay and the 664 ps budget leaves 225 ps inside.
The worst slice path after T4 runs from ``bcast_upper[27]`` through four hold
buffers (165 ps) into ``input_upper[27]``, -69.3 ps. Global routing repairs
setup again with routed parasitics.

4. Not checked
==============

All figures come from the flow's own estimate of placement parasitics with
the SRAMs' typical-only views, so they are estimates until the routed
database is extracted and signed off.
