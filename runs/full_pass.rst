..
   ===========================================================================
   full_pass.rst - run record, every level from synthesis to GDS
   ===========================================================================

###########################################################
Run record: first full pass of every level to GDS
###########################################################

The first full pass rebuilt every level from synthesis in an empty build
folder, on 15 cores, starting at ``efee224``. Stages ran with four threads
and detailed routing with eight. The top was built over the partitions'
views from their clock tree stage, because those were ready an hour before
the partitions were routed, and it was judged over the views of the routed
partitions. Every figure here comes from the flow's own reports or from the
whole sign-off runs named in section 6.

1. Stage times
==============

The table lists each level's stage times as stage.sh reported them.

==========  =======  =========  ======  ======  =======  =======  ========  =====  ======
Level       Synth    Floorplan  GPL     Place   Tree     GRT      Route     ECO    Final
==========  =======  =========  ======  ======  =======  =======  ========  =====  ======
mju_slice   55 s     95 s       209 s   217 s   247 s    1,062 s  1,349 s   83 s   227 s
mju_ingest  90 s     98 s       231 s   196 s   368 s    433 s    4,452 s   81 s   138 s
mju         35 s     58 s       95 s    49 s    124 s    410 s    2,374 s   none   150 s
==========  =======  =========  ======  ======  =======  =======  ========  =====  ======

The slice's global route is the time of its last, successful attempt
(section 2). The ingest's detailed route took 1 h 10 min on 8 threads and
ended with no violation, the slice's 18 min and the top's 36 min on 4
threads, also with none.

2. Slice global route
=====================

The slice's global route kept 422 units of overflow after its 30 rounds
(M2 55, M3 10, M4 73, M5 197, M6 87, at most 7 a grid cell), as in the
previous session, and went on with ``-allow_congestion``. Three later steps
of the stage then failed in turn:

===========================================  ==================================  =====================================
Step                                         Failure                             Change
===========================================  ==================================  =====================================
Incremental route after the repair           ran for over 30 min on one thread   ``SKIP_INCREMENTAL_REPAIR=1``
Incremental pair around the power recovery   ``[ERROR GRT-0116]`` with nothing   the empty pair is skipped
                                             changed                             (``GRT_KEEP_CONGESTED_ROUTE``)
Antenna repair                               cleared the route, then             ``SKIP_ANTENNA_REPAIR=1``, the kit
                                             ``[ERROR EST-0005]``                has no antenna rule or diode
===========================================  ==================================  =====================================

Detailed routing then resolved the overflow on real tracks with no
violation. The extracted setup of that routed slice was -559.8 ps at SS,
on nets that no repair had seen after the tree:

::

     5   28.9  127.4   60.2  994.8 v _32233_/Y (OR2x2_ASAP7_75t_SL)
    38   36.3   82.9  115.2 1110.0 v place4410/Y (BUFx5_ASAP7_75t_L)
     1   49.7  307.1  151.2 1261.2 v _33947_/Y (OA22x2_ASAP7_75t_R)
     1   14.1  319.8  434.1 1695.2 ^ _33961_/Y (NAND2x1_ASAP7_75t_SL)

Its whole sign-off run also failed equivalence on the four bank clocks.
The tree stage's hook had hung each SRAM clock pin two buffers above the
leaf of the register behind its write data, and in the slice that register
sits behind a clock gate, so the banks took the gated clock. The hook now
climbs through a clock gate to its free clock (``89e7444``), and the slice
repairs slew and capacitance on the placement estimate before its global
route (``8a807ce``). The ingest's register files passed equivalence, so no
gate lies behind them and the hook gives the ingest the same tree.

3. Ingest
=========

The ingest met its route with no violation. The ECO stage's extraction gave
-9.7 ps setup at SS and +6.9 ps hold at FF, and the whole sign-off run failed
only on setup, by 9.7 ps on 24 endpoints (80.1 ps in all), worst from
``u_window.outer_done`` to ``u_inner_queue.entry[0][62]``.

4. Top
======

The top's clock tree stage (run K12) met -8.5 ps setup and +4.9 ps hold with
1,100 hold buffers, on placement parasitics. Its global route converged with
no overflow and used the channels as listed below.

=====================  ======  =======  =======
Channel                Nets    Tracks   Usage
=====================  ======  =======  =======
Spine, west half       362     746      49%
Spine, east half       330     746      44%
North channel          157     448      35%
Ingest channel         450     772      58%
Column channel         494     768      64%
=====================  ======  =======  =======

The final report's extraction gave -275.9 ps setup at SS, on the partitions'
scan inputs (``scan_budget_sum`` in signoff/pending), and -150.0 ps hold at
FF in ``ring_clk``. The ``ring_clk`` tree clocks the top's ring registers
between 306 ps and 574 ps at FF. Two buffers that the tree builder's
``-repair_clock_nets`` put on a long leaf wire add 226 ps to one branch:

::

     2   22.6   19.1   32.7  318.0 ^ clkbuf_4_12_0_ring_clk/Y (BUFx8_ASAP7_75t_L)
     1   60.4   12.7   37.6  355.5 ^ wire9675/Y (BUFx12f_ASAP7_75t_SL)
     8   23.5   34.6  188.0  543.5 ^ wire9674/Y (BUFx16f_ASAP7_75t_SL)
                97.4   30.6  574.2 ^ u_count_xfer.destination_data[75]$_SDFFE_PN0P_/CLK

In ``clk`` the worst hold is -48.2 ps at FF, from the ingest into
``u_slice2``. The partitions' register means against the top's at the final
report were as follows.

==========  ============  ============
Partition   Offset SS     Offset FF
==========  ============  ============
u_ingest    -45.1 ps      -35.0 ps
u_slice0    -9.4 ps       +18.8 ps
u_slice1    -21.2 ps      +9.0 ps
u_slice2    -9.7 ps       +18.4 ps
u_slice3    -21.2 ps      +9.1 ps
==========  ============  ============

The ingest leads the slices by 44 to 54 ps at FF, so its broadcast misses
hold at the slices' inputs. The slice pairs differ by 12 ps at SS.

5. ECO stage
============

The ECO stage now measures the router's database in one session and, where
a level asks for a repair, repairs it in a second session on that database
and its parasitics, so that the repair no longer starts from a database that
extraction has stripped of the router's patches (E2). Both repairs of this
pass stopped in their detailed route:

===========  ======================  =====================================================
Level        Repair                  Detailed route
===========  ======================  =====================================================
mju_ingest   6 cells resized,        ``[ERROR DRT-1231]`` at ``u_keys.g_entry[13].entry[37]``
             setup +0.35 ps est.     and ``u_window.bcast_lower[19]``, untouched; a second
                                     route in the session stood at 417 violations (M1 and M2
                                     spacing) after three rounds
mju          hold -150.0 to -82.9    ``[ERROR DRT-1231]`` at ``g_fifo[1].u_fifo.g_entry[2]``,
             ps, 59 buffers          untouched; a second route stood at 41,923 violations at
                                     90% of its first round
===========  ======================  =====================================================

Both were stopped, and the repair is off at every level again. The routed
databases of this pass are the router's own.

6. Sign-off
===========

The whole runs of ``signoff run --record`` gave these verdicts.

===========  ===================================  =========================================
Level        Verdict                              Failed checks
===========  ===================================  =========================================
mju_ingest   SIGNOFF FAIL, 26 passed              slack (-9.7 ps setup at SS)
mju_slice    SIGNOFF FAIL, 19 passed (D6)         gatesim, equiv, rtl, power, ir (bank clocks
                                                  gated), slack, clocks, electrical
===========  ===================================  =========================================

A run of the top over its first build (K12, not recorded) failed slack,
electrical, clocks, macros (its slice LEF from the tree stage), ir (12.4% on
VDD at the register files in the east column) and lvs (4 shorts, one into
``u_slice2``, from routing over the tree-stage LEF). The slice after its
clock fix (D7) routed with no violation at -559.7 ps setup and -78.3 ps hold,
and its whole run has not been made.

7. Not done
===========

No level met timing, so no level is signed off. The top's rebuild over the
views of the routed partitions (K14, clock tree stage at +0.2 ps setup and
+5.0 ps hold after the slice branches took delay stages) was in detailed
routing when this record was written, so the top has no final sign-off run,
and flat timing and the budget table have not run on routed levels.

K14 was not finished: the build folder was empty at the start of the next
pass, which rebuilt every level and is recorded in runs/second_pass.rst.
