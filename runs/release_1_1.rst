..
   ===========================================================================
   release_1_1.rst - run record, release 1.1
   ===========================================================================

#######################
Run record: release 1.1
#######################

1. Scope
========

Release 1.1 is commit ``f065eb6``. Its record is one ``make signoff``
(scripts/signoff.sh) in a clean clone of that commit with an empty build
folder, started at 18:38 on 2026-12-27 on the 15-core machine of the other
runs, with no other layout run beside it. The partitions were built side
by side (runs D33 for ``mju_slice`` and D34 for ``mju_ingest``), their
whole sign-off runs S31 and S32 ran while the top was built over their
views (run K38), and the top's whole sign-off run S33, the own checks,
flat timing (run F10) and the hand-off views followed. Stages run at four
threads, detailed routing and the ECO at eight.

Every flow input of ``f065eb6`` is that of ``b4200d8``, whose layout pass
is recorded in runs/defect_pass.rst; ``f065eb6`` changes the
specification's section 3.2, the README and a comment of the bench.

2. Partitions
=============

The stages took the times below, in seconds (``done in`` lines of the
flow logs).

==========  ===========  ============
Stage       D33 (slice)  D34 (ingest)
==========  ===========  ============
synth       38           63
floorplan   70           78
gpl         166          205
place       156          167
cts         176          333
grt         962          383
route       1,199        4,425
eco         2,321        7,148
final       125          143
==========  ===========  ============

The slice's ECO stage took two repair rounds (from -46.9 ps setup and
-0.5 ps hold to +2.4 and +5.1 ps, then +15.3 and +5.1 ps), its first
round's detailed route stopped once with DRT-1231 at the scan enable of
``u_match.u_passes.g_entry[6].data[97]`` and routed on the retry, and
25 buffers were swapped for shift-mode hold. The ingest's took three
rounds (from -23.7 ps and +5.1 ps to +4.4 and +3.0, +6.5 and +5.1, +6.5
and +5.2 ps) with no DRT-1231 stop and no swap.

D33's and D34's final netlists, DEF (comment lines apart) and SPEF (its
``*DATE`` line apart) equal those of D31f and D28c, the partitions of
S27 and S28. Their databases differ in bytes only: the synthesized
netlists carry the checkout's path in their source attributes, and the
instance placements, masters and net names dumped from the placed and
final databases are the same.

Both give SIGNOFF PASS with 28 checks passed:

::

   SIGNOFF PASS mju_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.015266 hold_slack_ns=0.005084 synth_cells=27711 die_area_um2=18522
   SIGNOFF PASS mju_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.006588 hold_slack_ns=0.005165 synth_cells=35117 die_area_um2=12985

S31 took 953 s and S32 1,022 s, beside the top's flow. Their figures in
runs/signoff.csv are unchanged from S27 and S28.

3. Top
======

K38 is the top built over the views of D33 and D34. Its stages took the
times below, in seconds, and the whole step, the six abstract-view
sessions and the layout merge included, 8,161 s.

========  ========
Stage     K38
========  ========
synth     46
floorplan 71
gpl       197
place     69
cts       693
grt       632
route     2,960
eco       2,344
final     231
gds       26
========  ========

The six views equal K37's apart from the date lines of their parasitics,
and every stage database of K38 equals K37's byte for byte, 6_final.odb
(MD5 ``c09fef2043250b47acef967fe10bb7da``) and the final netlist
included, so K38 is K36b, whose sign-off run was S30. Its ECO stage read
the same figures as K36b's:

::

   [INFO FLW-0967] repair round 1 from: setup -3.4 ps, hold -2.5 ps
   [INFO FLW-0981] port skew: 1 BUFx4_ASAP7_75t_L for 3 registers on clknet_leaf_15_clk_free_split_1, -49.1 ps before the mean, about 28 ps later (hold 26.7 ps at their inputs)
   [INFO FLW-0981] port skew: 1 BUFx4_ASAP7_75t_L for 1 registers on clknet_leaf_15_clk_free_split_1_split, -43.7 ps before the mean, about 28 ps later (hold 25.0 ps at their inputs)
   [INFO FLW-0985] line: the ingest's ring_clk registers -20.8 ps from the slices', 1 BUFx4_ASAP7_75t_L ahead of its pin
   [INFO FLW-0984] slew: 18 buffers with loads over 280 ps resized
   [INFO FLW-0963] 563 nets rerouted, 2 of them for pin access; 15 threshold swaps keep their wires
   [INFO FLW-0964] after repair round 1: setup -3.1 ps, hold 2.0 ps, 1 slew and 0 capacitance misses
   [INFO FLW-0988] function mode: 3 swaps for setup misses; setup 0.7 ps, hold 2.0 ps

The first detailed route of the round stopped with DRT-1231 at
``g_fifo[1].u_fifo.g_entry[4].data[54]``'s scan enable and
``data[7]``'s data input, and the retry rerouted those two pins' nets too
(the pending row).

The whole sign-off run S33 took 1,792 s and gives SIGNOFF PASS with 29
checks passed:

::

   SIGNOFF PASS mju: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.00072 hold_slack_ns=0.001961 synth_cells=14205 die_area_um2=1.1004e+05

Its figures are S30's: setup +0.72 ps at SS and hold +1.96 ps at FF; port
skew of ``clk`` 36.8 ps at SS (``u_output.sent_last``) against 44.45 ps,
28.1 ps at TT and 21.4 ps at FF; no pin over a slew or capacitance limit,
the closest ``u_slice2/bcast_upper[28]`` at 149.3 ps against 150 ps;
static IR drop 1.112% on VDD and 1.709% on VSS of the top's 2% share; 27
of 30 mutants caught and 19 of 20 in control logic; line and branch
coverage 99.69% and 99.28%. Its levels check reads S31 and S32 as SIGNOFF
PASS. runs/signoff.csv, as the three runs' ``--record`` wrote it, is the
same file as after S27, S28 and S30.

4. Own checks
=============

The steps of scripts/signoff.sh gave the results below; the run printed
``14 passed, 0 failed``.

===================  ======  ========  ==========================================
Step                 Result  Time (s)  Note
===================  ======  ========  ==========================================
slice_flow           PASS    5,213     D33, sum of the stage times
ingest_flow          PASS    12,945    D34, sum of the stage times
signoff_mju_slice    PASS    953       S31, SIGNOFF PASS
signoff_mju_ingest   PASS    1,022     S32, SIGNOFF PASS
mju_flow             PASS    8,161     K38, views, synthesis to merged GDS
layout_checks        PASS    47        utilization, SLVT share, 13 channels
xcheck               PASS    2         four-state reset check
scan_shift_slice     PASS    151       every chain of D33
scan_shift_ingest    PASS    89        every chain of D34
scan_shift_top       PASS    43        every chain of K38
signoff_mju          PASS    1,792     S33, SIGNOFF PASS
flat_timing          PASS    480       F10, both modes, SS and FF
flat_budgets         PASS    0         every budget row passes
handoff              PASS    3         30 files, 877 MB in build/handoff
===================  ======  ========  ==========================================

The run ended at 01:09 on 2026-12-28, 6 h 31 min after it started.

Flat timing F10 meets setup by 0.7 ps at SS and hold by 0.4 ps at SS and
0.5 ps at FF in function and shift mode, every port group meets its
budget with worst margins of 12.2 ps (setup) and 11.4 ps (hold), and the
port registers stand within 25.0 ps of the unit's mean at SS and 17.1 ps
at FF against 30 ps: F9's figures. doc/budgets.rst is written from F10
(``make flat-budget-doc FLAT_RUN=F10``) and differs from F9's only in the
run's name.

The layout checks read 55.3%, 52.7% and 55.5% starting utilization and
10.6%, 13.7% and 5.7% SLVT cells in the slice, the ingest and the top's
east column, and 13 plain channels, the widest 12.00 um. The hand-off
step ran after S33, so it took every level's SPEF from its sign-off
run.

5. Not run
==========

* The pin maps were not written again: no level's ports moved since they
  were written.
* The layout pictures in runs/images were not drawn again; the final
  databases they show are those of this run (K36b's, D31f's and D28c's).
* The CI lanes ran apart from this run, in a dry run of a clean clone of
  ``f065eb6`` with an empty HOME (15 passed, 0 failed).
