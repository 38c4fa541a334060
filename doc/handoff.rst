..
   ===========================================================================
   handoff.rst - hand-off views of the merge join unit
   ===========================================================================

###############################
Flegetonte-MJU Hand-off Views
###############################

1. Design
=========

The merge join unit is handed over as the assembled top ``mju`` and its two
partition modules, ``mju_ingest`` and ``mju_slice``, whose one set of views
serves all four slice instances. ``make handoff`` collects the views into
build/handoff from the final database of every level in build/. The views
are not kept in the repository, except the pin maps, which ``make pin-maps``
writes into doc/pins.

The target first looks for every input and stops with a list of those that
are missing before it writes anything. It also stops when a partition's LEF
or Liberty view is older than its final database or was not written from a
routed one. A MANIFEST file in the folder gives the size, SHA-256 and source
of every file.

2. Views
========

The views, how each is made and what it rests on are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 10 22 38 30

   * - View
     - Files
     - Made by
     - Rests on
   * - GDS
     - gds/mju.gds, gds/mju_ingest.gds, gds/mju_slice.gds
     - The final stage of each level (``make slice-final``, ``make
       ingest-final``, ``make mju-gds``), which writes the routed database
       out through KLayout. The top's layout has the partitions' GDS merged
       in.
     - The kit's cell layouts. The kit has no layout of its SRAMs, so their
       cells are empty.
   * - LEF
     - lef/mju_ingest.lef, lef/mju_slice.lef
     - ``write_abstract_lef`` in the slow session of the abstract rules
       (``make abstract-views``), with every layer that the partition uses
       blocked over its area.
     - The final database.
   * - Liberty
     - lib/mju_ingest_slow.lib, lib/mju_ingest_fast.lib,
       lib/mju_ingest_typical.lib, and the same three of mju_slice
     - ``write_timing_model`` in one OpenROAD session for each corner, with
       that corner's cell libraries only (SS, FF or TT), the kit's extraction
       of the routed database read back as SPEF, propagated clocks, 5% OCV
       and no driving cell on any input. Every input pin is limited to
       150 ps of transition. A file beside each view
       (``LEVEL_CORNER.latency``) gives the mean register latency of each
       clock, which the top's clock balance reads.
     - The final database and the SRAMs' typical view in every corner
       (section 3).
   * - Netlist
     - netlist/mju.v, netlist/mju_ingest.v, netlist/mju_slice.v
     - The flow's final netlist of each level, with the scan chains
       stitched. The top's instantiates the partitions by module name.
     - The final database.
   * - SPEF
     - spef/LEVEL_SS.spef, spef/LEVEL_FF.spef, and spef/LEVEL_TT.spef where
       the sign-off run wrote it
     - OpenRCX with the kit's rules in the level's whole sign-off run, when
       that run read the same final database (its SHA-256 in the run's
       report). Otherwise the flow's own extraction of the final database
       is copied under the SS and FF names.
     - The kit's one set of extraction rules, so the corner files of a level
       hold the same extraction.
   * - SDC
     - constraints/LEVEL_func.sdc, constraints/LEVEL_shift.sdc,
       constraints/mju_top_ports.tcl
     - The project's constraints by level and mode, as they stand.
     - The procedure ``at_mean_arrival`` of the sign-off command's sdc.tcl,
       which every file sources. The top's files find mju_top_ports.tcl
       through ``MJU_ROOT``, or else in constraints/ below the working folder.
   * - Pin maps
     - Flegetonte-MJU Pin Map, mju, mju_ingest and mju_slice
     - ``make pin-maps`` (scripts/handoff/pin_map.tcl) from each level's
       final database.
     - The final database.

``make handoff`` builds the views from the final databases that stand in
build/ when it runs, so they are those of the run that built each level.
The release 1.1 run of ``make signoff`` at ``f065eb6`` built them from D33
(``mju_slice``), D34 (``mju_ingest``) and K38 (``mju``): 30 files, 877 MB,
with every level's SPEF from its sign-off run (S31, S32 and S33), after
all three gave SIGNOFF PASS (runs/release_1_1.rst). They are the views of
a signed-off design.

The views carry the caveats listed below.

* Where a level's whole sign-off run did not read its final database, the
  flow's single extraction file of that database is copied under both the
  SS and the FF name, and no typical-corner SPEF is written.
* The typical-corner SPEF is copied only where the sign-off run wrote one,
  and the target says nothing when it is absent.
* Only the partitions' LEF and Liberty views are checked against the age
  of the final database. The GDS, the netlists and the flow's extraction
  are copied without such a check, and a sign-off extraction is tied to
  its database only through the hash in the sign-off report.
* In ``make signoff`` at ``23b58f7`` the hand-off step ran while the top's
  sign-off run was still going, and that run empties its folder first, so
  the top's SPEF there is the flow's extraction under both names. The
  step now follows the top's sign-off run.

3. SRAM models
==============

The SRAMs are the kit's abstract models. ``fakeram_256x128`` serves the 16
window banks and ``fakeregfile_128x64`` the four stream buffers of the
ingest and the two outer store macros of the top. Each model has a LEF
abstract and a Liberty view at the typical corner only (0.7 V, 25 C), and no
layout. Every figure listed below rests on these models and is therefore an
estimate.

.. list-table:: Figures that rest on the SRAM models
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - How it rests on the models
   * - Setup and hold slack of paths that start or end at an SRAM pin, at
       every corner and in both modes
     - Timed with the typical view, derated by 10% in place of the missing
       corners. These are the bank reads and writes of the slice, the buffer
       reads and writes of the ingest and the outer store of the top, in the
       sign-off timing of each level and in flat timing.
   * - Clock latency and skew of every level, and the port budget figures
       and Liberty arcs that count from them
     - The SRAM clock pins are sinks of the register tree, and their
       capacitance comes from the typical view. No port of either partition
       reaches an SRAM data pin and no SRAM reaches a port (checked once
       with OpenSTA on the final netlists of D8 and D9 of the second pass,
       and not repeated since), so the Liberty arcs rest on the models
       through the clock latency alone.
   * - Power and static IR drop
     - Each SRAM counts 5 mW (Flegetonte-MJU Specification, section 6), not
       a figure of its model.
   * - DRC, LVS and the layout of every GDS
     - The SRAM cells are empty, so no layout check sees inside them. Their
       pins and obstructions come from the LEF abstract.

4. Not handed over
==================

The top has no LEF or Liberty view of its own, because ``make handoff``
writes those of the partitions only. The SDC files are not self-contained,
since they source the sign-off command's sdc.tcl. The target has no test of
its own. Its failure on a bad input was seen once each with a partition's
GDS and a level's extraction taken away, with an unreadable sign-off report,
with ``ABSTRACT_SOURCE=4_cts`` and with an abstract log that shows no
extraction. A sign-off report of another database made it fall back to the
flow's extraction, as it must.
