..
   ===========================================================================
   own_checks.rst - run record, flat timing and layout checks before routing
   ===========================================================================

########################################################
Run record: flat timing and layout checks before routing
########################################################

1. Inputs
=========

No level has been routed, so no whole sign-off run exists to give the final
netlists and extracted SPEF that flat timing reads. Run F1 timed stand-ins
written by ``make flat-placed-views`` from the placed databases in build/ at
02:42. Each level's netlist is written by OpenROAD from its 3_place database
and its SPEF is the placement estimate of ``estimate_parasitics``, which is
the same at both corners because the kit has one RC set. The partitions of
those databases predate ``28b5123`` (their slices still take
``bcast_offset``) and the top is the later run after ``2b61fb0``
(runs/top.rst). No level has a clock tree, so every session ran with ideal
clocks (``FLAT_VIEWS=placed``). Every figure of F1 is therefore an estimate
from placement without parasitics from extraction.

Run F2 timed the same kind of stand-ins written at 05:14 and 05:32 from the
databases after the clock tree (``VIEW_SOURCE=4_cts``), with clocks
propagated. They come from the slice's clock tree run at 05:13, the ingest's
at 04:07 and the top's at 05:31, each from a working tree, and their
parasitics are placement estimates.

Run L1 measured the placed databases in build/ at about 04:00, which the
flow had written from working trees between 03:36 and 03:56. Their 3_place databases
stand in for the final ones (``LAYOUT_SOURCE=3_place``).

The scripts were those of ``bc1db52`` for F1 and the flat selftests, those
of ``926b5e7`` for L1 and the layout selftests, and those of ``7585f16`` for
F2, L2 and the skew selftest.

2. Flat timing (F1)
===================

The four sessions took 4 minutes 18 seconds, two at a time, each about 2
minutes for 188,223 leaf cells. Their figures are listed below.

==========  =================  ===============  =====================
Session     Setup WNS / TNS    Hold WNS / TNS   Worst boundary slack
==========  =================  ===============  =====================
func, SS    -6.8 / -12.6 ps    +25.4 / 0 ps     +6.8 ps (setup)
func, FF    +59.9 / 0 ps       -12.9 / -8,841   +9.1 ps (hold)
shift, SS   +701.4 / 0 ps      +25.4 / 0 ps     +4,537.5 ps (setup)
shift, FF   +796.3 / 0 ps      -12.9 / -532.8   +9.4 ps (hold)
==========  =================  ===============  =====================

The worst setup path is the top's own, the write data of the outer store,
at the same -6.8 ps as the top's placement run. The worst hold path lies
inside every slice, from a bank's address register into its SRAM, at the
same -12.9 ps as the slice's placement run with ideal clocks::

    Startpoint: u_slice0/g_lane[0].u_lane.sram_address[0]$_DFF_P_
    Endpoint: u_slice0/g_lane[0].u_lane.u_bank.u_macro
                             -12.9   slack (VIOLATED)

Every driver was annotated, every cell linked, and every crossing of a
boundary path mapped to a partition port. The top's constraints name only
the top's own handshake crossings, so the first trial of the session timed
the ring handshakes inside the ingest as synchronous paths between ``clk``
and ``ring_clk`` and failed at -211.6 ps::

    Startpoint: u_ingest/u_ring.u_config_xfer.held_data[115]$_DFFE_PP_
    Endpoint: u_ingest/u_ring.u_config_xfer.destination_value[115]$_SDFFE_PN1P_
                            -211.6   slack (VIOLATED)

The script now applies each partition's own exceptions, case analysis and
macro derates under every instance path (38 exceptions in func, 28 in
shift, and the 10% derates of both macros), and the path is bounded as in
the partition's own run.

3. Budget table (F1)
====================

The budget table passed on every port group of the steps, insertions,
returns, match words, outer records, retirements, resets and ring hops. The
tightest are the ingest's west stream ports, whose flat figure includes the
top's 355 ps input delay.

==========  ==============  ===  ======  ======  ======
Instance    Ports           Dir  Budget  Flat    Margin
==========  ==============  ===  ======  ======  ======
u_ingest    outer_ready     out  400.0   392.3   7.7
u_ingest    outer_last      in   400.0   391.3   8.7
u_ingest    outer_valid     in   400.0   389.0   11.0
u_ingest    inner_ready     out  400.0   388.5   11.5
==========  ==============  ===  ======  ======  ======

Three groups missed, listed below.

- ``scan_out[3]`` of every partition carries the ring-domain tail of chain 3.
  The partition budgets it at 445 ps on ``ring_clk``, but the top's SDC gives
  the tester half the ring period at the top port, so the flat figure is
  2,174.6 to 2,202.4 ps.
- ``scan_in`` and ``scan_out[0:2]`` of every partition have 445 ps since
  ``e99f70f``, but the top gives the tester 444.5 ps at the top port and its
  wire to the partition pin comes on top, so the flat figures are 560.5 to
  653.3 ps.
- The hold figure of the east slices' ``match_key``, ``match_payload``,
  ``match_last`` and ``match_offset`` is -0.3 to -0.9 ps against 0 ps. The
  match pins of ``u_slice1`` and ``u_slice3`` face the east column, and the
  top's merge FIFO flops stand close enough that the wire does not cover
  their hold time. The boundary paths themselves meet hold by 9.1 ps or more.

The 107 ports that have a budget but no flat path are ``match_seq`` of every
slice and ``orec_seq`` of the ingest (unloaded at the top), ``dead_valid``
of slices 1 to 3 (unloaded at the top), ``bcast_offset[3:0]`` and
``slice_id`` (tied off at the top), and ``dead1_valid`` to ``dead3_valid``
of the ingest (constant).

4. Clock tree stage (F2)
========================

The four sessions took 15 minutes 17 seconds, two at a time, for 215,364
leaf cells. A func session took about 10 minutes, most of it in the clock
arrival search over about 60,000 registers, which the top's SDC runs once
for each clock and the script once more. Every loaded driver was annotated.
The 4,510 drivers without a load are the tree builder's dummy loads, which
the first version of the check counted as unannotated.

==========  =================  ==================  =====================
Session     Setup WNS / TNS    Hold WNS / TNS      Worst boundary slack
==========  =================  ==================  =====================
func, SS    -84.4 / -5,531.5   -12.3 / -83.8       -84.4 ps (setup)
func, FF    +50.5 / 0 ps       -80.4 / -31,160.2   -78.8 ps (hold)
shift, SS   +698.3 / 0 ps      -12.3 / -86.7       +4,245.1 ps (setup)
shift, FF   +794.6 / 0 ps      -101.1 / -8,534.3   -78.8 ps (hold)
==========  =================  ==================  =====================

The worst setup path enters the ingest from a top input port. The top's own
hold repair has put a chain of ten BUFx2 cells (about 300 ps) between the
west ports and the ingest pins, so every west stream input of the ingest
misses its 400 ps budget at 663.0 to 708.6 ps::

    Startpoint: inner_key[13] (input port clocked by clk)
    Endpoint: u_ingest/u_inner.in_key[13]$_DFF_P_
                             -36.8   slack (VIOLATED)

The worst hold path at FF is the top's own count handshake synchronizer
(-80.4 ps), and the worst boundary hold path runs from the top's merge FIFO
into ``u_slice1`` (-78.8 ps). The budget table gave 44 misses, 20 of them
in hold. The worst hold misses against 0 ps are ``ring_out_data`` of
``u_slice3`` (-56.1 ps) and the ingest's credit and dead-count inputs (-40.3
to -54.1 ps).

The port registers and their clock arrivals in the func session at SS are
listed below, against the unit's mean arrival.

==========  ========  =========  ==========  =========  ===========
Instance    Clock     Registers  Mean (ps)   To unit    Worst (ps)
==========  ========  =========  ==========  =========  ===========
u_ingest    clk       817        1,142.3     +48.9      +76.1
u_ingest    ring_clk  18         909.4       +188.4     +230.9
u_slice0    clk       492        1,068.2     -25.2      -38.9
u_slice0    ring_clk  114        712.8       -8.3       -13.9
u_slice1    clk       492        1,112.9     +19.5      +74.1
u_slice1    ring_clk  114        591.2       -129.8     -135.6
u_slice2    clk       492        1,066.7     -26.7      -40.4
u_slice2    ring_clk  114        708.7       -12.3      -18.0
u_slice3    clk       492        1,110.5     +17.1      +71.7
u_slice3    ring_clk  114        588.5       -132.5     -138.3
==========  ========  =========  ==========  =========  ===========

Every partition misses the 30 ps limit on ``clk``, and the ingest and the
east slices miss it on ``ring_clk`` by more than 100 ps. The skew selftest
(the register behind ``bcast_valid`` clocked through six buffers) failed
the check on that register in all four slices, at 130.1 to 177.3 ps.

A first probe with clocks propagated, on the placed stand-ins of F1,
crashed (exit 139) after the boundary paths were found. The helper that
measures the clock arrival frees the path objects that ``find_timing_paths``
returned, so the port figures read freed memory. The arrivals are now taken
first.

5. Layout checks (L1, L2)
=========================

The layout checks took 45 seconds for the three levels. Their figures are
listed below.

==========  =================  =================  ===========  ===========================
Level       Start (gpl)        Placed             SLVT share   Plain channels
==========  =================  =================  ===========  ===========================
mju_slice   55.6%              55.8%              7.9%         none
mju_ingest  55.3%              55.3%              12.8%        none
mju         53.8%              53.8%              6.3%         1.20 to 12.01 um, 2 over
==========  =================  =================  ===========  ===========================

Run L2 measured the databases after the clock tree at about 06:00, at
``7585f16``, which the flow had written at 05:13 (slice), 05:51 (ingest)
and 05:31 (top). The slice is at 61.7%, the ingest at 55.5% of its new outline
and the top's column at 53.8%. The SLVT share is 7.9%, 12.3% and 5.3%, and
every plain channel of the top's new floorplan is at most 12 um.

The channel between the slice columns measures 12.01 um in both rows of L1,
because the placement grid rounds the 12 um of the floorplan up. The first
version of the check took a gap that held a register file for the east
column. The top's later placement keeps both register files beside
``u_slice1``, so the gap east of ``u_slice3`` was judged as a 30.61 um
channel. The east column is now the region east of the easternmost
partitions, as in the utilization.

6. Selftests
============

Every selftest failed its check on the bad input with the expected line,
as listed below. The four flat selftests took 7 minutes, the three layout
selftests about one minute, and the skew selftest, on the stand-ins of F2,
8 minutes 40 seconds.

=====================  ===========================================  ==================================================
Selftest               Bad input                                    Line
=====================  ===========================================  ==================================================
flat inputs            ingest folder missing                        ``FAIL inputs: missing ...``
flat period            clock period 300 ps                          ``FAIL setup: WNS -595.8 ps``
flat parasitics        top SPEF without 200 nets                    ``FAIL parasitics: 200 unannotated``
flat budget            slice step input budget 0 ps                 ``FAIL budget: u_slice0 bcast_count ... 285.3 ps``
layout slvt            every slice cell swapped to SLVT             ``FAIL slvt: 100.0% of 28036 cells``
layout channel         ``u_slice0`` moved 6 um north                ``FAIL channel u_slice0 south to u_slice2 17.98 um``
layout utilization     every fourth slice cell removed              ``FAIL utilization: 41.7%``
flat skew              port register clocked through six buffers    ``FAIL port_skew: u_slice0 clk register ...``
=====================  ===========================================  ==================================================

The channel selftest first moved ``u_slice1`` east, which passed only
because the same channel already fails at 12.01 um. It now widens the
spine, which passes at 11.98 um.

7. Not checked
==============

Nothing here has run on a routed level or on extracted parasitics, so flat
timing, the budget table and the port skew remain open until the whole
sign-off runs exist. The hold figures at the ports are optimistic by the
wire between each port and its buffer inside the partition
(Flegetonte-MJU Integration Notes, section 9.2). The shift-mode budgets are
not compared. Flat timing reads the partition constraints from their SDC,
so an exception that the SDC writes in a form the script does not read
stops the session instead of being left out.
