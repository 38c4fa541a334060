..
   ===========================================================================
   partitions.rst - run record, placement of the partitions
   ===========================================================================

######################################
Run record: placement of the partitions
######################################

1. Outlines
===========

The first synthesis gave 27,605 cells for ``mju_slice`` (11,527 flops) and
34,894 for ``mju_ingest`` (7,803 flops), against estimates of 19,000 and
20,000. At the starting utilization of 54% neither fitted its planned outline
(147 x 90 um and 36 x 198 um). The outlines were set again from the
synthesized cell area, keeping the planned heights so that the spine and the
north channel stay where the plan puts them:

==========  ============  =============
Level       Planned (um)  Set (um)
==========  ============  =============
mju_slice   147 x 90      202.93 x 90
mju_ingest  36 x 198      62.26 x 198
==========  ============  =============

2. Slice
========

Run P1 missed by 2,088 ps. The worst paths started at the ``slice_id``
strap, which the constraints timed from ``ring_clk`` with a 2 ns input delay
into a core flop::

    Startpoint: slice_id[0] (input port clocked by ring_clk)
    Endpoint: core_slice_id[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                            -2087.7   slack (VIOLATED)

The strap is static, so it is now timed against ``clk`` with a bound kept
from the port. The first real path was then -149.6 ps, from a lane's hit flop
through the output selection into a pass FIFO entry (15 and more fan-outs on
the selection). The RTL took the step decode and the output selection apart
(registered FIFO heads, one offset comparator a lane pair), and timing repair
was added after detailed placement. Run P4 met timing with no failing
endpoint. Its worst path ends at a scan output port::

    Startpoint: g_lane[0].u_lane.sram_write_data[100]$_DFF_P_
    Endpoint: scan_out[2] (output port clocked by clk)
                               0.0   slack (MET)

3. Ingest
=========

Run P2 missed by 551 ps with 7,000 failing endpoints, most of them in the
stream queues and buffers, whose pops fan out to about 2,200 flops. The
eviction loop, the live, in-flight and tail bank flags and the bound unit
were restructured in the RTL, and the flow gained timing repair after
detailed placement. Run P3 missed by 196 ps, run P5 by
0.1 ps on one endpoint.

==========  ============  ===========  ===========
Level       Run           WNS (ps)     TNS (ps)
==========  ============  ===========  ===========
mju_slice   P1, then P4   -2,087.7     0.0
mju_ingest  P2, then P5   -551.1       -0.1
==========  ============  ===========  ===========

4. Clock tree of the slice
==========================

Two clock tree runs of the slice (``make slice-cts``) stopped in hold repair
when OpenROAD ran out of buffers (RSZ-0060). After the tree 107 setup
endpoints failed, the worst at -191 ps from the ``slice_id`` strap into the
ring node, and 7,905 endpoints lay inside the 5 ps hold margin, the worst at
-91.5 ps on a bank's ``addr_in``. The tree builder had put the 72 clock gates
on a tree of their own, apart from the 1,020 registers clocked directly, and
the skew between the two shows on the scan links and the bank inputs. The
``slice_id`` bound has been changed since (one ring period). The next run
puts the clock gates on the register tree, or balances the gated branches by
hand, before repair.

5. Not checked
==============

Hold is judged with ideal clocks only. No clock tree, routing or extraction
has run on either partition, and the figures rest on the SRAMs' abstract
Liberty views with typical timing only, so they are estimates.
