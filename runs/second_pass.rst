..
   ===========================================================================
   second_pass.rst - run record, every level rebuilt in an empty build folder
   ===========================================================================

###########################################################
Run record: second full pass, ECO repair and sign-off
###########################################################

The build folder was empty at the start of this pass, so every level was
rebuilt from committed files on 15 cores: synthesis to detailed routing from
``8a11627``, the ECO and final stages of the partitions with the ECO stage of
``8911cd0``, and the top from ``8911cd0`` over the views of those partitions.
Stages ran on four threads, detailed routing and the ECO stage on eight. The
runs are D8 (slice), D9 (ingest) and K15 (top), and the whole sign-off runs
S3 (slice), S4 (ingest) and S5 (top). Every figure here comes from the flow's
logs, the whole sign-off runs' reports or the own checks named in each
section.

1. Stage times
==============

==========  =======  =========  ======  ======  =======  =======  ========  ========  ======
Level       Synth    Floorplan  GPL     Place   Tree     GRT      Route     ECO       Final
==========  =======  =========  ======  ======  =======  =======  ========  ========  ======
mju_slice   39 s     76 s       192 s   186 s   190 s    890 s    1,124 s   79 s      149 s
mju_ingest  66 s     86 s       220 s   161 s   291 s    376 s    4,138 s   3,516 s   130 s
mju         38 s     60 s       104 s   64 s    166 s    477 s    1,378 s   44 s      147 s  
==========  =======  =========  ======  ======  =======  =======  ========  ========  ======

Each detailed route ended with no violation. The slice's ECO time is its
measuring session alone (its repair is off, section 2); the ingest's is the
measuring session and two repair sessions (section 2). The slice routed to
the same figures as D7 of the first pass (runs/full_pass.rst): setup
-559.7 ps at SS and hold -78.3 ps at FF from the ECO stage's extraction.

2. ECO repair
=============

The ECO stage of ``8911cd0`` repairs slew and capacitance (repair_design)
ahead of setup and hold (repair_timing), legalizes the new cells with the
others locked, then without padding and last with every cell free, and
reroutes the nets of every new, resized or moved cell. Its incremental
global route takes ``-allow_congestion -congestion_iterations 5``: without
them the slice's ran for over 20 minutes on one thread, and the ingest's
stopped with GRT-0116. When the detailed route stops with DRT-1231 (a pin
without access point), flow/scripts/eco_pins.sh takes the pins from the log
and the stage runs again with those pins' nets unrouted as well, up to four
attempts.

===========  =====================================  ================================================
Level        Repair                                 Detailed route
===========  =====================================  ================================================
mju_ingest   6 cells resized, 29 hold buffers,      attempt 1: DRT-1231 at
             292 nets rerouted                      ``u_keys.g_entry[13].entry[37]/D`` and
                                                    ``u_window.bcast_lower[19]/SE``; attempt 2 with
                                                    their two nets unrouted: 975 violations after
                                                    the first round, 0 at the end; setup -9.7 to
                                                    -4.0 ps, hold +6.8 ps
mju_slice    96 buffers for slew, 1,380 hold        attempt 1: DRT-1231 at
             buffers (775 endpoints, hold not all   ``u_match.g_lane[1].u_words.g_entry[0].data[30]/D``;
             met), 3,987 nets rerouted; 61 padded   attempt 2: 36,774 violations after the first
             cells found no room                    round, then DRT-1231 at ``read_bounds[17]/SI``;
                                                    stopped in attempt 3
===========  =====================================  ================================================

The repair is on for the ingest and off for the slice and the top
(flow/eco.mk). The slice's hold misses come from its clock tree: the
registers at its west ports are clocked 128 ps after the mean at FF through
a 140 um branch (``clknet_3_0_0_clk_regs``) whose far leaf sees 212 ps of
slew, so hold repair there adds a buffer chain to each port register.

3. Sign-off of the partitions
=============================

``signoff run --record -j 4`` on each partition's final build:

===========  ====  ================================  ================================================
Level        Run   Verdict                           Failed checks, worst figures
===========  ====  ================================  ================================================
mju_ingest   S4    SIGNOFF FAIL, 26 passed           slack: setup -6.7 ps at SS (func), ``rst_n`` to
                                                     ``u_outer.port_ready``, 14 endpoints, -37.7 ps
                                                     in all; hold +9.8 ps
mju_slice    S3    SIGNOFF FAIL, 24 passed           slack: setup -559.7 ps at SS (func, 543
                                                     endpoints), hold -62.4 ps at FF (func, 478
                                                     endpoints), shift setup -1,464.2 ps on the
                                                     ``slice_id`` strap; clocks: port skew 75.8 ps
                                                     against 44.45 ps (328 of 509 port registers),
                                                     clock slew 112.4 ps at TT (138 pins);
                                                     electrical: 875 pins over the slew limit at SS
                                                     (worst ``order_seq[14]/D``, 1.072 ns), 8 over
                                                     the capacitance limit
===========  ====  ================================  ================================================

The shift-mode bound of the ``slice_id`` strap was the functional 4,000 ps,
under the shift input budget of 5,000 ps; ``d6e200e`` bounds it by the shift
ring period, after S3. The slice passes gatesim, equiv, rtl, power, ir, drc
and routing now that its banks hang on the free register tree.

4. Top over the routed partitions (K15)
======================================

The top was rebuilt over the final views of D8 and D9, each corner's view
written in an OpenROAD session of its own from a database extracted with
the kit's rules. Its clock tree stage balanced the partitions' register
means against the top's within these offsets, after the delay lines took
their stages (flow/mju/cts_post.tcl):

==========  ==========  ==========
Partition   Offset SS   Offset FF
==========  ==========  ==========
u_ingest    +13.1 ps    -12.5 ps
u_slice0    +1.0 ps     -7.7 ps
u_slice1    +2.2 ps     -6.3 ps
u_slice2    +1.1 ps     -7.7 ps
u_slice3    +2.2 ps     -6.2 ps
==========  ==========  ==========

The tree stage ended at +0.8 ps setup and -82.1 ps hold by the flow's
estimate. Global routing ended with no overflow, and the channels' usage
(DR-6) was as follows:

==================  ====  ======  =====
Channel             Nets  Tracks  Usage
==================  ====  ======  =====
spine, west half    335   746     45%
spine, east half    331   746     44%
north channel       192   448     43%
ingest channel      445   772     58%
column channel      492   768     64%
==================  ====  ======  =====

At global route the estimate read -181.9 ps setup and -283.2 ps hold. The
detailed route ended with no violation in 23 min on 8 threads, and the ECO
stage's extraction read -208.1 ps setup at SS and -194.6 ps hold at FF; the
top's repair is off (section 2). The worst hold is in ``ring_clk``:

::

     26.7  275.5 ^ wire9597/Y (BUFx12f_ASAP7_75t_SL)             launch
     ...
     29.6  321.6 ^ wire9582/Y (BUFx12f_ASAP7_75t_SL)             capture
    285.8  607.4 ^ wire9581/Y (BUFx16f_ASAP7_75t_SL)
     51.9  659.3 ^ u_node.reg_write_data[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                -283.2   slack (VIOLATED)   (global route estimate, FF)

The ``ring_clk`` port stands at the south edge (x = 429 um), the tree's
root at the die's centre (358, 98), and the leaf that feeds ``u_node``'s
registers at the south edge (x 421 to 524 um, y 3.5 to 12 um) comes back
down through the tree builder's long-wire buffers ``wire9582`` and
``wire9581``. The registers of ``u_node`` want a tree rooted near the port,
or a leaf of their own.

5. Sign-off of the top
======================

``signoff run signoff/mju.toml --record -j 4`` on K15 (S5):

===========  ===============================================================================
Check        Result
===========  ===============================================================================
slack        FAIL: setup -157.4 ps at SS (func) from ``scan_in[13]`` to ``u_slice1/scan_in[1]``,
             30 endpoints; output setup -208.0 ps from ``u_slice3/scan_out[0]`` to
             ``scan_out[20]``; hold -194.6 ps at FF from ``u_count_xfer.destination_data[78]``
             to ``u_node.reg_write_data[23]`` (``ring_clk``), 159 endpoints
electrical   FAIL: 93 pins over the 0.32 ns slew limit at SS (worst ``place7788/A``, 1.144 ns),
             1 or 2 over the capacitance limit
clocks       FAIL: port skew 108.7 ps at SS against 44.45 ps (``u_output.pair_valid``, 33 of
             269 port registers), clock slew 176.7 ps at TT (197 of 5,356 pins)
ir           FAIL: 12.6% on VDD and 6.7% on VSS at ``u_store.u_key_store.u_macro``
lvs, macros  PASS (the 4 shorts and the LEF mismatch of the first pass are gone)
levels       FAIL: the partitions' own runs S3 and S4 say FAIL
drc          PASS, on 227 of the die's 1,134 windows, in 68 min
others       PASS: the other checks that apply (24 passed in all)
===========  ===============================================================================

The verdict is SIGNOFF FAIL, 24 checks passed; ir, slack, clocks,
electrical and levels failed. The run took about 75 minutes on 4 jobs.
From S5 on, the failing checks of each level stand in signoff/pending as
rows keyed by level and check.

The ``ir`` check reads the drop at the two register files of the east
column: each draws 6.2 mW (``power`` check, instances.tsv) through M4 supply
pins that only one or two 0.12 um M5 straps of the 5.4 um top grid cross,
and the cells of the east column around them read 9.5%. A dense M5 strap
set over the files in their macro grid is the fix in view.

6. Own checks
=============

Each ran on the final databases of D8, D9 and K15, or on the whole sign-off
folders S3, S4 and S5.

======================  ===================================================================
Check                   Result
======================  ===================================================================
Utilization, start      slice 55.2%, ingest 52.0%, top east column 54.6%: PASS (54% within
                        2 points)
Utilization, final      slice 60.9%, ingest 60.2%, top east column 60.0% (noted)
SLVT share              slice 7.7%, ingest 10.4%, top 5.9%: PASS (at most 35%)
Channels                FAIL: the ingest channel is 12.04 um on both sides (limit 12 um);
                        the other 11 plain channels 6.00 to 11.98 um
Scan shift, slice       PASS: 11,511 flops on four chains (2,878, 2,878, 2,878, 2,877)
Scan shift, ingest      PASS: 7,803 flops (1,951, 1,951, 1,951, 1,950)
Scan shift, top         PASS: 5,355 flops (1,339, 1,339, 1,339, 1,338), lockup latch on
                        chain 3
Four-state reset check  PASS
Flat timing (F3)        FAIL: func setup -559.7 ps at SS (slice), -155.0 ps at FF; hold
                        -159.1 ps at SS, -194.6 ps at FF; shift setup +699.7 ps (SS) and
                        +791.2 ps (FF), hold as in func
Budget table (F3)       FAIL: of 291 port rows, 42 exceed their setup budget (worst
                        ``u_ingest bcast_upper`` out, 918.1 ps against 664 ps) and 34 their
                        hold budget (worst ``u_slice1 match_ready`` in, -97.0 ps against
                        30 ps); port skew up to 101.3 ps in the slices
======================  ===================================================================

Flat timing read the top's and partitions' sign-off extractions (SS.spef and
FF.spef) after scripts/flat_timing was changed to those names; its
selftests ran again after the change, and each failed as it must on its
bad input (inputs, period, parasitics and budget).

7. Not done
===========

No level meets timing. The slice's repair after routing does not route,
the top has no repair after global route, and the top's ``ring_clk`` tree
and the register files' grid need the changes named above. The floorplan
fix for the ingest channel (``510d362``) was run through the floorplan
stage only. The next pass starts from these items in signoff/pending.
