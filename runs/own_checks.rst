..
   ===========================================================================
   own_checks.rst - run record, flat timing and layout checks before routing
   ===========================================================================

#############################################################
Run record: flat timing and layout checks on the placed levels
#############################################################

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

Run L1 measured the placed databases in build/ at about 04:00, which the
flow had written from working trees between 03:36 and 03:56. Their 3_place databases
stand in for the final ones (``LAYOUT_SOURCE=3_place``).

The scripts were those of ``bc1db52`` for F1 and the flat selftests, and
those of ``926b5e7`` for L1 and the layout selftests.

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

4. Port skew
============

Port skew was not measured, because no level has a clock tree, and its
selftest was not run for the same reason. A probe of the func session at SS
with clocks propagated over the untreed clock nets crashed (exit 139) after
the boundary paths were found. The helper that measures the clock arrival
frees the path objects that ``find_timing_paths`` returned, so the port
figures read freed memory. The arrivals are now taken first, and the probe
then reached its verdict. Its figures (up to 37 ns from the mean) only show
the untreed clock nets.

5. Layout checks (L1)
=====================

The layout checks took 45 seconds for the three levels. Their figures are
listed below.

==========  =================  =================  ===========  ===========================
Level       Start (gpl)        Placed             SLVT share   Plain channels
==========  =================  =================  ===========  ===========================
mju_slice   55.6%              55.8%              7.9%         none
mju_ingest  55.3%              55.3%              12.8%        none
mju         53.8%              53.8%              6.3%         1.20 to 12.01 um, 2 over
==========  =================  =================  ===========  ===========================

The channel between the slice columns measures 12.01 um in both rows,
because the placement grid rounds the 12 um of the floorplan up. The first
version of the check took a gap that held a register file for the east
column. The top's later placement keeps both register files beside
``u_slice1``, so the gap east of ``u_slice3`` was judged as a 30.61 um
channel. The east column is now the region east of the easternmost
partitions, as in the utilization.

6. Selftests
============

Every selftest that can run before routing failed its check on the bad
input with the expected line, as listed below. The four flat selftests took
7 minutes and the three layout selftests about one minute.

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
flat skew              port register clocked through six buffers    not run, no clock tree
=====================  ===========================================  ==================================================

The channel selftest first moved ``u_slice1`` east, which passed only
because the same channel already fails at 12.01 um. It now widens the
spine, which passes at 11.98 um.

7. Not checked
==============

Nothing here has run on a routed level, on extracted parasitics or with a
clock tree, so flat timing, the budget table and the port skew remain open.
The hold figures at the ports are optimistic by the wire between each port
and its buffer inside the partition (Flegetonte-MJU Integration Notes,
section 9.2). The shift-mode budgets are not compared. Flat timing counts
the partition constraints from their SDC, so an exception that the SDC
writes in a form the script does not read stops the session instead of
being left out.
