..
   ===========================================================================
   fourth_pass.rst - run record, partition trees, repair margins and ECO rounds
   ===========================================================================

###########################################################
Run record: partition trees, repair margins and ECO rounds
###########################################################

1. Scope
========

The fourth pass rebuilt both partitions from their floorplans, because the
guard on their scan exceptions changed the constraints that every layout
stage reads. It fixed the causes of the misses that S6 and S7 left: long
clock leaf wires at both partitions, the slice's output registers far from
their pins, the slice's loss of setup from global route to routing, the ECO
repair's blindness to the parasitics of the nets it reroutes, and shift hold
on the slice's inputs. The runs are D12 (slice) and D13 (ingest), and the
whole sign-off runs S8 and S9. The top was taken to global route over the
routed partitions at its new outline (K17, K18), and was not routed.

2. Clock leaves
===============

The tree builder left two kinds of long leaf wire. On the ingest, one
register of the configuration crossing hung on a ``ring_clk`` net one level
above the leaves, 52 um from its buffer (103.4 ps of clock slew at TT in
S7). On the slice, the gated trees of the pass FIFO had their leaf buffers
at the points of an H-tree over the whole east end, up to 72.7 um from
their registers (291.6 ps in S6, 418 pins over). The tree builder clusters
no sinks on nets of fewer than about 160, so every leaf of those gated
trees took the registers of one sixteenth of the east end's outline,
whichever side of bank 3 they stood.

flow/scripts/clock_leaves.tcl now runs after the tree in each partition:
registers above the leaves move to the nearest leaf net, leaves spread over
more than 50 um are split behind a copy of their buffer, and leaf buffers
more than 12 um from their registers' centre move there, with the tree
builder's dummy loads. On the tree databases of D10 and D11, at SS on
placement parasitics:

==========  =======================  ====================  =======================
Level       Change                   Pins over 60 ps       Worst clock pin slew
==========  =======================  ====================  =======================
mju_slice   before                   880                   107.6 ps
mju_slice   265 moved, 80 split      0                     42.5 ps
mju_ingest  before                   1                     118.8 ps
mju_ingest  1 pin, 1 split, 2 moved  0                     34.1 ps
==========  =======================  ====================  =======================

In S8 the slice's clock check passed at every corner, port skew included.

3. Slice setup
==============

The routed slice D10 lost 51.5 ps from its global route (+0.3 ps) to its
routed extraction (-51.2 ps). Its worst paths ran through long buffered nets
of 60 to 118 loads (``place4053``, ``place5523``) whose routed slew reached
409 ps. The global route repair of the slice now works to a 40 ps setup
margin, and to 20% margins on slew and capacitance (flow/late.mk). The 23
registers of the west outputs (``crd_``, ``dead_``) are held beside their
pins through global placement, because their logic sits at the east end
and an output keeps 200 ps inside the slice; ``crd_pass`` had been the
worst endpoint of the repair (-6.5 ps) and ``dead_count[1]`` missed output
setup by 31.5 ps in S6.

==================================  ==================  ==================
Step (stage's own figures)          D10                 D12
==================================  ==================  ==================
global route, after repair          +0.3 ps             +5.2 ps
routed extraction                   -51.2 ps, -14.0 ps  -32.5 ps, -3.4 ps
==================================  ==================  ==================

4. ECO rounds
=============

The ECO repair of D10 read +10.1 ps of setup when it ended and -97.0 ps in
its extraction. The cause was a slew buffer (``load_slew8024``, 68.5 ps)
that repair_design put on the match merge's select net: nets that the
repair creates or reroutes carry no parasitics in the repair session, which
reads the routed extraction for every other net. The stage now repeats its
repair from each round's own extraction, up to three rounds, while setup
stays under its 10 ps margin, hold misses, or a slew or capacitance limit
is broken. It also holds the slice's inputs from other partitions
(``bcast_``, ``ins_``, ``match_ready``, ``rst_n``) to the shift mode's
minimum input delay of 0, so that one repair meets hold in both modes. With
their function mode's 30 ps, S8 found 191 shift hold misses at FF, the worst
-18.6 ps on ``bcast_upper[13]``.

The first D12 ECO, with two rounds that stopped at a setup miss, gave:

==========  ======================  ======================
Round       Setup (ps)              Hold (ps)
==========  ======================  ======================
routed      -32.5                   -3.4
1           -15.6                   +4.4
2           +2.6                    +5.1
==========  ======================  ======================

Its whole sign-off run S8 (1,190 s) gave SIGNOFF FAIL with 24 checks passed.
Setup missed by 2.6 ps on one endpoint (``rst_n`` to
``u_match.crd_lane[5]``), one pin broke the slew limit (``_39090_/A1``,
0.400 ns at SS), and the shift mode's input budget failed the sdc check,
because the shift constraints then gave those inputs 30 ps; with the shift
constraints back at 0, shift hold failed as above. Clocks, function hold,
ir, drc, lvs and the rest passed.

DRT-1231 stopped the first attempt of a round at the ``SE`` pin of a scan
flop on both partitions (``g_lane[1].u_lane.sram_write_data[30]`` in the
slice, ``u_keys.g_entry[7].entry[7]`` in the ingest). Neither cell was
touched by the repair, and no new cell stood beside the slice's, which sits
in a packed register column next to bank 1's halo. The stage's retry with
that pin's net unrouted routed clean each time.

5. Later ECO runs
=================

After S8 the round criterion became setup under the 10 ps margin, any hold
miss or any slew or capacitance miss, with three rounds at most
(``ba8ed8c``). The same commit held the slice's inputs from other
partitions to 0 ps for the hold repair. The slice's first round then put
378 hold buffers on those inputs, which the legalizer could not place at
the full west edge, and its extraction read -1,747.1 ps of setup::

     664.0 1009.5 v input external delay
     350.2 1359.7 v ins_key[31] (in)
     228.0 1587.7 v hold8077/Y (BUFx2_ASAP7_75t_R)      51.7 fF
     391.8 1979.5 v hold7145/Y (BUFx2_ASAP7_75t_SL)     58.7 fF
     487.8 2467.3 v hold8078/Y (BUFx2_ASAP7_75t_R)      62.4 fF
                 -1747.1 slack (VIOLATED)

That run was stopped and the zero-delay hold repair taken out again
(``7a55929``), so shift hold on those inputs stays a listed miss. The
slice's ECO stage with the committed rounds has not run to its end, and its
build folder keeps D12 as S8 judged it. The ingest's ECO (D13) from the
committed stage routed at +1.7 ps setup and +6.8 ps hold, with 56 slew
misses by the stage's own count. Its first round needed three routing
attempts (DRT-1231 at two ``SE`` pins) and read +10.2 ps setup, +6.8 ps hold
and 35 slew misses, so a second round was running at landing. S7's
electrical check found no slew pin over the limit on D11, so the stage's
count and sign-off's differ; why was not examined, and the stage may spend
its rounds on misses that sign-off does not see.

6. Not run
==========

* A whole sign-off run of the ingest with the clock leaf repair (D13).
* The slice's ECO stage of the committed rounds, to its end.
* Flat timing and the budget table, which need the top routed over these
  partitions.
