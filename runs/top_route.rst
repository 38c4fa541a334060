..
   ===========================================================================
   top_route.rst - run record, the top's global and detailed route
   ===========================================================================

###################################################
Run record: the top's global and detailed route
###################################################

1. Scope
========

Runs K22 to K24 took the top (456.40 x 241.11 um) from its floorplan to
global route over the views of the routed partitions D12 (``mju_slice``) and
D11 (``mju_ingest``), and K24 went on to detailed route and the final report.
The views were written again from those databases before K22, because the
build still held an older ingest view of 65.34 x 198 um. Figures are the
stages' own estimates, setup at SS and hold at FF, from a worktree of
``5c04a09`` with the changes below.

Run K25 rebuilt the top over the views of the signed-off partitions D12b
and D13 with the column spread of section 6 and routed it to one
violation, K25e added one ECO round, and the sign-off runs S12 and S13 and
the flat run F4 read them (sections 6 to 9).

2. Cause of the overflow
========================

K22 ran the committed settings: the east column spread in height, M2
derated by 50% and the clock leaf repair. Its global route left 1,823 units
of overflow, 1,428 of them on M6. Partitions block M2 to M6, so every
east-west wire between the slice rows runs in the spine, and the junction
of the spine with the channel between the slice columns took four flows at
once. The step and insertion buses turned there towards the west edges of
``u_slice1`` and ``u_slice3``, and the match buses of ``u_slice0`` and
``u_slice2`` came out of their east edges into the same 12 um channel and
turned east along the spine.

The nets across cuts of the spine in K22's global route are listed below,
counted once a layer, beside those of K24 after the fix. At x = 270 um the
match buses took 416 net segments for 231 of their 288 wires, because 173
of them crossed the cut twice. Those wires ran east to a repeater at
x = 280 to 313 um and then back west, down the channel between the slice
columns and along the south or north channel to match registers spread
over the column's height. The router's two-dimensional pass left 434
units, 180 of them in the junction (x = 250 to 290 um) and 254 where the
spine meets the column (x = 410 to 430 um).

===========  =====================  =====================  ==========================
Cut          K22 (M2, M4, M6)       K24 (M2, M4, M6)       Derated tracks
===========  =====================  =====================  ==========================
x = 200 um   77, 168, 141 (386)     75, 159, 121 (355)     about 140, 224 and 167
x = 270 um   124, 201, 173 (498)    69, 76, 55 (200)       about 140, 224 and 167
x = 350 um   63, 58, 29 (150)       74, 94, 37 (205)       about 140, 224 and 167
===========  =====================  =====================  ==========================

Three smaller causes came on top. The ingest's ``rst_n`` pin faces the west
channel, and the Steiner tree of its net ran straight across the ingest.
About 230 cells of the column's own logic were legalized into the last
30 um of the spine's rows, and their local nets overflowed the point where
the spine meets the column (all 30 two-dimensional units of K23, at
x = 429 um). The global router also gives M7 over a partition no capacity,
like the layers below it: no global route of K22 or K23 has an M7 segment
over a slice, and its M7 resources (554,879) are the same share of the
layer as those of M3 and M5. The slices' scan wires and every other
vertical wire therefore need a channel.

3. Fix
======

The changes lead each bus along a channel of its own and keep the spine for
the step, insertion and ring wires.

* The match bus of ``u_slice2`` (144 wires) runs down the channel between
  the slice columns and east along the south channel, through four
  inverters a wire (flow/mju/channel_buffers.tcl). They go in before global
  placement, so that the placer puts the bus's registers at the foot of the
  column. The timing-driven placer removes every buffer first, and
  dont_touch buffers stopped its repair (RSZ-3006), hence inverters.
* The credit and dead-count returns of ``u_slice1`` and ``u_slice3``
  (46 wires) go back to the ingest along the north and south channels.
* The ingest's ``rst_n`` runs along the south channel and up the west
  channel.
* The spine's rows end 30 um before the east column
  (flow/mju/channels.tcl).
* The slices' scan ports stand above the channel east of the ingest (west
  slices) and above the channel between the slice columns (east slices),
  so that no scan wire crosses the middle of the spine's west half
  (flow/mju/pins.tcl). K23 had put them above the slices' scan pins, which
  only helps if M7 over a slice can be used.

4. Runs
=======

The table gives each run's change and its figures. Global route overflow
is the router's total over all layers after 30 rounds, and the 2D column
gives the units that its two-dimensional pass left, which decide whether an
incremental route stops with GRT-0232. K22's figure comes from a global
route of its tree stage with the stage's settings but without pin access,
because the stage was not run.

=====  ===================================  ===================  ============  ====================
Run    Change                               Tree setup, TNS,     Global route  After global route
                                            hold (ps)            overflow, 2D  setup, hold (ps)
=====  ===================================  ===================  ============  ====================
K22    committed settings                   -10.5, -120.1, +4.8  1,823, 434    not run
K23    ``u_slice2`` match bus through the   -14.5, -82.1, +5.2   308, 30       stopped in the repair
       south channel, ingest reset, scan
       ports above the slices
K24    K23 with the east slices' returns    -22.4, -170.3, +4.8  0, 0          -16.9, -2.6
       through the outer channels, spine
       rows cut back, scan ports above
       the channels
=====  ===================================  ===================  ============  ====================

K24's global route took about a minute against 303 s in K23, and the
repair after it found 31 slew violations (258 in K21) and inserted 38
buffers. Every incremental route of the stage finished, so the repair after
global route needed no change of its own once the overflow was gone. The
stage's report:

::

   Total          3721754        848744           22.80%             0 /  0 /  0
   worst slack max -16.9
   worst slack min -2.6
   tns max -573.3

The setup misses lie inside the column, between the merge and the output
stage (``u_output.merged``, ``u_output.u_spare_gate``), and not on the
partition links. The match registers of ``u_slice2`` now stand at the foot
of the column (y = 19 to 62 um), and the merge reads them and those of the
other slices from up to 100 um apart. The hold figure is one scan input
(``u_store.flags[90][2]``, SI) that the repair could not lift within its
margin.

The second hold repair in flow/mju/global_route.tcl had a 25 ps margin on
every endpoint. In K24 it found 6,293 endpoints under that margin and was
still inserting buffers after seven minutes, when it was stopped. The extra
margin now goes to the partitions' outputs alone, through an early cell
derate of 0.85 on the partition instances for that repair, and the repair
then found 390 endpoints and inserted 7 hold buffers. The channel usage
that the stage reports:

::

   channel               nets   tracks   usage
   spine, west half       350      746     47%
   spine, east half       215      746     29%
   north channel          162      442     37%
   ingest channel         384      768     50%
   column channel         479      771     62%

5. Routed top
=============

K24's detailed route ran on four threads. Its violations after each round
are listed below. It was stopped during its third round to free memory
for the capped route described next, and it left no routed database.

=====  ==========  =========================================================
Round  Violations  Largest groups
=====  ==========  =========================================================
0      34,169      end-of-line keep-out 13,036, shorts 8,967
1      25,269      end-of-line keep-out 11,265, shorts 6,491
2      23,832      at 90% of the round
=====  ==========  =========================================================

Most of them lie on M2 to M4, where the cells' pins are reached, and 789
of round 1's lie on M6 and M7, so the long wires of the channels are not
what holds the router back. The capped route's report (24,004 violations) puts
almost all of them in the east column: binned in 40 um squares, 6,652 lie
at x = 400 to 440, y = 200 to 240 um, 5,360 at x = 440 to 456, y = 120 to
160 um and 3,965 at x = 400 to 440, y = 160 to 200 um, against 21 or fewer
in any square of the channels or the spine. By kind they are end-of-line
keep-out (10,000), shorts (6,173), metal spacing (2,749), end-of-line
spacing (2,464) and cut spacing (1,998), on M3 (6,930), M4 (6,257) and M2
(5,121). The column's placement density and pin access, not the channels,
are what the next run must look at. At about 20 minutes a round the route would
not have ended before this record. A second route of the same global
route, capped at two rounds (DETAILED_ROUTE_END_ITERATION = 1 on the
command line, antenna repair after it left out), gave the final report
below. Its figures are those of a database with the violations that remain
after two rounds, so they are estimates and not a routed result.

The final report of the capped route is summarized below. Setup is read at
SS and hold at FF on the extraction of that database, and utilization is
the top's cells over the east column less its register files and halos.

=================================  =====================================
Figure                             Capped route of K24
=================================  =====================================
Setup WNS, TNS (SS)                -112.1 ps, -16,516.5 ps
Hold WNS (FF)                      -4.3 ps
Violations after round 1           25,269
Utilization of the east column     58.7% (3,118 of 5,307 um2)
Buffers and inverters in channels  2,455
Worst static IR drop (flow)        1.21% (VSS), 1.19% (VDD)
=================================  =====================================

::

   slow  setup WNS   -112.1 ps  TNS   -16516.5 ps  hold WNS     16.4 ps
   fast  setup WNS    184.4 ps  TNS        0.0 ps  hold WNS     -4.3 ps

Every one of the worst setup paths runs inside the column, from the read
pointers of the match buffers (``g_fifo[1].u_fifo.read_pointer``) through
the merge into ``u_output.merged``. They stood at -16.9 ps at global route
and lost about 95 ps on a database whose M2 to M4 still carry thousands of
shorts, so the figure shows where the routed top will bind but not by how
much. The partition links are not among the 60 paths of the report. The
hold misses are the outer store's write data into its key register file
and its flag registers (-4.3 ps at worst).

6. Column spread (K25)
======================

K24's capped route left its violations where the column's cells stood
packed. Its legalized placement, binned in 4 um squares, put the strip from
x = 432 to 444 um at 90 to 100% cell density from y = 68 to 240 um, while
x = 444 to 455 um held 5 to 20% below the register files. The global placer
stops at 0.3 overflow with the column's cells against its west edge, and
flow/mju/global_place.tcl moved the 2,872 cells that it had left in the
channels to that edge as well. The height spread that followed counted the
column's share in height, so the rows beside the register files, which are
half as wide, took as many cells as the full rows below them.

K25 spreads the column in both directions before legalization:

* heights are shared by row area, so the rows beside the register files
  take their part of the cell area and no more,
* each band of ten rows is spread across the width that its rows leave, in
  the placer's order in x,
* a 4 um cell keep-out stands in front of the register files' pins, as in
  the ingest (flow/scripts/pin_keepout.tcl, now shared by both levels).

The start utilization by the specification's count is 54.3% (2,882 um2 of
cells over 5,307 um2 of the column less the register files' halos, 1,573
repeaters in the channels left out). Over the column's rows alone, less the
keep-out, the placed cells stand at 65.6%, and the 4 um bins now read 45 to
99%, with the densest bins along the column's west edge. The table below
compares the runs at each stage. K25 ran from ``0581001`` over the views of
the signed-off partitions D12b and D13.

=====================================  =====================  =====================
Figure                                 K24                    K25
=====================================  =====================  =====================
Tree stage setup, hold (ps)            -22.4, +4.8            -0.2, +5.0
Global route overflow                  0                      0
Global route setup, TNS, hold (ps)     -16.9, -573.3, -2.6    +0.2, 0.0, +5.1
Detailed route, round 0                34,169                 14,855
Detailed route, end                    not converged          1 (64 rounds, 80 min)
Routed setup, TNS at SS (ps)           -112.1 (capped)        -55.8, -5,571.3
Routed hold at FF (ps)                 -4.3 (capped)          +1.6
=====================================  =====================  =====================

The route took 4,785 s on eight threads while two partition routes shared
the machine. Its violations fell 14,855, 5,812, 4,396, 1,834 and so on to
one, an M6 short between ``g_fifo[3].u_fifo.match_key[10]`` and the edge of
``u_slice3`` at (429.85, 98.83) um, which the last 33 rounds did not remove.

Setup lost 56 ps from the global route to the routed extraction. The 211
endpoints that miss lie in the column's merge path, from the match
buffers' read pointers through thirteen levels of selection logic to
``u_output.merged`` (170 endpoints), the read pointers and occupancy of the
match buffers and the register files' read addresses. The worst path:

::

   g_fifo[1].u_fifo.read_pointer[5]$_SDFFE_PN0P_/CLK   617.7   launch clock
   u_output.merged[49]$_DFF_P_/D                       1519.2  arrival
   required 1463.5 (capture clock 593.4, uncertainty 25.0, CRPR 28.8)
   slack -55.8 ps

7. ECO on the routed top
========================

The ECO stage was off for the top while its route did not converge. With
K25 routed it is on (flow/mju/mju.mk). Its first run buffered 381 far loads
halfway from their drivers, as the partitions' stage does. For most nets in
the channels that point lies over a partition, legalization moved the
buffers up to 56 um, and the stage's incremental global route then stayed in
maze routing for over 35 minutes on one thread, when it was stopped. The
top's stage therefore leaves its far loads to repair_design, and with that
the same round rerouted 269 nets and its incremental global route took
under a minute. repair_timing took setup from -55.8 to -5.0 ps before the
round's route.

The round left -26.8 ps of setup, +4.9 ps of hold and 14 slew misses by
its extraction. Its second round stopped in repair_timing:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21198_/QN'
   and net '_00448_' at grid (434055, 194655): found route to 1 pins, expected 2

The stage was resumed after round 1 (``ECO_FROM_ROUND=2 ECO_ROUNDS=1``), so
that only its threshold swaps ran, and the top now repairs in one round.
The swaps gave 50 endpoints a faster flavour of their capturing flop
(``u_output.merged`` and the match buffers' occupancy), which left K25e at
-21.4 ps of setup (TNS -384.0 ps) and +1.7 ps of hold by the final report.

8. Sign-off
===========

Run S12 read K25 before its ECO and run S13 read K25e, each with
``signoff run signoff/mju.toml --record`` over the views of D12b and D13.
The top is timed by those views, so its figures leave out the paths inside
the partitions. Both fail, S12 with 22 checks passed and S13 with 23. The
checks that did not pass are listed below.

==========  ================================================  ================================================
Check       S12 (K25)                                         S13 (K25e)
==========  ================================================  ================================================
slack       setup -55.8 ps at SS, 211 endpoints; hold met     setup -21.4 ps at SS, 86 endpoints; hold met
electrical  58 slew pins at SS (worst 432.7 ps, limit 320)    14 slew pins at SS (worst 336.0 ps)
clocks      clock slew 68.5 ps at TT on 12 pins (limit 60),   the same 12 pins, 68.5 ps at TT
            ``u_output.spare``; port skew met
ir          VDD 2.60%, VSS 3.03% (limit 2%)                   VDD 2.20%, VSS 2.65% with the pad model
routing     1 M6 short at the edge of ``u_slice3``            the same short, moved to y = 102.29 um
crossings   20 scan inputs into the partitions unlisted       passed
levels      passed, but its pending row was still listed      failed for the same row, since removed
drc         passed (3 of 3)                                   passed (3 of 3)
==========  ================================================  ================================================

The crossing check reads an input whose setup the constraints leave
untimed as asynchronous. In function mode that is true of every scan input,
so signoff/mju.toml now lists them as a static crossing with its reason.

The IR figures of S12 were read with one feed point row on the M9 strap
nearest to each bump. A 16 um pad covers two or three straps of its rail,
and flow/mju/bumps.tcl now feeds each of them, which read 2.20% on VDD (at
``u_slice2``'s supply pins) and 2.65% on VSS (at the key register file) on
the same layout, still over the top's 2% share.

The one routing violation is an M6 short between
``g_fifo[3].u_fifo.match_key[10]`` and the obstruction of ``u_slice3``, within
0.08 um of the partition's east edge. The route's last 33 rounds and the
ECO's reroute left it there.

9. Flat timing
==============

Run F4 timed S12's layout flat with the sign-off runs S10 and S9 of the
partitions (``make flat-timing``). Its first sessions in function mode
stopped at the ingest's scan exceptions, whose guard asks for scan flops
with a filtered cell query that the flat reader did not take. The reader
now takes such a query as a test that the objects exist, and one named as
the objects of a constraint stops the read; a two-line constraint file
showed that by hand (``set_false_path: a filtered query names no objects
here``). The sessions then read:

=============  ==================  ==================
Session        Setup WNS (ps)      Hold WNS (ps)
=============  ==================  ==================
func, slow     -109.2              -8.4
func, fast     +139.7              -21.5
shift, slow    +694.9              -8.4
shift, fast    +790.6              -21.5
=============  ==================  ==================

The worst flat setup path runs from ``pair_ready`` to the clock gate of
``u_output.spare``: the top's clock reaches that gate 427 ps after its
source, while the input delay counts from the unit's mean clock arrival,
749.5 ps, which the partitions' registers set. The hold misses are the
match buffers' ``match_ready`` into ``u_slice1`` and ``u_slice3``, launched by
the top's registers at 544.5 ps and captured inside the slices at 750 ps.
The top's registers thus stand 130 to 320 ps earlier than the partitions'
on the clk tree, which the top's own timing over the partitions' views does
not show. The project's skew check at the partitions' ring_clk ports also
fails: the ingest's ring register ``u_ring.u_node.gap_seen`` stands 80 to
96 ps from the unit's mean and the slices' ring status registers 34 to
35 ps, against 30 ps.

Run F5 read S13's layout, after the ECO, the same way. The ECO left the
flat figures almost where they were, since neither cause lies in the
column's logic:

=============  ==========================  ==========================
Session        F4 (K25), setup, hold (ps)  F5 (K25e), setup, hold (ps)
=============  ==========================  ==========================
func, slow     -109.2, -8.4                -102.3, -7.7
func, fast     +139.7, -21.5               +141.4, -21.4
shift, slow    +694.9, -8.4                +694.9, -7.7
shift, fast    +790.6, -21.5               +790.6, -21.4
=============  ==========================  ==========================

Across the four sessions 48 budget rows miss in F4 and 49 in F5, 12 and
13 of them on setup. The
worst boundary path shows a fault that the top's own checks miss. The
insertion bus from the ingest runs about 210 um to ``u_slice1`` and
``u_slice3`` behind one BUFx3 (``place4540``, 71.6 fF), and the top's own
timing reads 1,102 ps of slew at ``u_slice3/ins_payload[12]``, where the
partition's view gives the pin no transition limit. Flat, the slice's
first buffer behind that pin then takes 550 ps, and the path misses by
65.3 ps, while the top alone passes it by 145.4 ps because the view's setup
arc carries the partition's clock latency. Every partition input needs the
kit's 320 ps limit in the top's constraints, so that the repair steps
buffer these nets.


10. Not run
===========

* The per-port budget table in doc/ from F5 (``make flat-budgets``).
* A second ECO round on the top, a fix of the M6 short, a transition limit
  on the partitions' input pins and a clk tree balanced against the
  partitions' registers in flat timing. Each needs the top's flow again
  from its floorplan or its tree stage.
* The top's hand-off views and pin map.
