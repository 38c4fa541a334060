..
   ===========================================================================
   third_pass.rst - run record, the partitions at their new outlines
   ===========================================================================

###########################################
Run record: partitions at their new outlines
###########################################

1. Scope
========

The third pass rebuilt both partitions from their floorplans at the new
outlines: the slice at 171.50 x 108 um (D10, runs/slice_floorplan.rst) and
the ingest at 56.92 x 228.15 um (G16, D11). The top was placed over views of
their placed databases (K16) to settle its outline, and was not routed over
them. The whole sign-off run of D10 (S6) is recorded below, and that of D11
had not finished at landing.

2. Ingest reset
===============

The first global route of the taller ingest (G16) missed setup by 45.0 ps
from ``rst_n`` to ``u_inner.port_ready``. The ready and valid registers of
both streams take the port reset through gates, one stage ahead of the
logic behind them, so ``rst_n`` ends combinationally at registers near the
west pins of both streams and near the east pins. From the pin at the
middle of the south edge those paths ran up to 216 um::

    664.0  989.8 v input external delay
     19.8 1014.8 v input621/Y (BUFx12f_ASAP7_75t_SL)
     48.9 1125.9 v _57776_/Y (AND2x6_ASAP7_75t_SL)
     15.7 1187.7 v _57836_/Y (AND3x1_ASAP7_75t_SL)
                 -63.2 slack (VIOLATED), placement estimate

The pin now stands on the west edge between the two streams
(``flow/mju_ingest/floorplan.tcl``), and the next global route met setup
(+0.0 ps after repair). The same reset path caused the 6.7 ps miss of S4.

3. ECO stage
============

Setup is now repaired with a 10 ps margin, because sign-off read the
repaired ingest of the second pass 2.7 ps below the stage's extraction. The
slice's repair is on again.

==========  ======================  ======================  ========
Run         Routed (setup, hold)    Repaired (setup, hold)  Attempts
==========  ======================  ======================  ========
D10 slice   -51.2 ps, -14.0 ps      -97.0 ps, +4.2 ps       3
D11 ingest  -3.2 ps, +7.1 ps        +9.6 ps, +7.0 ps        2
==========  ======================  ======================  ========

Each failed attempt stopped with DRT-1231 at a pin whose cell the repair
had not touched (``g_lane[1].u_lane.sram_write_data[30]``/SE, then
``access_bounds[100]``/D in the slice), and the next attempt unrouted that
pin's net as well, as flow/eco.mk provides. Every attempt's detailed route
ended with no violation. The slice's repair met the setup margin on the
stage's estimate (+10.1 ps) and rerouted 714 nets, after which the
extraction read -97.0 ps from ``u_match.g_lane[1].u_words.head_data[137]``
to ``u_match.match_payload[53]``, with the capture clock 44 ps ahead of the
launch. Why the rerouted nets lost that much was not examined, and the
slice keeps the repaired database because its hold then meets.

4. Slice sign-off
=================

The whole sign-off run of D10 (S6, ``signoff run signoff/mju_slice.toml
--record``, 1,788 s on 4 threads) gave SIGNOFF FAIL with 24 checks passed.
Function hold now passes at every corner, and so does the port skew at the
port registers, which failed at 75.8 ps in S3. The failed and open checks
are listed below.

============  ==============================================================
Check         Finding
============  ==============================================================
slack         setup -97.0 ps at SS in function (116 endpoints, the match
              merge above); output setup -31.5 ps on ``dead_count[1]``;
              shift hold -17.6 ps at FF on the ``ins_`` inputs (307
              endpoints), whose minimum input delay is 0 in shift
clocks        clock slew 291.6 ps at TT (limit 60 ps) at the pass FIFO's
              gated registers, 418 of 11,512 clock pins over
electrical    119 pins over the 0.32 ns slew limit at SS (worst 0.51 ns at
              ``g_lane[3].u_lane.waiting_record[23]``), against 875 in S3
exceptions    two exceptions read as having no reason, at lines that the
              run gave as 136 and 138 of the slice's function constraints.
              The scan exceptions had been put inside a test for scan flops
              during the run, and each now has its own comment. The check
              was not run again before landing.
============  ==============================================================

The ingest's whole run S7 on D11 (``signoff run signoff/mju_ingest.toml
--record``, 1,873 s) gave SIGNOFF FAIL with 25 checks passed. Setup and
hold now pass at every corner and mode (+6.2 ps and +8.0 ps), and the
remaining failures are listed below.

============  ==============================================================
Check         Finding
============  ==============================================================
slack         only the pending row, which nothing under it fails any more
clocks        clock slew 103.4 ps at TT on one pin,
              ``u_ring.u_config_xfer.held_data[36]``, a register that the
              tree builder hung on a ring_clk net one level above the leaves,
              52 um from its buffer
exceptions    the run read the ingest's function constraints while their
              scan exceptions were being edited. A run of the check alone
              on the committed constraints (``--only exceptions``) passed 3
              of 3 items.
============  ==============================================================

5. Not run
==========

* The top over the routed partitions, its sign-off, flat timing and the
  budget table on the third pass.
* The layout checks on the final databases of D10 and D11, and the scan
  shift flush of the new netlists.
