..
   ===========================================================================
   top_outline.rst - run record, the top over the new partitions
   ===========================================================================

#################################################
Run record: the top over the new partitions
#################################################

1. Scope
========

Runs K17 to K21 took the top (456.40 x 241.11 um) to its tree stage and its
global route over the views of the routed partitions D10 and D11, whose
outlines and pins are those of the fourth pass. No run reached detailed
routing, so the top has no routed database, sign-off run or flat timing at
the new outlines. Figures are the stages' own estimates, setup at SS and
hold at FF, from a worktree of ``5eee5d2`` with the changes below.

2. Runs
=======

The table gives each run's change and its figures. Clock pins are the
register clock pins over 60 ps at SS.

=====  ==========================  ===============  =========================  ===================  ======================
Run    Change                      Place (ps)       Tree setup, TNS, hold      ring_clk / clk pins  Global route overflow
=====  ==========================  ===============  =========================  ===================  ======================
K17    main line                   -5.8, -19.4      -24.3, -477.9, +5.0        180 / 29             not run
K18    ring tree from its port,    -4.8, -16.3      -12.0, -228.8, +2.2        0 / 78               36,797 at round 10,
       own delay lines, M7 closed                                                                    stopped
       over the partitions
K19    K18 without the M7          +0.7, 0.0        -2.5, -6.9, +4.7           0 / 119              3,593 after 30 rounds
       closure, east column                                                                          (GRT-0116)
       spread in height
K20    K19, M6 not derated,        as K19           as K19                     0 / 119              3,353, then the repair
       route goes on with its                                                                        (838 buffers) and an
       overflow                                                                                      incremental route
                                                                                                     stopped after 23 min
K21    K20, east column 10.16 um   -5.8             -13.8, -41.7, +3.1         0 / 10               3,776, then GRT-0232 in
       wider, clock leaf repair                                                                      the incremental route
=====  ==========================  ===============  =========================  ===================  ======================

The column spread in flow/mju/global_place.tcl moves each east column cell
toward an even share of the column's height. Before it, the band from
y = 60 to 140 um stood at 69 to 86% cell density against 48% for the
column. K21's wider column did not lower the overflow and was taken back;
the die stays at 456.40 x 241.11 um.

3. Overflow
===========

The overflow that remains lies in the spine, where it meets the channel
between the slice columns (x = 240 to 300 um, y = 110 to 126 um), and M6 is
full there. Nets across cuts of the spine, counted on global routes of K19's
tree stage:

===========  ======  ======  ======  ======
Cut          M2      M4      M6      Total
===========  ======  ======  ======  ======
x = 200 um   76      181     149     406
x = 270 um   195     175     160     530
===========  ======  ======  ======  ======

The derated tracks are about 200 on M2, 225 on M4 and 164 on M6. The match
buses of ``u_slice0`` and ``u_slice2`` do not follow the spine to the east
column as doc/spec.rst section 5.3 counts them: their repeaters stand in the
spine at x = 291 to 304 um, and the wires leave over ``u_slice1`` and
``u_slice3`` on M7 to pass FIFO registers spread over the column's height.
The ingest's ``rst_n`` driver stands in the spine at x = 180 um while its
pin is on the ingest's west edge, and its net crosses the ingest with about
100 units. The top's flow/mju/fastroute.tcl had not been applied before
these runs, because ORFS reads FASTROUTE_TCL only in its floorplan stage;
flow/mju/global_route_pre.tcl now sources it. Global routes of K19's tree
stage gave 4,007 units with M2 derated by 25% and 1,826 with 50%. The 50%
setting is committed from that trial alone, and no stage has run with it.

4. Not run
==========

* A global route of the committed settings (K19's placement and tree with
  the clock leaf repair and M2 at 50%).
* The repair after global route to its end: its incremental route does not
  take ``-allow_congestion`` and stops with GRT-0232 while overflow
  remains.
* Detailed routing, the top's sign-off, its IR check over the new
  register-file grid (M5 every 0.96 um, M7 every 2.4 um), flat timing and
  the budget table.
