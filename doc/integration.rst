..
   ===========================================================================
   integration.rst - hand-off and chip integration of the merge join unit
   ===========================================================================

#####################################
Flegetonte-MJU Integration Notes
#####################################

1. Design
=========

The merge join unit is delivered as the hardened top ``mju``, assembled
over the partitions ``u_ingest`` and ``u_slice0`` to ``u_slice3``. The
accelerator places eight units in its dataflow row. Each unit takes its
streams on the west edge, sends its joined pairs from the east edge, has its
control ring enter and leave on the south edge and its scan ports on the
north edge. The die is 456.40 x 241.11 um (Flegetonte-MJU Specification,
section 5.2). The signal pins are on M4 on the west and east edges and on
M5 on the south and north edges. M8 and M9 carry only the unit's power
mesh, so no accelerator signal may be routed over the unit.

2. Hand-off views
=================

``make handoff`` writes the views of the unit into build/handoff. They are
the GDS of each partition and of the assembled top, the LEF and the slow,
fast and typical Liberty views of each partition, the netlist and the SS and
FF extraction of every level, and the func and shift constraints of every
level. The slice views serve all four slice instances, and the partitions'
port budgets stand in their constraints (section 5.1). The top has no LEF
or Liberty view of its own. How each view is made, and which of its figures
rest on the abstract SRAM models and are therefore estimates, is given in
the Flegetonte-MJU Hand-off Views.

3. Assembly
===========

The top instantiates the partitions as hard macros from their LEF and
Liberty views. The north slice row is placed R0 and the south row MX, so the
pins of every slice face the spine. The top ties each ``slice_id`` to its
slice number with tie cells. Top wires run on M1 to M7 in the spine, the
north channel, the vertical channels and the east column. The partitions
block M1 to M6.

For flat timing, the final netlist of every level is read, the top is
linked, and the SPEF of each partition is read under its instance path. The
same targets hold flat as at each level.

3.1 Pin maps
------------

The pin maps give every signal pin of a level with its edge, layer and
centre, the supply straps and the placement of every macro and partition
(Flegetonte-MJU Pin Map, mju, mju_ingest and mju_slice, in doc/pins).
``make pin-maps`` writes them from the final databases. The maps of
``mju_slice`` and ``mju_ingest`` in doc/pins were written from the routed
partitions of the fourth pass (``make pin-maps PIN_LEVELS="mju_slice
mju_ingest"``), whose pins the later ECO stages do not move. The map of
``mju`` was written from the final database of run K27c (``make pin-maps
PIN_LEVELS=mju``), which is K27b's routed top through a later ECO stage
that moves no pin, so it also holds for K27b and its sign-off run S16.
Against the earlier map from K25e, it places the pair handshake and flags
at the centre channel's height and gives the 1.96 um M8 and M9 straps. The
map of ``mju`` gives the pins that the accelerator connects
and, in its section 4, the placement of the five partitions and the two
register files of the outer store. The partition maps are in each
partition's own frame, so the south-edge pins of ``u_slice2`` and
``u_slice3`` (ring, scan, clocks, resets and ``slice_id``) face north at the
spine.

4. Clocks and resets
====================

The clock and reset ports are listed below. Both resets are asynchronous at
the ports and are synchronized inside the unit.

==============  ======  ==================================================
Port            Edge    Requirement
==============  ======  ==================================================
``clk``         west    889 ps in func, 10 ns in shift
``ring_clk``    south   4.0 ns in func, asynchronous to ``clk``, 10 ns in
                        shift and in phase with ``clk``
``rst_n``       west    active low, at least 8 ``clk`` cycles
``ring_rst_n``  south   active low, at least 8 ``ring_clk`` cycles
==============  ======  ==================================================

Both clocks must run while either reset is low. The ready and valid outputs
are low from the first cycle in which the logic behind them is in reset until
the cycle after it leaves reset. A core reset abandons the join in progress
without its end beat, so the stream sources and the result writer must
restart their joins after it. After every core reset the ingest holds back
outer records for a fixed time (section 10). A ring reset alone leaves
the join in progress running. A join whose first outer record is presented
at least 64 ``ring_clk`` cycles after ``ring_rst_n`` rises takes the reset
configuration, or a later write, and an earlier join may take the
configuration from before the reset.

5. Port budgets
===============

The top's port budgets are listed below. They count from the mean clock
arrival at the registers. Every output is driven by a flip-flop, and every
input meets a flip-flop after at most one gate level.

==============================================  ======  =========  ============
Ports                                           Edge    Direction  Budget
==============================================  ======  =========  ============
``outer_*``, ``inner_*`` (valid, last, data)    west    in         355 ps
``outer_ready``, ``inner_ready``                west    out        355 ps
``pair_valid``, ``pair_hit``, ``pair_last``,    east    out        400 ps
``pair_data``
``pair_ready``                                  east    in         400 ps
``ring_in_valid``, ``ring_in_data``             south   in         2.0 ns
``ring_out_valid``, ``ring_out_data``           south   out        2.0 ns
``scan_in``, ``scan_out``                       north   in, out    half the period
``scan_en``                                     north   in         constant in a
                                                                   mode
==============================================  ======  =========  ============

An input budget is the time that the driving block uses after the clock
edge, and an output budget is the time that the receiving block needs before
the next edge. The unit therefore keeps 534 ps of the period at the west
ports and 489 ps at the east ports. The ring ports give half the ring period
to each side. The outputs of chains 3, 7 and so on to 23 end in ring-domain
flops and count from ``ring_clk``, and every other scan port from ``clk``.

The top's port budgets count from the unit's mean register arrival and not
from the clock port, so the scan engines on the west edge, the result
writer on the east edge and the ring neighbours must be clocked in phase
with that mean. Run F6b does not record the mean arrival itself. The last
recorded figure is 749.5 ps after the ``clk`` port at SS, in run F4 on the
routed top K25, whose clock balance has changed since. Run F3, on the
second pass's layouts, had read 785.5 ps at SS and 484.9 ps at FF for
``clk`` and 734.4 ps and 524.9 ps for ``ring_clk``. These figures are
history and do not describe the present layout.

5.1 Partition budgets in the flat design
----------------------------------------

Each partition's own constraints give its ports the budgets of the
Flegetonte-MJU Specification, section 5.5. ``make flat-budgets``
(scripts/flat_timing) compares every budget with its figure in the flat
design, as section 9.2 describes, and ``make flat-budget-doc`` writes
every row into doc/budgets.rst. For run F6b (the layouts of F6, the top's
sign-off run S16 with the partitions' S14 and S15, timed with the budget
figures of section 9.2 as they now stand) its tables are
build/own_checks/flat/func_slow/budgets.txt (setup at SS, 187 rows; the
scan ports have no path in func at SS) and
build/own_checks/flat/func_fast/budgets.txt (hold at FF, 202 rows), one
row for each instance, port group and clock. The other ports have a
budget but no flat path: they are unloaded at the top, tied off at the
top (``slice_id``) or constant in the mode.

Run F10 of release 1.1 (the layouts of S31, S32 and S33) passes every row
as well, with worst margins of 12.2 ps at setup and 11.4 ps at hold, and
doc/budgets.rst is generated from it. The rows of F6b are summarized below
by interface. Each worst figure is the flat figure of section 9.2 against
its budget, with the port that gives it.

.. list-table:: Partition port budgets in run F6b
   :header-rows: 1
   :widths: 22 7 8 26 8 29

   * - Interface
     - Rows
     - Setup misses
     - Worst setup at SS (ps)
     - Hold misses
     - Worst hold at FF (ps)
   * - ``outer_*``, ``inner_*`` (``u_ingest``)
     - 10
     - 0
     - 384.6 against 400, ``outer_last`` in
     - 0
     - 13.7 against 0, ``inner_payload`` in
   * - ``bcast_*``, ``ins_*``
     - 85
     - 0
     - 503.0 against 664, ``u_slice3`` ``ins_payload`` in
     - 0
     - 22.4 against 0, ``u_ingest`` ``bcast_upper`` out
   * - ``crd*``, ``dead*``
     - 26
     - 0
     - 503.9 against 664, ``u_ingest`` ``dead3_count`` in
     - 0
     - 54.0 against 0
   * - ``match_*``
     - 28
     - 0
     - 643.1 against 664, ``u_slice2`` ``match_valid`` out
     - 0
     - 16.9 against 0, ``u_slice3`` ``match_last`` out
   * - ``orec_*``, ``ret_valid``
     - 8
     - 0
     - 568.2 against 664, ``orec_valid`` out
     - 0
     - 156.5 against 0
   * - ``rst_n``, ``ring_rst_n``
     - 10
     - 0
     - 532.9 against 664
     - 0
     - 112.0 against 0
   * - ring
     - 20
     - 0
     - 683.0 against 2,000
     - 0
     - 26.9 against 0
   * - scan
     - 15 (hold only)
     - 0
     - no path in func
     - 0
     - 89.9 against 0
   * - total
     - 202
     - 0
     -
     - 0
     -

Run F6 counted the same flat arrivals from the partitions' midway mean
clock arrival, and 9 setup and 17 hold rows missed, the ingest's stream
inputs by up to 28.7 ps (setup) and 12.7 ps (hold); those margins were
the 5% derate of the reference register's latency that section 9.2
describes, not the top's wires. The flat setup of F6 and F6b misses by
57.0 ps at SS on the top's own merge path (S16), and in shift mode two
slice registers stand 31.8 ps from the unit's mean ``clk`` arrival at SS
against 30 ps (section 9.3). In F7 the flat setup misses by 27.1 ps on
the path of S23, hold is met at FF in both modes (0.8 ps), and the same
two slice registers stand 38.3 ps from the mean in shift mode at SS.
F10, over the layouts of release 1.1, meets setup by 0.7 ps at SS and
hold by 0.4 ps at SS and 0.5 ps at FF in both modes, and every port
register stands within 25.0 ps of the unit's mean against 30 ps.

6. Control ring
===============

The rings of the eight units form one daisy chain, with ``ring_out`` of each
unit driving ``ring_in`` of the next. A byte takes 7 ``ring_clk`` cycles
through one unit, so 56 cycles through all eight. Frames and registers are
given in the Flegetonte-MJU Interface Datasheet, section 6. Every unit acts
on every frame (section 10). A write is in force for a join that starts at
least 64 ``ring_clk`` cycles after the frame has left the last unit of the
chain.

7. Power
========

The unit's supply pins are the vertical M9 straps of its top mesh, listed by
net in the pin map of ``mju``, section 3. The accelerator feeds them at the
bump points that the top's IR analysis models, which ``make mju-bumps``
writes from the floorplan into the top's sign-off configuration. Inside the
unit the static IR drop is at most 3% of the supply, shared as 2% for the
top mesh and 1% for each partition. The 22 SRAMs count 5 mW each (110 mW),
and the cell power comes from the sustained workload of the top-level bench.
The modelled bumps stand 48 um apart along each row, with the rails
alternating along each row and from row to row, and each bump's 16 um pad
feeds the M9 straps of its rail under it. The top's drop depends on that
arrangement (runs/top_closure.rst, section 3), so a different bump map
calls for the top's IR check to be run again.

8. Scan
=======

The unit has 24 scan chains, all shifted by ``scan_en`` at 100 MHz with both
clocks supplied by the tester in phase. The chains are numbered as listed
below.

==============  ==============  =================
Level           Chains          Ports
==============  ==============  =================
mju (top)       0 to 3          ``scan_in[3:0]``
``u_ingest``    4 to 7          ``scan_in[7:4]``
``u_slice<k>``  8 + 4k to       ``scan_in[11 + 4k:8 + 4k]``
                11 + 4k
==============  ==============  =================

``scan_out`` uses the same numbering. The ring-domain flops of each level
are the tail of its chain 3, behind a lockup latch. In shift mode run F6b
meets hold at FF, and every port budget row of the mode passes (Port
budgets against flat timing, section 2). The shift setup slack of F6b is
not recorded. The last recorded figure is +694.9 ps at SS, in runs F4 and
F5 on the routed tops K25 and K25e.

9. Flat timing and layout checks
================================

The assembled unit is timed flat and its layout measured by the project's
own scripts, which cover what the sign-off of each level leaves out. Each
prints one PASS or FAIL line for every item and exits non-zero on a FAIL, on
a missing input or when it stops before its verdict.

9.1 Flat timing
---------------

Flat timing runs OpenSTA once for each mode (func, shift) and corner (SS with
the kit's WC libraries, FF with its BC libraries), at most two sessions at a
time. Each session reads the LVT, RVT and SLVT libraries of its corner with
the typical views of ``fakeram_256x128`` and ``fakeregfile_128x64``, the
final netlist of each level from its whole sign-off run, and links ``mju``.
The slice netlist is read once and serves all four instances. The top's SPEF
is read at the top and each partition's SPEF under its instance path. The
top's SDC of the mode is then read with clocks propagated.

The top's constraints name only the top's own cells, so each partition's own
exceptions, case analysis and macro derates are read from its SDC of the same
mode and applied under every instance path. The partition's port delays,
drivers and global derates are not applied, because the top's wires and
derates take their place. A partition constraint that the script cannot read
stops the session.

The items of a session are listed below.

================  ==========================================================
Item              Passes when
================  ==========================================================
inputs            every netlist, SPEF, SDC and library is present
link              every cell other than taps and fillers has a timing view
instances         four ``mju_slice`` and one ``mju_ingest`` are found
parasitics        every driver with a load is fully annotated
clocks            clocks are propagated
setup, hold       worst slack is at least 0 ps in the session
port_names        every boundary crossing of a path maps to a partition port
budgets           no partition port misses its budget (func only)
port_skew         every register on a boundary path is within 30 ps of the
                  mean clock arrival of the unit
================  ==========================================================

The worst paths, the worst paths through a partition boundary and the
``check_setup`` report are written beside the log. Hold inside a partition
can read a few picoseconds worse flat than in the partition's own run, so a
partition closed at exactly 0 ps of hold slack can fail here.

9.2 Port budget table
---------------------

The budget table compares the budget that each partition's own SDC gives a
port with the figure seen at that port in the flat design. Setup budgets are
judged in the func session at SS and hold budgets in the func session at FF.
Both figures count from the mean clock arrival at the registers of the
partition that owns the port, as the budgets do. Each level's port delays
refer to one register near its mean arrival (``at_mean_arrival``), and the
timer derates that register's clock arrival like any other: late where it
launches (input delays at setup, output delays at hold) and early where it
captures. The mean is therefore taken on the same side, the mean of the
partition's late arrivals for inputs at setup and outputs at hold and of
its early arrivals otherwise. A midway mean put the 5% derate of a clock
latency of about 700 ps on one side of the boundary only: run F6 read the
ingest's stream inputs about 35 ps late at SS and 21 ps early at FF against
their budgets for that reason alone. The port skew of section 9.3 keeps the
midway mean.

==========  ==========================================================  ============
Port        Flat figure                                                 Met when
==========  ==========================================================  ============
input       latest arrival at the first cell pin inside the partition   at most the
            (setup) or earliest arrival (hold)                          budget
output      time still needed outside, the period plus the mean         at most the
            arrival less the setup uncertainty and the required time    budget
            at the last cell pin inside (setup)
output      mean arrival plus the hold uncertainty less the hold        at least the
            required time at the last cell pin inside (hold)            budget
==========  ==========================================================  ============

The figures are taken at cell pins because the timer has no arrival at a
hierarchical pin. The wire between the port and its buffer inside the
partition therefore counts as outside. This is pessimistic for setup and
optimistic for hold by that wire's delay. The table has one row for each instance, port
group and clock, with the worst bit of the group and the register or port at
the far end of its path. Ports that have a budget but no flat path are listed
with the reason (unloaded at the top, tied off at the top, or constant in the
mode).

9.3 Clock arrival at partition ports
------------------------------------

The registers on port paths are the launching and capturing registers inside
a partition of every path that crosses its boundary. The clock arrival of a
register is taken midway between its early and late arrival, and the SRAM
macros are left out of the mean. Each port register must lie within 30 ps of
the mean arrival over all registers of the unit, because the budgets on both
sides of a boundary assume the same mean arrival (Flegetonte-MJU
Specification, section 7). The figure is the smaller
of the two that the sign-off allows on ASAP7 (5% of the period or 30 ps),
since the specification gives none. The check needs a clock tree and fails
with ideal clocks.

9.4 Layout checks
-----------------

The layout checks read a level's database in OpenROAD. Utilization follows
the Flegetonte-MJU Specification, section 5.6. The start of 54% is judged
after global placement, within 2 points as in the floorplan check of CI, and
the final database reports its figure against it. The SLVT share counts
cells whose master is an SLVT cell over all standard cells, taps, fillers and
decaps aside, and must be at most 35% at each level.

A plain channel is the gap from a partition edge to the nearest partition
that faces it, or else to the die edge. The gap east of the easternmost
partitions is the east column, which holds the top's logic and is not a
channel. Every plain channel must be at most 12 um wide.

9.5 Make targets
----------------

The checks and their selftests are run by the targets below. Each selftest
feeds its check a bad copy of an input and passes only when the check fails
on it with the expected line.

==========================  ====================================================  ===================================================
Target                      Check                                                 Selftest input
==========================  ====================================================  ===================================================
``flat-timing``             four sessions, budget table and port skew             ``flat-timing-selftest``: a missing partition
                                                                                  netlist, the clock period cut to 300 ps, the top
                                                                                  SPEF without 200 nets
``flat-budgets``            the budget tables of the two func sessions, which     ``flat-budgets-selftest``: the slice's step input
                            run again only when an input is newer than their      budget cut to 0 ps
                            logs
(part of ``flat-timing``)   port skew                                             ``flat-skew-selftest``: the register behind
                                                                                  ``bcast_valid`` clocked through six buffers
``layout-checks``           utilization, SLVT share and channels of every level   ``layout-checks-selftest``: every cell swapped to
                                                                                  SLVT, ``u_slice0`` moved 6 um north, every
                                                                                  fourth cell removed
==========================  ====================================================  ===================================================

The inputs are make variables. ``FLAT_TOP``, ``FLAT_SLICE`` and
``FLAT_INGEST`` name the whole sign-off run folders (build/signoff/mju_whole,
build/signoff/mju_slice_whole and build/signoff/mju_ingest_whole), and
``LAYOUT_SOURCE`` names the final database (6_final). Until the levels are
routed, ``make flat-placed-views`` writes each placed level's netlist and
placement-estimated SPEF in the same layout, ``FLAT_VIEWS=placed`` times
those with ideal clocks, and ``LAYOUT_SOURCE=3_place`` measures the placed
databases. With ``VIEW_SOURCE=4_cts`` the views come from the databases after
the clock tree and are timed with ``FLAT_CLOCKS=propagated``. Figures from
those inputs are estimates.

10. Known limitations
=====================

The limitations that the accelerator must allow for are listed below, each
with its reason.

.. list-table:: Known limitations
   :header-rows: 1
   :widths: 34 40 26

   * - Limitation
     - Reason
     - Effect on the accelerator
   * - A ring frame carries a node address but no unit address, so every
       unit on the chain acts on it. A write configures all eight units
       alike. A read returns the value of the last unit that the frame
       passes, and the done bit in byte 9 cannot show which unit answered.
     - The frame addresses the six nodes of one unit with bits 6:4 of byte
       0 (Flegetonte-MJU Interface Datasheet, section 6.1), and the unit has
       no strap or register that gives it a number in the chain.
     - Units that need different configurations, or whose counters must be
       read apart, need rings of their own.
   * - For 512 ``clk`` cycles after the unit leaves a core reset, the first
       one included, the ingest takes outer records at the west port into
       its buffer but passes none to the bound unit. No pass issues and no
       pair leaves in that time. Inner records are not held.
     - A core reset returns the core's copy of the configuration to the
       reset values (``ENABLE`` = 1, as-of, ``BEFORE`` = 2^64 - 1,
       ``AFTER`` = 0) until the next handshake brings the ring registers
       over, which takes up to 64 ``ring_clk`` cycles (256 ns). The hold
       (455 ns) keeps every join from taking the reset copy. Until the copy
       arrives the core reads ``ENABLE`` as 1, so the stream ports take
       records even while the ring register holds 0.
     - The first pair after a core reset comes more than 512 cycles after
       the reset ends, and the 20-cycle latency does not apply to it. A
       source that relies on ``ENABLE`` = 0 to hold it off must not send
       during the hold, because the ports may take its records then.
   * - The first pair of a band join has no latency bound. The 20-cycle
       bound holds when the live window fits one step and nothing stalls
       (Flegetonte-MJU Specification, section 3.1), and the bench measures
       it on the sustained as-of workload only (15 cycles in the whole
       sign-off runs S10 and S9).
     - The pass of an outer record with key k issues only when every inner
       record with key up to k + ``AFTER`` is in the window, which the
       ingest knows when the inner head record's key exceeds k + ``AFTER``
       or the inner stream has ended (Flegetonte-MJU Interface Datasheet,
       section 5.4). A pass over more than 16 live positions takes one step
       for each 16, and its first hit can lie in any step. Pairs leave in
       outer order, at most one a cycle, so the pairs of earlier outer records
       leave first, and band steps wait for lane credits while the east port
       is busy (Flegetonte-MJU Specification, section 3.2).
     - The wait depends on the inner stream, ``AFTER`` and the window, so
       buffering for band joins must be sized from those and not from the
       20-cycle figure.
