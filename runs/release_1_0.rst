..
   ===========================================================================
   release_1_0.rst - run record, release 1.0
   ===========================================================================

#######################
Run record: release 1.0
#######################

1. Scope
========

Release 1.0 is commit ``23b58f7``. Its record is one ``make signoff``
(scripts/signoff.sh) in a clean clone of that commit with an empty build
folder, started at 00:58 on 2026-12-26 on the 15-core machine of the other
runs. The partitions were built side by side (runs D19 for ``mju_slice``
and D20 for ``mju_ingest``), their whole sign-off runs S21 and S22 ran
while the top was built over their views (run K31), and the top's whole
sign-off run S23, the own checks and flat timing (run F7) followed. Stages
run at four threads, detailed routing and the ECO at eight. The trial K30
shared the machine at a low priority while the partitions were built.

Closure of the top stopped under the three-attempt rule of the closure
plan. The ECO's clock moves (K27c) and the useful skew at the tree stage
and in the ECO (K28, K29), with the trial K30 after them, each missed the
top's setup target, so the release carries the top that the committed flow
builds, and its misses stand in signoff/pending.

2. Partitions
=============

D19 and D20 reproduce D17 and D18, built by the same flow from another
clean clone: the same routed figures, the same ECO rounds (three for the
slice, two for the ingest, whose first round again took four attempts
after DRT-1231 at scan pins) and the same result. The stages took the
times below, in seconds.

==========  ===========  ============
Stage       D19 (slice)  D20 (ingest)
==========  ===========  ============
synth       40           68
floorplan   70           74
gpl         146          181
place       172          153
cts         201          250
grt         1,002        386
route       1,440        4,333
eco         2,708        8,841
final       107          144
==========  ===========  ============

Both give SIGNOFF PASS with 28 checks passed, each in about 12 minutes:

::

   SIGNOFF PASS mju_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.00154 hold_slack_ns=0.005082 synth_cells=27401 die_area_um2=18522
   SIGNOFF PASS mju_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.009264 hold_slack_ns=0.007024 synth_cells=34993 die_area_um2=12985

Their figures in runs/signoff.csv are unchanged from S18 and S19.

==============================  ==================  ==================
Figure                          D19 (S21)           D20 (S22)
==============================  ==================  ==================
Setup at SS                     +1.5 ps             +9.3 ps
Hold at FF                      +5.1 ps             +7.0 ps
ECO stage extraction            +1.8 / +5.1 ps      +10.4 / +7.2 ps
==============================  ==================  ==================

3. Top
======

K31 is the top built over the views of D19 and D20. Its tree stage took
seven useful-skew steps and left +6.4 ps of setup and +4.8 ps of hold by
its estimate. The rest of the top's part of the run, its sign-off run S23
and flat timing F7 had not finished when this record was first written.

4. Own checks
=============

The own checks follow the top's sign-off run and are not yet recorded.

5. Commits after the release
============================

The commits after ``23b58f7`` change no input of a flow stage. They add
the unit benches to CI, the orientation items of the layout checks, and
run records and documents, and they add and take back the K30 trial
(``21ab0b0``, ``dc1eb5b``). The release run's layout checks therefore had
no orientation items. At ``23b58f7`` the hand-off step of
scripts/signoff.sh ran while the top's sign-off run was going, so its top
SPEF is the flow's extraction; the script now runs it after the top's
sign-off.

6. Not run
==========

The release run was still going when this record was first written.
