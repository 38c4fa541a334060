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

K31 is the top built over the views of D19 and D20. Its stages took the
times below, in seconds, and the whole step, the six abstract-view
sessions and the layout merge included, 6,080 s.

========  ========
Stage     K31
========  ========
synth     35
floorplan 51
gpl       162
place     69
cts       868
grt       438
route     1,992
eco       1,541
========  ========

The tree stage took seven useful-skew steps: three buffers each ahead of
the merged and spare gates and the payload store's read clock, two ahead
of the key store's read clock, and three in two steps ahead of the record
gate. The presented gate stayed, because its registers drive the pair
ports. The figures of each stage are listed below.

=========================================  ==============
Figure                                     K31
=========================================  ==============
Tree stage: setup, hold (ps)               +6.4, +4.8
Global route: setup, hold (ps)             +29.4, +5.1
Global route overflow                      0
Routed: setup, hold (ps)                   -34.0, -19.1
Routed slew misses at the flow's 280 ps    112
ECO: nets rerouted, route violations       767, 0
After the ECO: setup, hold (ps)            -34.6, +4.0
After 50 threshold swaps: setup, hold      -27.1, +1.7
Slew misses at 280 ps after the ECO        7
=========================================  ==============

The whole sign-off run S23 took about 26 minutes and gives SIGNOFF FAIL
with 26 checks passed:

::

   SIGNOFF FAIL mju (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=-0.027097 hold_slack_ns=0.001653 synth_cells=13806 die_area_um2=1.1004e+05

The slack check misses setup at SS by 27.1 ps on 185 of 12,577 endpoints
(1.707 ns in all) and meets hold at FF by 1.7 ps. The worst path runs from
``_21198_``, a copy of ``u_store.current[0]`` on a clk_free leaf, through
a 55-load buffer net to ``g_fifo[3].u_fifo.occupancy[2]``, the path that
K30's record describes. The electrical check finds 6 pins over the 320 ps
slew limit at SS (worst 464.6 ps at ``place7144/A`` and 416.3 ps at
``place7158/A``, on repeater nets that the ECO rerouted), 3 at TT and 1
at FF. The clocks check passes all of its 16 items, port skew included,
and fails only on its pending row, which S20's port skew had left and
which no longer had a miss. Detailed route, DRC (230 windows), LVS and IR
drop (1.11% on VDD, 1.71% on VSS, of the top's 2% share) pass.

Against the top's last whole sign-off run before the release, the
figures are listed below.

==============================  ==================  ==================
Figure                          K27b (S16)          K31 (S23)
==============================  ==================  ==================
Setup at SS                     -57.0 ps, 199 ends  -27.1 ps, 185 ends
Hold at FF                      +0.05 ps            +1.7 ps
Slew pins over 320 ps at SS     5 (worst 379.2)     6 (worst 464.6)
Checks passed                   24                  26
==============================  ==================  ==================

4. Own checks
=============

The own checks of scripts/signoff.sh gave the results below.

===================  ======  ========  ==========================================
Step                 Result  Time (s)  Note
===================  ======  ========  ==========================================
slice_flow           PASS    5,886     D19, sum of the stage times
ingest_flow          PASS    14,430    D20, sum of the stage times
signoff_mju_slice    PASS    705       S21, SIGNOFF PASS
signoff_mju_ingest   PASS    721       S22, SIGNOFF PASS
mju_flow             PASS    6,080     K31, views, synthesis to merged GDS
layout_checks        PASS    38        utilization, SLVT share, 13 channels
xcheck               PASS    2         four-state reset check
scan_shift_slice     PASS    160       every chain of D19
scan_shift_ingest    PASS    77        every chain of D20
scan_shift_top       PASS    35        every chain of K31
handoff              PASS    2         29 files, 822 MB in build/handoff
signoff_mju          FAIL    1,553     S23, SIGNOFF FAIL (26 passed)
flat_timing          FAIL    470       F7, setup and shift port skew miss
flat_budgets         PASS    0         every budget row passes
===================  ======  ========  ==========================================

Flat timing F7 misses setup at SS by 27.1 ps (TNS -1,707.3 ps), on the
path of S23, and meets hold at FF in both modes (0.8 ps). Every port
budget passes, with worst margins of 5.7 ps at setup and 5.0 ps at hold
(doc/budgets.rst, generated from F7). In shift mode at SS two slice
registers (``g_lane[3].u_lane.offset[9]`` in ``u_slice1`` and
``u_slice3``) stand 38.3 ps from the unit's mean ``clk`` arrival against
30 ps.

The layout checks read 55.4%, 52.2% and 54.3% starting utilization and
9.8%, 10.4% and 6.1% SLVT cells in the slice, the ingest and the top's
east column, and 13 plain channels from 6.00 to 12.00 um. The hand-off
step copied the partitions' SPEF from their sign-off runs and the top's
from the flow's extraction, because at this commit it ran while S23 was
going. ``make pin-maps`` on the release databases wrote doc/pins again
without a change.

5. Commits after the release
============================

The commits after ``23b58f7`` change no input of a flow stage. They add
the unit benches to CI, the orientation items of the layout checks, and
run records and documents, add and take back the K30 trial (``21ab0b0``,
``dc1eb5b``), and remove the top's pending row of the clocks check, which
S23 found without a miss. The release run's layout checks therefore had
no orientation items, and scripts/signoff.sh now builds the hand-off views
after the top's sign-off run.

6. Not run
==========

* The top was not signed off. Its clocks check, run again alone with the
  stale pending row removed (S23b, ``--only clocks``), passes all 16
  items. No other check was run again.
* The hand-off views were not built again after S23, so the top's SPEF
  in build/handoff is the flow's extraction.
* The trial K30 and this run shared the machine, K30 at a lower priority,
  so the stage times are those of a shared machine.
