..
   ===========================================================================
   clean_rebuild.rst - run record, partitions rebuilt from a clean checkout
   ===========================================================================

###################################################
Run record: partitions rebuilt from a clean checkout
###################################################

1. Scope
========

The signed-off partitions D12b and D13 carry ECO rounds made with earlier
versions of the ECO stage, so the committed flow had not been shown to
reproduce them. Runs D15 (``mju_slice``) and D16 (``mju_ingest``) rebuilt
both from a clean clone of ``0581001`` into an empty build folder, with
``make slice-final`` and ``make ingest-final`` side by side as
scripts/signoff.sh starts them, and the whole sign-off runs S14 and S15 read
D15 and D16 with ``signoff run signoff/mju_slice.toml --record`` and its
ingest counterpart. The commits after
``0581001`` change no input of the partitions' stages.

2. Slice
========

The stages of D15 took the times below, on a machine that a top run and
the ingest's rebuild shared.

=========  ========
Stage      Time (s)
=========  ========
synth      43
floorplan  80
gpl        156
place      176
cts        207
grt        1,112
route      1,850
eco        3,037
final      134
=========  ========

Detailed routing ended with no violation. The ECO stage measured -2.7 ps of
setup after each of its three rounds (``u_match.crd_lane[5]``), and its
threshold swaps then took that flop to its SLVT flavour, which left +1.2 ps
by the stage's extraction, the same endpoint and the same swap as D12b.

Run S14 gave SIGNOFF PASS with 28 checks passed:

::

   SIGNOFF PASS mju_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.001207 hold_slack_ns=0.005039 synth_cells=27401 die_area_um2=18522

==============================  ==================  ==================
Figure                          D12b (S10)          D15 (S14)
==============================  ==================  ==================
Setup at SS                     +3.6 ps             +1.2 ps
Hold at FF, func and shift      +5.1 ps             +5.0 ps
Static IR drop                  0.62%               0.62%
Route violations (drc check)    0                   0
==============================  ==================  ==================

3. Ingest
=========

D16's stages took 75, 84, 193, 162, 282 and 385 s from synthesis to global
route, and its detailed route 5,254 s. The routed database read +0.2 ps
of setup and +7.0 ps of hold. The ECO stage's first round needed four
attempts, three of them stopped by DRT-1231 at scan pins that it had not
touched, and left +0.7 ps of setup, under the stage's 10 ps margin, so a
second round followed, which left +10.1 ps of setup and +7.1 ps of hold
with no slew or capacitance miss, and the threshold swaps changed nothing.
The final stage took 116 s. Its whole sign-off run S15 gave SIGNOFF PASS
with 28 checks passed.

==============================  ==================  ==================
Figure                          D13 (S9)            D16 (S15)
==============================  ==================  ==================
Setup at SS                     +7.8 ps             +9.2 ps
Hold at FF                      +6.9 ps             +7.2 ps
Static IR drop                  0.58%               0.58%
Route violations (drc check)    0                   0
==============================  ==================  ==================

4. ECO and final stages again: D17, D18
=======================================

flow/scripts/eco.tcl changed after D15 and D16 (``5bf5f75``: threshold
swaps keep their wires), so the ECO and final stages of both partitions
were run again in their clone at ``186c722``, with every earlier stage
kept because its inputs were unchanged. The slice (D17, 8 threads) left
-2.3 ps after its three repair rounds, and one threshold swap of
``u_match.crd_lane[5]`` gave +1.8 ps of setup and +5.1 ps of hold in the
stage's extraction. The ingest (D18, 4 threads) needed four attempts in
its first round, as D16 did, and two rounds for +10.4 ps of setup and
+7.2 ps of hold. Their whole sign-off runs both give SIGNOFF PASS with 28
checks passed:

==============================  ==================  ==================
Figure                          D17 (S18)           D18 (S19)
==============================  ==================  ==================
Setup at SS                     +1.5 ps             +9.3 ps
Hold at FF                      +5.1 ps             +7.0 ps
==============================  ==================  ==================

5. Not run
==========

* The top over the views of D15 and D16, which was started in the same
  clone and had not finished, so no run of ``make signoff`` has reached
  the top from a clean checkout.
