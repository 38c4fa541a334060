..
   ===========================================================================
   defect_pass.rst - run record, layout pass of four defects of release 1.0
   ===========================================================================

######################################################
Run record: layout pass of four defects of release 1.0
######################################################

1. Scope
========

Four defects of release 1.0 changed the RTL and the flow: the destination
of every handshake now waits 31 of its own cycles after its reset
(``089b287``), LANES comes from the package ``mju_pkg`` at every level
(``1d6f20e``), a band beat that ends its entry retires it in the same cycle
(``f3a7f49``), and clock nets are routed from M5, where the tree stage
estimates them (``089b287``). The RTL changes move no partition netlist:
synthesis of the slice and the ingest at ``1d6f20e`` gives the netlists of
``089b287`` apart from source paths. The clock layer moves every level, so
the partitions were built again in a clean clone of ``089b287`` with an
empty build folder, the slice's later attempts after pulls of the commits
named below (four threads a stage, eight for detailed routing and the ECO).
Neither partition reached a final database, so the top was not built and
no level was signed off again. Release 1.0's layouts (D19, D20, K31) remain
the last signed-off partitions and the last top.

A second set of runs (T19, D26 to D28, D28b, K32 and T20, sections 5 to
8) was made at the commits and working trees named there, with the same
thread counts, after the slice's global route stage was given full routes
in place of its incremental ones. D26 to D28, D28b and K32 ran in the
repository's own checkout with a build folder that started empty, T19 and
T20 in clones.

A third set (D28c, D29 to D31, T21, K33 and the sign-off runs S24 to S26,
sections 9 to 11) followed the merge buffer's new ready (``7a7ba6b``), a
floorplan of the slice with bank 3 at the east edge (``8e8dd7c``) and
critical-net preference in the slice's global routes (``bf63781``), with
the same thread counts. It signed off the ingest again (S25); the slice
and the top were not signed off.

A fourth set (D31e, D32, D31f, K34, K35 and the sign-off runs S27 to S29,
sections 13 to 16) took D31's routed database through the slice's ECO
with critical-net preference in its reroute (``c65da6d``) and strong
drivers on the long nets of its worst paths (``b2c3e7b``), and built the
top over the final views. It signed off the slice (S27) and the ingest
(S28) at ``b2c3e7b``; the top fails S29 on port skew, with its slew row
open, and flat timing F8 fails its own port skew check on one ingest
register.

2. Slice
========

D21 is the slice at ``089b287`` with its clock nets on M5 and M6, the only
layers above M4 that it routes. The tree stage stood at -32.0 ps setup and
+4.6 ps hold, and the first global route ended without overflow. The timing
repair after it (40 ps setup margin, 1,275 s) resized 3,964 cells and
inserted 93 buffers, and the incremental route that follows it ran for 30
minutes on one thread without converging, so the run was stopped.

D22 moved the slice's clock nets and their estimate to M4 (``7ffdd90``).
Its tree stage stood at -43.9 ps, and its first global route kept 300 units
of overflow (193 of them on M5), against none with M5. The incremental
route after the design repair ran 17 minutes without converging and the run
was stopped. The slice went back to M5 (``14e2b84``).

D24 is D21 with a global route hook that gives the incremental routes
``-allow_congestion`` at their end. The stage ran as D21 up to the timing
repair and through the incremental route after it (229 s, ending with
congestion), but the incremental route around power recovery left no
routes, and the parasitics estimate stopped the stage with EST-0005 after
46 minutes::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

D25 gives the flag to both ends of every incremental route (``304242b``).
Its global route stage stopped the same way after 3,313 s: the timing
repair took 2,057 s, the incremental route after it 243 s with congestion,
and the parasitics estimate found no routes. The hook was taken back
(``6d5c4d9``), so the slice's flow is again D21's, and no slice
configuration with matching clock estimate and routing has yet finished its
global route stage.

3. Ingest
=========

D23 is the ingest at ``089b287``. Its stages took 89 s (synthesis), 100 s,
272 s, 205 s, 420 s (tree stage), 593 s (global route) and 4,136 s
(detailed route), and its ECO stage failed after 3,748 s.

========================================  ==================
Figure                                    D23
========================================  ==================
Tree stage: setup, hold (ps)              -21.2, +5.7
Global route overflow                     0
Global route after repair: setup (ps)     -34.5 (``ins_idx[3]``)
Routed, extracted: setup, hold (ps)       -34.9, +3.2
ECO round 1: setup, hold (ps)             -80.6, +3.8
ECO round 2                               RSZ-0074, stage failed
========================================  ==================

At SS on the routed extraction, the worst setup paths are output budget
paths and the window's head pointer::

   ins_idx[3] (output)                   512.6  549.6  -37.0 (VIOLATED)
   u_window.head_row[3]$_SDFFE_PN0P_/D   1127.2 1162.1  -34.9 (VIOLATED)
   ins_row[6] (output)                   512.6  538.9  -26.3 (VIOLATED)

``ins_idx[3]`` is launched at 312.9 ps of clock latency, and its last
buffer takes 122.4 ps across the wire to the port. The head pointer path
starts at ``u_window.over_b``, whose SDFHx1 drives 20.8 fF at 270 ps of
slew, and its capture clock arrives 37.7 ps before its launch clock.

The ECO's first round repaired setup to -30.1 ps in its estimate and then
met its 20 ps hold margin with 195 hold buffers. Two of them went on the
``rst_n`` input net, which also feeds the stream ports' ready registers,
and after the reroute that path missed setup by 75.3 ps::

   rst_n (in)                            978.3
   hold14607/Y (BUFx2_ASAP7_75t_R)       1082.7
   hold14731/Y (BUFx2_ASAP7_75t_R)       1139.3
   u_outer.port_ready$_SDFF_PN0_/D       1190.5   slack -75.3

Before the ECO that path had 17.2 ps of setup slack and 11.7 ps of hold
slack at SS. The second round stopped in ``repair_timing`` with RSZ-0074 at
``u_window.ins_row[6]``, the error that keeps the top's ECO to one round.

T17 is the ingest's tree stage and global route with its clock nets and
their estimate on M4, at ``14e2b84`` with both settings given on the make
command line, to compare with D23 at the same stages.

========================================  ==================  ==================
Figure                                    D23 (M5)            T17 (M4)
========================================  ==================  ==================
Tree stage: setup, hold (ps)              -21.2, +5.7         -18.0, +6.2
Register clock mean at the tree stage     326.4 ps            353.2 ps
Global route overflow                     0                   0
Global route after repair: setup (ps)     -34.5               +0.3
Global route after repair: hold (ps)      -3.4                +3.8
========================================  ==================  ==================

With the clock nets on M4 the ingest's tree is 27 ps later on average, and
its global route meets setup and hold after the stage's repair, where D23
missed setup by 34.5 ps on the same output budget path. The ingest's flow
therefore routes its clock nets from M4 and estimates them there from
``6c15812`` on. T17 was routed on in the same clone: its extraction before
the ECO gives -23.7 ps setup and +5.1 ps hold, with 135 slew misses at the
flow's 280 ps, against -34.9 ps and +3.2 ps for D23. Its ECO stage was
running when this record was written and ended with the session.

T18 is D21's global route stage again with a 20 ps setup margin in its
timing repair instead of 40 ps, given on the make command line at
``06175ab``, on the reasoning that the 40 ps margin covered a gap between
the global route estimate and the routed extraction that came from clock
wires estimated on another layer than they were routed on. Its setup repair
ended at -9.1 ps with 2,787 cells resized and 74 buffers inserted, against
-9.0 ps, 3,964 and 93 in D21, and its hold repair left -22.9 ps in the
estimate. The incremental route after that repair had not converged
after 17 minutes when this record was written, as in D21, and the run
ended with the session.

4. Not run in the first set
===========================

* The top was not built over the new partitions, and no level was signed
  off again. Flat timing, the own checks on new layouts and the hand-off
  views were not run.
* The ingest's ECO was not run again with another hold margin, and no
  closure step was tried on its output budget paths.
* D21 and D22 were stopped in their global route, so whether their
  incremental routes converge is not known. No slice trial with a smaller
  setup margin in the global route stage's repair, or without that repair,
  was run.


5. Slice: full routes in the global route stage
===============================================

T19 is D21's global route stage again in the clone of ``06175ab``, with a
hook that routes every net in full where the stage would close an
incremental route (flow/scripts/grt_pre.tcl, ``GRT_FULL_REROUTE``). The
route after the design repair took 446 s and ended without overflow, and
the timing repair then repeated D21's start (-311.4 ps on 2,559 endpoints
in the global route estimate). T19 was stopped after that repair, because
D26 repeats it in the repository's checkout; the slice's flow takes the
hook from ``57248eb``.

D26 is the slice at ``57248eb``, built from synthesis in an empty build
folder. Its tree stage is D21's (-32.0 ps setup, +4.6 ps hold), and its
global route stage took 3,107 s:

========================================  ==================
Step of the global route stage (D26)      Result
========================================  ==================
First route                               271 s, no overflow
Design repair                             415 buffers in 204 nets, 144 s
Full route after it                       458 s, no overflow
Timing repair, setup (estimate)           -311.4 to -7.7 ps, 840 cells resized, 72 buffers
Timing repair, hold (estimate)            -124.6 to -56.2 ps, 3 hold buffers
Full route after it                       465 s, no overflow
========================================  ==================

The hold misses left by the repair are scan inputs of ``u_match`` entry
registers. The repair ran with a 5 ps hold margin (``repair_timing
-setup_margin 40 -hold_margin 5``), as D21's and T18's had: the 20 ps that
flow/late.mk gives the slice reaches ORFS through the environment, and
flow/common.mk's exported 5 ps overrides it. Detailed routing took 1,883 s and ended with no violation. The
ECO stage's extraction of the routed database read:

::

   [INFO FLW-0961] routed: setup -186.9 ps, hold -120.4 ps
   [INFO FLW-0975] routed: 162 slew and 0 capacitance misses

The worst setup path runs from ``g_lane[2].u_lane.hit`` to
``u_match.u_passes.g_entry[0].data[39]``. Its launch clock reaches the
register at 450.6 ps routed against 356.0 ps in the tree stage's estimate,
and the net of ``place4435``, two pins 69.8 um apart across banks 1 and 2,
was routed over 245.9 um with 128 vias (47.1 fF, 281.6 ps at the next
cell). The same path had 77.2 ps of slack at the tree stage. The worst
hold path ends at the scan input of ``u_match.u_passes.g_entry[5].data[41]``,
whose split leaf net carries 56.6 fF and reaches the register with
392.8 ps of slew, 130.8 ps after its buffer.

Read from the routed database, 112 signal nets and 11 clock nets were
routed longer than twice their bounding box plus 10 um. The 11 clock nets
all lie at x = 100 to 120 um, in the channel between banks 2 and 3, and
carry 64 to 175 um of wire above their bounding boxes (1,080 um on M5,
375 on M6, 271 on M4, 136 on M3 and 17 on M2 in all). Over all 2,171 clock
nets, the detailed routes put 53% of the clock wire below M5 although the
global route starts them there: 5,258 um on M2, 14,275 on M3, 5,930 on M4,
13,707 on M5 and 8,988 on M6. Weighted by the kit's layer resistances
(the platform's layer table), that is 26.0 ohm/um against M5's 19.3 ohm/um,
at about the same capacitance (0.171 against 0.172 fF/um). The cell density of that channel, in
10 um bins, is 90 to 100% at x = 100 to 110 and 120 to 130 um, where the
lanes' bank registers and the merge stage ``u_match`` share it; east of
bank 3 it is 0 to 60%. Release 1.0's slice (D19) had the same placement
and its clock nets on M4 to M6. The ECO stage of D26 was stopped in its
first repair round.

D27 is D26 with the slice's clock nets from M4 and their estimate on M4
(flow/mju_slice/config.mk and flow/mju_slice/cts_pre.tcl in the working
tree over ``57248eb``), the settings of D22, to compare with D26 at the
global route and routed stages. Its tree stage repeated D22's -43.9 ps
setup and +4.3 ps hold, and its first global route D22's 300 units of
overflow (193 on M5):

========================================  ==================  ==================
Figure                                    D26 (clocks M5)     D27 (clocks M4)
========================================  ==================  ==================
Tree stage: setup, hold (ps)              -32.0, +4.6         -43.9, +4.3
First route overflow                      0                   300
Setup before the timing repair (ps)       -311.4              -440.8
Setup after the timing repair (ps)        -7.7                -228.3
Hold after the timing repair (ps)         -56.2               -56.7
Overflow after the timing repair          0                   441
========================================  ==================  ==================

D27's worst path after the repair ends at the enable of the clock gate
``u_match.g_lane[1].u_words.u_head_gate``. The full route around power
recovery again ended with 441 units of overflow (261 on M5), and the
parasitics estimate after it stopped the stage with EST-0005 after
4,877 s, as D24 and D25 had stopped after their congested incremental
routes:

::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

So a route that ends with overflow under ``-allow_congestion`` leaves no
routes for the estimate, whether it is incremental or full. The slice's
settings went back to D26's (clock nets from M5), the flow of ``57248eb``.


6. Ingest: D28
==============

D28 is the ingest at ``57248eb`` with its clock nets and their estimate on
M4 (the flow of ``6c15812``), built from synthesis in the repository's
checkout. Its tree stage and global route repeat T17 (-18.0 and +6.2 ps at
the tree stage, +0.3 and +3.8 ps after the global route stage's repair, no
overflow), and so does its detailed route: 5,923 s, the same violation
counts in each round, and an extraction of -23.7 ps setup and +5.1 ps hold
with 135 slew misses. Its ECO stage failed after 5,927 s:

* Round 1 repaired setup to +2.8 ps in its estimate and then inserted 11
  hold buffers towards its 20 ps hold margin. Its first route attempt
  stopped with DRT-1231 at the scan enable of
  ``u_bounds.join_lookahead[63]``, and the second rerouted 369 nets to no
  violation. The extraction after it read -35.6 ps setup and
  +3.9 ps hold.
* Round 2 stopped in ``repair_timing`` with RSZ-0074 at ``_34079_/Y``,
  whose rebuffering round 1 had already failed (RSZ-0075), as D23's second
  round had stopped.

Round 1's worst setup paths are the same as D23's: one of its hold buffers
sits on the ``rst_n`` input net ahead of the stream logic. At SS on its extraction::

   rst_n (in)                            987.4
   input621/Y (BUFx2_ASAP7_75t_SL)       1009.3
   place5818/Y (BUFx6f_ASAP7_75t_L)      1031.3
   hold14325/Y (BUFx2_ASAP7_75t_R)       1093.2   (11.4 fF, 94.8 ps slew)
   _58296_/Y (AND3x2_ASAP7_75t_SL)       1146.7
   u_window.orec_valid$_SDFF_PP0_/D      slack -41.7
   u_outer.port_ready$_SDFF_PN0_/D       slack -32.2

The ECO stage therefore repairs the ingest's rounds to a 5 ps hold margin
(flow/eco.mk, ``ECO_HOLD_MARGIN``), since the stage works on extracted
wires and release 1.0's ingest read hold at sign-off within 0.2 ps of the
stage's extraction (D20 +7.2 ps, S22 +7.0 ps); the worst hold before the
repair, +5.1 ps, then needs no buffer. From the second round on, the
repair takes no buffering moves (``-skip_buffering``), which is where both
second rounds stopped.

D28b is D28's routed database through the ECO stage of ``91eb6ce``. Its
first round resized the same 33 cells for setup (+2.8 ps in its estimate),
inserted no hold buffer, rerouted 24 nets to no violation on its first
attempt, and its extraction read:

::

   [INFO FLW-0964] after repair round 1: setup 4.4 ps, hold 3.0 ps, 0 slew and 0 capacitance misses

against -35.6 ps and +3.9 ps for D28's first round. Setup stayed under the
stage's 10 ps margin, so a second round followed; it, the threshold swaps,
the final stage and the ingest's sign-off run were still running when this
record was written.


7. Top over tree-stage views: K32
=================================

K32 is the top at ``57248eb`` over the tree-stage views of D26 (the slice,
clock nets on M5) and D28 (``make mju-grt ABSTRACT_SOURCE=4_cts``, then its
detailed route), to see the top's own paths with its clock nets and their
estimate on M5. It ran at a lower priority beside the partitions. Its
views carry no partition wires, so its figures at the partition ports,
hold above all, do not stand for a top over final views.

=========================================  ==============  ==============
Figure                                     K31 (release)   K32
=========================================  ==============  ==============
Tree stage: setup, hold (ps)               +6.4, +4.8      +24.8, +3.0
Global route: setup, hold (ps)             +29.4, +5.1     +30.9, +5.0
Global route overflow                      0               0
=========================================  ==============  ==============

The tree stage took 10 useful-skew steps and ended at +25.4 ps on its
worst path; 64 clock nets left their non-default rule at global route.
Its detailed route, on eight threads at a low priority, had one violation
left after 32 rounds when this record was written, so K32 has no routed
figures here.


8. Slice trial T20: clock nets from M4 under D26's tree
=======================================================

T20 is the slice in a clone of ``233332a`` with ``MIN_CLK_ROUTING_LAYER=M4``
on the make command line, so that its tree stage estimates clock wires on
M5 as D26's does and builds D26's tree (-32.0 ps, +4.6 ps), while global
and detailed routing start its clock nets from M4, as release 1.0's slice
(D19) did. It is the release's clock setting with the full routes of the
global route stage.

========================================  ==================  ==================  ==================
Figure                                    D26                 D27                 T20
========================================  ==================  ==================  ==================
Tree: clock estimate layer                M5                  M4                  M5
Global and detailed route: clocks from    M5                  M4                  M4
First route overflow                      0                   300                 0
Setup before the timing repair (ps)       -311.4              -440.8              -277.7
Setup after the timing repair (ps)        -7.7                -228.3              -15.8
Hold after the timing repair (ps)         -56.2               -56.7               -5.2
========================================  ==================  ==================  ==================

T20's timing repair resized 3,071 cells (1,843 of them up) and inserted
102 buffers and 4 hold buffers in 1,634 s. The full route after it ended
with 2,424 units of overflow (724 on M5, 602 on M4), where D26's, after
840 resizes, had none, and the stage stopped with EST-0005 after the route
around power recovery, as D27 had. So the release's clock setting, with
the tree built on the M5 estimate, no longer finishes the slice's global
route stage either once its timing repair has run.


9. Ingest: the end of D28b and its sign-off
===========================================

D28c is D28b's ECO stage resumed at its second round (``make ingest-final
ECO_FROM_ROUND=2`` in the repository's checkout at ``be7c5d5``, whose
ingest flow is that of ``91eb6ce``), after the session that ran D28b had
ended in that round's detailed route:

::

   [INFO FLW-0964] after repair round 2: setup 6.5 ps, hold 5.1 ps, 0 slew and 0 capacitance misses
   [INFO FLW-0964] after repair round 3: setup 6.5 ps, hold 5.2 ps, 0 slew and 0 capacitance misses
   [INFO FLW-0981] shift mode: hold 4.1 ps before the swaps

Round 2 resized two cells, inserted one hold buffer and rerouted two nets;
round 3 changed nothing and still ran a detailed route over the whole
design, since the stage reroutes after every round. The threshold swaps
found nothing to do, and the final stage took 205 s.

The whole sign-off run S24 of that database (at ``7a7ba6b``) passed every
check but one: the mutants check caught 25 of the 30 mutants drawn over
all modules, against 26. Survivor 2 held bit 47 of key store entry 9's
read at 0, which only shows where that entry holds the oldest live key of
a short window, is in range of an outer record, and has bit 47 set. Bench
test ``positions`` now runs such windows with wide keys (``32fd1b7``), and
the mutants check of the ingest caught 26 of 30 and 18 of 20 in control
logic. The whole sign-off run S25 at ``32fd1b7`` gives:

::

   SIGNOFF PASS mju_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.006588 hold_slack_ns=0.005165 cell_area_um2=6420 power_mw=62.584

The scan shift check of its final database passed on every chain
(``make scan-shift-ingest``). The other survivors of the draw (mirror
distance of bank 0 off by one, one key entry's clock gate on the inverted
clock, the lag flag's lost reset, one bit of the pending span) change
insertion stalls or nothing that the bench observes, and are left as
survivors within the check's allowance. runs/images/mju_ingest_route.png is
the routing view of D28c's final report.


10. Slice: bank 3 at the east edge
==================================

D26's detours lay in the channel between banks 2 and 3, which held the
data registers and word FIFOs of lanes 2 and 3 and, beside them, the part
of the pass FIFO that did not fit the 21 um strip east of bank 3. Bank 3
now stands at the east edge with its halo on the core boundary, so that
one 55 um channel holds lanes 2 and 3, the pass FIFO and the merge
(``8e8dd7c``). The density of that channel in 10 um bins after detailed
placement fell to 85 to 88% beside bank 2 and 54 to 66% in its middle
(D29, against 96 and 71% in D26).

D29 is the slice with that floorplan (``be7c5d5`` with the floorplan of
``8e8dd7c``) in the repository's checkout, from the floorplan stage, with
its clock nets on M5 as D26:

========================================  ==================  ==================
Figure                                    D26                 D29
========================================  ==================  ==================
Tree stage: setup, hold (ps)              -32.0, +4.6         -27.1, +4.6
Global route stage (s)                    3,107               1,836
Overflow of each route                    0                   0
Setup after the timing repair (ps)        -7.7                -30.7 (match_last)
Hold after the timing repair (ps)         -56.2               +5.0
Detailed route (s), violations            1,883, 0            1,854, 0
Routed setup, hold (ps)                   -186.9, -120.4      -74.7, -9.4
Routed slew misses                        162                 12
========================================  ==================  ==================

The global route's use after the stage was 36.6% on M2, 44.1% on M3,
40.8% on M4, 27.0% on M5 and 34.5% on M6. The setup miss at global route
was the output ``match_last``, whose register the placer had left in the
lane channel: the east outputs lost the strip beside their pins in which
they had stood. D29's detailed route and ECO stage ran in a clone, on a copy
of its build folder after the global route stage.
The ECO's first round took setup from -74.7 to -83.4 ps, and the stage was
stopped there.

T21 is D29 in a clone with its clock nets and their estimate on M4 (the
ingest's setting): -25.2 and +4.9 ps at the tree stage, no overflow in any
route of the global route stage, and -37.2 ps setup (the enable of
``u_match.g_lane[1].u_words.u_head_gate``) and -10.1 ps hold after its
repair. Its detailed route was stopped in its second iteration, to free
the machine, so the clock layers were not compared routed.

D30 holds the registers of the east outputs and the register that samples
``match_ready`` beside their pins, in the rows under bank 3, through global
placement, as the west outputs' registers already were (``8e8dd7c``). It
is D29 again from the floorplan stage:

========================================  ==================
Figure                                    D30
========================================  ==================
Tree stage: setup, hold (ps)              -7.7, +4.9
Global route stage (s)                    1,516, no overflow
Setup after the timing repair (ps)        -5.3 (match_last)
Hold after the timing repair (ps)         -13.4 (west input registers)
Detailed route (s), violations            1,786, 0
Routed setup, hold (ps)                   -109.9, -5.3
Routed slew misses                        180
ECO round 1: setup, hold (ps)             -33.4, +4.9, 4 slew misses
ECO round 2: setup, hold (ps)             -26.8, +5.0
ECO round 3: setup, hold (ps)             -33.0, +5.0
After threshold swaps (ps)                -25.1, +2.6
========================================  ==================

Its hold repair at global route left the input registers of ``input_upper``
and ``ins_input_record`` short (RSZ-0064). The worst routed paths start at
a lane's ``hit`` and end at the pass FIFO's data: the as-of selection,
which ORs the records of all four lanes, stands in the channel of lanes 0
and 1, so the path crosses banks 1 and 2 twice, and both crossings are
driven by BUFx2 repeaters left from placement:

::

   g_lane[2].u_lane.hit$_SDFF_PN0_/QN      392.9
   place6287/Y (BUFx2_ASAP7_75t_SL)        440.2   30.3 fF, 131.3 ps slew
   _39833_/Y (OA22x2_ASAP7_75t_R)          602.6
   ...
   place4430/Y (BUFx2_ASAP7_75t_L)         915.3   36.9 fF, 184.8 ps slew
   _40117_/Y (OA211x2_ASAP7_75t_SL)       1116.4
   u_match.u_passes.g_entry[9].data[59]$_DFF_P_/D   slack -109.9

Read from the routed database, 114 signal nets are longer than twice their
bounding box plus 10 um, most with their centres between x = 60 and 140
um, and those read here (``net5703``, ``net4782``, ``net5711``) run from
mid-height in one channel down to the rows under the banks, across, and up
again on M2 to M4, instead of over the banks on M6. Their global route
guides take the same way, so the detours are decided at global route, where
the router gives no preference to timing-critical nets in its congestion
iterations and assigns layers without regard to resistance.

D31 is D30's tree in a clone, with the slice's global routes given
``-critical_nets_percentage 10 -resistance_aware`` (flow/mju_slice/config.mk):

========================================  ==================  ==================
Figure                                    D30                 D31
========================================  ==================  ==================
Global route stage (s)                    1,516               2,511
Overflow of each route                    0                   0
Setup after the timing repair (ps)        -5.3                +5.2
Hold after the timing repair (ps)         -13.4               +5.1
Detailed route (s), violations            1,786, 0            2,028, 0
Routed setup, hold (ps)                   -109.9, -5.3        -46.9, -0.5
Routed slew misses                        180                 53
ECO round 1: setup, hold (ps)             -33.4, +4.9         -44.0, +5.0
After threshold swaps (ps)                -25.1, +2.6         -36.5, +4.6
========================================  ==================  ==================

D31's stage times are those of a machine that three other runs shared.
Its worst routed paths are no longer the as-of selection's: they run from
lane 0's word head through the merge's winner select, a BUFx10 with 66
loads and a BUFx3 with 16 (194.7 ps), to ``u_match.match_payload[46]``
beside the east pins (-46.9 ps), from ``compare_bounds[156]`` to the enable
of lane 3's record gate (-38.8 ps), and from lane 2's ``hit`` to the pass
FIFO (-33.2 ps). Its ECO's first round repaired to +10.6 ps in its own
estimate, in which the 200 nets that it reroutes have no extracted wire,
and its extraction after the reroute read -44.0 ps: the ECO's incremental
global route gives those nets neither preference nor a resistance weight.
Rounds 2 and 3 were skipped (``ECO_FROM_ROUND=2 ECO_ROUNDS=1``) for the
threshold swaps and the final stage, which took 201 s.

T22 is a second round of D31's ECO stage in its clone, after the final
stage, with the ECO's incremental global route given the same
``-critical_nets_percentage 10 -resistance_aware`` (a working-tree change
to flow/scripts/eco.tcl, not committed). The round resized cells only, as
rounds after the first do, and rerouted 27 nets:

::

   [INFO FLW-0967] repair round 2 from: setup -36.5 ps, hold 4.6 ps
   [INFO FLW-0964] after repair round 2: setup -23.2 ps, hold 5.1 ps, 0 slew and 0 capacitance misses

Its threshold swaps had not ended when this record was written.

D30's final database went through a whole sign-off run without recording
its figures (S26). It passed 27 checks, the mutants check of the new bench
among them, and failed ``slack`` and ``record``: setup at SS missed by
25.1 ps on 16 of 23,653 endpoints (301.6 ps in all), from lane 2's ``hit``
to the pass FIFO, and the output ``match_last`` by 14.6 ps. Synthesis
merges the registers of ``match_last`` and ``crd_pass``, which hold the
same function, and the placement hook holds that register beside the west
pin of ``crd_pass``, so ``match_last`` crosses the slice. Hold, slew,
detailed route, LVS, IR drop and the floorplan's placement and macro
checks passed with bank 3 at the east edge. runs/images/mju_slice_route.png
is the routing view of D31's final report.



11. Top over tree-stage views: K33
==================================

K33 is the top at ``32fd1b7``, with the merge buffers' new ready, over
the tree-stage views of D30 and D28 (``make mju-grt ABSTRACT_SOURCE=4_cts``),
to see the top's own paths with the new RTL. Its tree stage stood at
+1.7 ps setup and +3.1 ps hold, and its global route stage at +31.2 ps and
+2.4 ps with no overflow (K32: +24.8 and +3.0 at the tree stage, +30.9 and
+5.0 at global route). Its detailed route was not run. As for K32, its
views carry no partition wires, so its figures at the partition ports do
not stand for a top over final views.


12. Not run
===========

* The slice and the top are not signed off at the current commit, the top
  was built only over tree-stage views (K32, K33), and flat timing, the
  budgets table and the hand-off views were not run on the new layouts.
* The slice's clock nets were not compared routed on M4 and on M5 under the
  new floorplan: T21 was stopped in its detailed route.
* The routed clock wire's layer mix was read on D26 only. No trial gave
  the tree stage an estimate measured from routed clock nets.
* The as-of selection of the slice ORs the records of all four lanes in one
  place, so its inputs or its output cross banks 1 and 2. Selecting within
  each lane pair in its own channel would halve those crossings, but it is
  a change to the RTL and was not made.

13. Slice: the ECO stage on D31's routed database
==================================================

The fourth set (D31e, D32, D31f) took D31's routed database, whose
global route stage had repaired to +5.2 ps and whose routed extraction
read -46.9 ps, as the base of the slice's ECO stage. D31e and D31f ran in
clones on a copy of D31's build folder, with the stages up to the
detailed route skipped (``make -o slice-synth ... -o slice-route
slice-final``); the ECO stage starts from the routed database
(``5_3_fillcell.odb``) at its first round, so each is the ECO stage that
the commit named gives on D31's route. The commits after ``bf63781`` change
only the slice's ECO, so the stages up to the detailed route are those of
D31 at every commit of this set. Eight threads ran the ECO, four the
other stages.

D31e (``c65da6d``) gave the repair's incremental global route the
slice's critical-net arguments (``ECO_GRT_ARGS``) and ran the top's useful
skew ahead of each round, towards 20 ps (flow/mju_slice/eco_clock.tcl).
The useful skew took no step: the clock gates and leaves of the pass
FIFO's entries, which ended the worst paths, had 2.1 to 13.1 ps of hold
slack at their registers' inputs, and a move of one 28 ps buffer keeps
10 ps of it. On D31's final database the least of it stood on scan
inputs (6.3 to 6.7 ps at FF) and on the data inputs of bit 156 (11.3 to
13.6 ps). The rounds read -34.5, -29.7 and -35.0 ps, and
after the threshold swaps -29.2 ps setup and +2.0 ps hold (D31's first
round without the route arguments: -44.0 ps). Every endpoint under 0 ps
(31 of them, and one at -0.4 ps) was bit 54 or bit 42 of a pass FIFO
entry. Their paths ran from lane 2's ``hit`` west over banks 1 and 2 to
the as-of selection at x = 41 um, and back east to the pass FIFO behind
place4427, a BUFx2 of the placement stage's repair that drove one load
68.6 um away over 140.9 um of wire: the load saw 164.6 ps of slew and took
103.8 ps itself, and the same cells stood on the path after every round.
The repair had met its margin in its own estimate by resizing elsewhere
on the path, and the reroute of the resized cells' nets gave the gain back.

D31f (``b2c3e7b``) adds a step to the same hook
(flow/mju_slice/eco_long_nets.tcl): on the paths below the ECO's setup
margin, each net with more than 25 ps of wire delay to a load gets a
BUFx12f driver in place of a buffer (an x8 inverter, or the x2 variant of
a logic cell), and a repeater where its critical loads stand more than
90 um away at a point that no bank covers. Applied to D31e's final
database, its four resizes read +5.5 ps on the same wires before any
reroute.

::

   [INFO FLW-0967] repair round 1 from: setup -46.9 ps, hold -0.5 ps
   [INFO FLW-0902] long nets: 10 drivers resized, 0 repeaters, from 11 nets over 25 ps on paths below 10 ps
   [INFO FLW-0964] after repair round 1: setup 2.4 ps, hold 5.1 ps, 0 slew and 0 capacitance misses
   [INFO FLW-0902] long nets: 0 drivers resized, 0 repeaters, from 0 nets over 25 ps on paths below 10 ps
   [INFO FLW-0964] after repair round 2: setup 15.3 ps, hold 5.1 ps, 0 slew and 0 capacitance misses
   [INFO FLW-0981] shift mode: hold -3.8 ps before the swaps
   [INFO FLW-0982] shift mode pass 1: 25 paths under 3.0 ps, 25 buffers swapped, hold now 2.3 ps
   [INFO FLW-0988] function mode: 0 swaps for setup misses; setup 15.3 ps, hold 5.1 ps

Eight BUFx2 drivers and one BUFx5 of nets 58 to 84 um long across the
banks, and one BUFx6f of a 39 um net, became BUFx12f; the one net driven
by an AO221x2 kept its driver.
No net needed a repeater. The first round's detailed route stopped once
with DRT-1231 on a scan enable pin of the pass FIFO, as D31e's had, and
the retry rerouted that pin's net too. Round 2 met the margin, so the
stage ended there (3,777 s, final stage 223 s).

D32 was a trial of useful skew in the slice's tree stage towards 50 ps
(a hook of its own after the common one, in a clone at ``c65da6d``, not
committed), from the floorplan. The tree stage read -7.7 ps before the
moves, as D30's; the moves took 12 steps (the SRAM data gates of lanes 0
to 3, the record gates of lanes 0 and 1, and eight pass FIFO entries) to
+0.4 ps, and the repair after them inserted 1,245 hold buffers, to -3.9 ps
after legalization. The lane word heads' gates stayed, their registers'
outputs having 13.9 and 22.0 ps. Its global route stage repaired to
-6.9 ps at ``u_match.match_hit`` with no overflow, below D31's +5.2 ps, and
it was stopped there.

14. Sign-off of the slice and the ingest at ``b2c3e7b``
=======================================================

S27 is the whole sign-off run of D31f's final database (``signoff run
signoff/mju_slice.toml --record`` in the clone at ``b2c3e7b``), and S28
that of the ingest's D28c database, the same as S25's, at the same
commit:

::

   SIGNOFF PASS mju_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.015266 hold_slack_ns=0.005084 cell_area_um2=6516 power_mw=41.192
   SIGNOFF PASS mju_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.006588 hold_slack_ns=0.005165 cell_area_um2=6420 power_mw=62.584

The slice's worst setup path runs from ``compare_bounds[239]`` to the
enable of lane 0's record gate (+15.3 ps); ``match_last`` leaves with
+23.0 ps against its budget, and the slowest pin's slew at SS is 318.4 ps
against the 320 ps limit (``_26690_/A``). Static IR drop is 0.42% on VDD
and 0.55% on VSS of the slice's 1% share. The slice's mutants check
caught 27 of 30 and 18 of 20 in control logic; its survivors are an
entry gate's clock inverted, bit 2 of ``dead_count`` held at 0, one
lane's ``~above`` held at 1, the ring node's ``gap_seen`` held at 1 and
the pass FIFO's ``head_valid`` held at 1. The ingest's check caught 26
of 30 and 18 of 20, as in S25. runs/signoff.csv holds S27's and S28's
figures (written by ``--record``; the ingest's are unchanged).

The ECO stage of ``c65da6d`` changed ``flow/scripts/eco.tcl``, which the
ingest's ECO stage reads, although the ingest passes no route arguments.
That stage ran again in a clone from D28's routed database (``make
ingest-final`` with the earlier stages skipped, eight threads) and wrote a
final database byte for byte equal to D28c's (MD5
``cfbb69f81a47c5339a443d7a2cbfd2d1``); its rounds read +4.4, +6.5 and
+6.5 ps, as D28b's first and D28c's rounds had.

The scan shift check of D31f's final database passed on all four
chains (2,879 flops each, ``make scan-shift-slice``), and the four-state
reset check of the RTL passed (``make xcheck``).

15. Top over the final views: K34 and K35
=========================================

K34 is the top at ``c65da6d`` over the final views of D31e and D28c
(``make -o slice-final -o ingest-final mju-gds ABSTRACT_SOURCE=6_final``
in a clone), to see the top's route and ECO with the new RTL while the
slice's ECO was still open. Its tree stage read +2.4 ps setup and +4.3 ps
hold, its global route stage +26.9 ps and +5.0 ps, and its detailed route
ended with no violation; the routed extraction read -6.9 ps and -4.0 ps.
Its ECO's first attempt stopped with DRT-1231 at a data pin of the top's
match word FIFO of slice 1, and the retry was stopped, to free the
machine for K35.

K35 is the same over the final views of D31f and D28c (the top's flow is
that of ``c65da6d`` at ``b2c3e7b``), in the clone of D31f. It ran from
synthesis, four threads a stage and eight for detailed routing and the
ECO. The outer make of K35 was ended by mistake during its detailed
route, together with K34's; the stage's own ORFS make went on and wrote
the routed database, its fill and its constraints. Its stamp was then
written by the stage script with a step that does nothing, and the ECO,
final and GDS stages ran with the route stage taken as done (``make -o
mju-route``).

========================================  ==================
Figure                                    K35
========================================  ==================
Tree stage: setup, hold (ps)              +2.4, +4.3
Useful skew steps at the tree stage       9 (-4.5 ps after them)
Global route stage, after repair (ps)     +28.9, +5.0
Overflow                                  0
Detailed route, violations                0 (13 iterations)
Routed setup, hold (ps)                   -3.4, -2.5
ECO round: setup, hold (ps)               +4.1, +2.0
ECO round: nets rerouted                  549
Final report, SS (ps)                     setup +4.1, hold +13.0
Final report, FF (ps)                     hold +2.0
========================================  ==================

The ECO's first attempt stopped with DRT-1231 at pins of two scan flops
of the top's match word FIFO of slice 1 (entry 4), and the retry, with
those nets unrouted too, routed to no violation. The threshold swaps found nothing
to do (shift-mode hold +5.1 ps). The global route's use was 43.8% on M2,
24.8% on M3, 35.2% on M4, 13.0% on M5, 9.5% on M6 and 4.2% on M7, with
the column channel at 68% of its tracks.

The extraction after the ECO, read by the project's own STA session at
SS, has four pins over the 320 ps slew limit: 378.8 ps at place7110/A,
368.0 ps at place7100/A, 362.4 ps at place7104/A and 338.4 ps at
place7106/A, inputs of repeaters on nets that the ECO rerouted. The
flow's own repairs keep 280 ps, and the top repairs in one round
(flow/mju/mju.mk), so they stand in the pending row of the top's
electrical check.

16. Sign-off of the top and flat timing
=======================================

S29 is the whole sign-off run of K35's final database (``signoff run
signoff/mju.toml --record`` in the clone at ``624b8f7``, whose flow files
are those of ``b2c3e7b``), with the pending row of the top's setup
removed and its slew row naming K35's pins:

::

   SIGNOFF FAIL mju (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.004097 hold_slack_ns=0.001967 cell_area_um2=3783.4 power_mw=258.64

Setup passes at every corner (+4.1 ps at SS, from bit 0 to bit 5 of the
read pointer of the top's match word FIFO of slice 2) and hold too
(+2.0 ps at FF).
The clocks check fails one item, port skew in function mode at SS:
``u_output.pair_last`` is clocked at 628.1 ps against the clk register
mean of 677.6 ps, 49.5 ps early against 44.45 ps, and two more of the 264
port registers are over. The tree stage's useful skew moved nine gated
branches later, and it bounds port registers only after the mean. The
electrical check fails on the pending row's pins: 4 over 320 ps at SS
(worst 378.8 ps at place7110/A), 2 at TT, none at FF. Detailed route,
DRC, LVS and IR drop (1.11% on VDD and 1.71% on VSS of the top's 2%
share) pass. The mutants check caught 27 of 30 (3 others proved
equivalent) and 19 of 20 in control logic; line and branch coverage are
99.69% and 99.28%. runs/signoff.csv holds S29's figures as
``--record`` wrote them.

The scan shift checks of K35's and D28c's final databases passed on
every chain (1,342 and 1,951 flops a chain), and ``make layout-checks``
passed on all three levels: starting utilization 55.3% (slice), 52.7%
(ingest) and 55.5% (the top's east column), SLVT shares 10.6%, 13.7% and
5.6%, and 14 plain channels of 6.00 to 12.00 um.

F8 is ``make flat-timing`` and ``make flat-budgets`` over S27, S28 and
S29 (195,424 leaf cells, propagated clocks):

=====================  ==============  ==============
Session                Setup WNS (ps)  Hold WNS (ps)
=====================  ==============  ==============
func, SS               +4.1            +1.8
func, FF               +223.0          +1.2
shift, SS              +675.5          +1.8
shift, FF              +782.5          +1.2
=====================  ==============  ==============

Every port group meets its budget (worst margins 13.8 ps setup and
11.2 ps hold; doc/budgets.rst, regenerated from F8 by ``make
flat-budget-doc FLAT_RUN=F8``). The port skew check fails at SS in both
modes: the ingest's ``u_ring.u_node.byte_data[5]`` (``ring_clk``) stands
31.9 ps before the unit's mean against 30 ps; at FF every port register
lies within 17.1 ps. ``make handoff ABSTRACT_SOURCE=6_final`` wrote its
30 files. The pin maps of doc/pins were written again from the final
databases (``make pin-maps``); only the slice's bank 3 moved. The layout
pictures of runs/images are those of D31f, D28c and K35.

17. Not run in the fourth set
=============================

* ``make signoff`` from a clean checkout at the current commit: the
  levels were built in clones on copies of build folders (sections 13
  and 15), and the sign-off runs read those folders.
* A top ECO or tree stage for the port skew of S29 and for the four slew
  pins.
* The routed slice with D32's tree-stage useful skew.

