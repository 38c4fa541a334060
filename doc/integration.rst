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
accelerator places eight units in its dataflow row, each with its streams
entering on the west edge, its joined pairs leaving on the east edge and its
control ring entering and leaving on the south edge. The outline is about
378 x 198 um in its first estimate (Flegetonte-MJU Specification,
section 5).

2. Hand-off views
=================

Every level is handed over with the views listed below. The slice views
serve all four slice instances.

==================  ==========================================  =================
View                Content                                     Levels
==================  ==========================================  =================
GDS                 final layout                                each partition,
                                                                assembled top
LEF                 abstract with pins and obstructions         each level
Liberty             timing model, one file for SS and one for   each level
                    FF
netlist             final Verilog netlist with scan             each level
SPEF                extracted parasitics, SS and FF             each level
SDC                 constraints for func and shift              each level
pin map             pin, layer, side and position               each level
port budgets        input and output delay of every port        each partition
==================  ==========================================  =================

Each Liberty view is written in a session with one corner loaded and from an
SDC without a driving cell on the clock port, because the timing model would
otherwise count that cell into every arc. The SRAM models have a typical view
only, so the timing of every view is an estimate for the paths through them.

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
restart their joins after it. A ring reset alone leaves the join in progress
running, and the core takes the reset configuration at its next join start.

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
``scan_en``, ``scan_in``, ``scan_out``          north   in, out    shift only
==============================================  ======  =========  ============

An input budget is the time that the driving block uses after the clock
edge, and an output budget is the time that the receiving block needs before
the next edge. The unit therefore keeps 534 ps of the period at the west
ports and 489 ps at the east ports. The ring ports give half the ring period
to each side.

6. Control ring
===============

The rings of the eight units form one daisy chain, with ``ring_out`` of each
unit driving ``ring_in`` of the next. A byte takes 7 ``ring_clk`` cycles
through one unit, so 56 cycles through all eight. Frames and registers are
given in the Flegetonte-MJU Interface Datasheet, section 6.

A frame carries a node address but no unit address, so every unit on the
chain acts on it. A write therefore configures all eight units alike. A read
returns the value of the last unit that the frame passes, and the done bit
in byte 9 cannot show which unit answered. A write is in force for a join that starts at least 64
``ring_clk`` cycles after the frame has left the last unit of the chain.

7. Power
========

The unit's supplies are joined at its M8 and M9 mesh, which the accelerator
feeds at the bump points that the top's IR analysis models. Inside the unit
the static IR drop is at most 3% of the supply, shared as 2% for the top mesh
and 1% for each partition. The 22 SRAMs count 5 mW each (110 mW), and the
cell power comes from the sustained workload of the top-level bench. M8 and
M9 carry only the unit's power mesh, so no accelerator signal is routed over
the unit.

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
are the tail of its chain 3, behind a lockup latch.
