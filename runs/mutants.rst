..
   ===========================================================================
   mutants.rst - run record, mutant score of the bench
   ===========================================================================

#################################
Run record: bench mutants
#################################

``signoff run signoff/mju.toml --only bench,mutants`` was first run at commit
``e1cc440``, once the eleven bench runs passed. It caught 22 of the 30 drawn
mutants, under the bar of 85%, and 16 of the 20 control mutants, over the bar
of 70%. The run took 883 s on 4 cores.

The survivors named places that no run reached: the write-register mirror
of the ingest with a full register, the oldest-key valid flag, the offset
adder of a step, a lower bound of zero, the saturating slot counter above a
byte boundary, the dead count bits above 1,023, a recent key store entry and
the reset value of the handshake's settle counter. The bench gained runs for
each (a stale pass at every bank index with waiting insertions, a lower bound
rising by one a pass with 40 live, saturation of both bounds, a join of 66,000
as-of records, counter reads after long joins and resets in each cycle of a
configuration transfer).

=============================  ==========  ==========
Commit                         All         Control
=============================  ==========  ==========
``e1cc440``                    22 of 30    16 of 20
``4b4c825``                    27 of 30    17 of 20
``128dbc5``                    27 of 30    19 of 20
=============================  ==========  ==========

Three survivors of the draw remain at ``4b4c825``. Reading the mutated lines
gives these causes, which no proof has confirmed:

* ``mju_ingest_stream.v`` line 192, ``record_last`` stuck at 1 in an idle
  cycle. The flag is read only while a record is valid.
* ``mju_ingest_queue.v`` line 45, the load hold of an entry stuck at 1. The
  entry then loads the record that it already holds.
* ``mju_ingest_mirror.v``, the full-register check stuck at 0. The ingest
  does not insert during a multi-step pass, so no run fills more than two
  write registers. Forcing the check to 0 by hand left every run passing,
  so this part of the mirror is not exercised by the bench.

The last point is a weakness of the test set, listed here rather than hidden
by the score. A directed run that fills a write register behind a long pass
would need insertions during multi-step passes, which the window controller
does not issue.

The window controller does insert during a count-only pass, which takes no
credit and steps in every cycle. At ``128dbc5`` the positions run holds an
insertion behind a full write register during such a pass, and the mirror's
check held at 0 is caught (runs/coverage.rst). The survivors of that draw
are listed there.

Ring crossing of the ingest
===========================

The whole sign-off run of ``mju_ingest`` (S4) left two mutants of its ring
crossing alive: 91, which inverts the launch where it loads the held data
of the status crossing (core to ring), and 108, which inverts bit 2 of the
settle counter of the configuration crossing (ring to core). With 108 the
counter still ends its 31-cycle wait, but afterwards the crossing is ready
only once in five ring cycles, so a configuration round trip takes 10 ring
cycles instead of 6.

The ``crossing`` run of the bench gained three checks: ring reads of the
status copy under about 3,000 out-of-order records a stream, each of which
must count no record taken after the last ring edge before its first byte
was offered (91); reads after twelve core resets at shifted phases, which
must return the old value until the wait after the reset has passed; and
40 writes of ``AFTER``, each followed by a join offered 7 ring cycles after
the write took effect, which must use the new value (108). The 7-cycle bound
follows from the six-cycle handshake round trip of two two-flop
synchronizers. The directed case ``held_insertions`` (case 31) replays the
count-only pass of the positions run, which holds an insertion behind a
full write register for 232 cycles.

Patched copies of the RTL with each mutant failed ``crossing`` on every
seed tried (91: 23 to 26 errors, 108: 3 to 26), and the unpatched RTL passed.
The sign-off runs gave:

==========================================  ==========  ==========
Run                                         All         Control
==========================================  ==========  ==========
``mju_ingest.toml --only mutants``          26 of 30    19 of 20
``mju.toml --only mutants,coverage``        27 of 30    19 of 20
==========================================  ==========  ==========

In the ingest's draw, 91 and 108 are caught by ``crossing``. Mutants 8, 10,
18, 24 and 93 survive there and were not examined. Coverage stays at
99.682% of lines and 99.272% of branches. The gate-level runs and the slice's
configuration were not run with the new checks.

Unit bench of the ring crossing
===============================

The unit bench of ``mju_ring_xfer`` (tests/unit/top) checked held data under
a capture, which caught mutant 91, but no form of mutant 108 failed it. Two
checks were added, both on the ports alone (a source count that steps every
cycle as ``source_data``, and ``destination_data``), from the Flegetonte-MJU
Specification, sections 4.2 and 4.3:

* Transfer rate. Away from a reset, each destination value must follow the
  previous one within six ring cycles plus one core cycle of capture.
* Launch after a source reset. The source reset alone is applied for its
  minimum 8 cycles at each of 28 core-cycle offsets in a handshake, in both
  directions. Until the new transfer arrives, only a request from before the
  reset may complete. The destination must then take exactly the count of
  the 31st source edge after release, by its own third rising edge after
  that edge, and the next value within the rate limit.

Mutant 108 inverts bit 2 at the output of the settle register, so the hold
path reads it inverted too. Counting from 4, the register still reaches 31
after 31 cycles, which gives the same first launch as the RTL, but then it
toggles bit 2 while ready, so the source is ready once in five cycles. The
next transfer then comes 10 ring cycles after the first with a ring source
and 7 with a core source. Two other forms of the same bit, in the reset
value and in the ready decode, launch after 27 cycles. No form is
equivalent to the RTL at the ports.

The errors counted by ``make -f Makefile -f scripts/unit.mk unit-mutants``
on patched copies of the RTL are listed below. The first three columns count
the errors of each check.

=================================  ============  ======  =========  ========
Mutant                             Early launch  Rate    Held data  Bench
=================================  ============  ======  =========  ========
91, launch as held-data load       66            0       2,011      fails
108, settle register output bit 2  46            1,379   0          fails
Settle reset value bit 2           56            0       0          fails
Settle ready decode bit 2          56            0       0          fails
=================================  ============  ======  =========  ========

The early-launch case alone therefore catches every form, mutant 108 by the
spacing of the second transfer after the reset. The unpatched RTL passes
with 2,622 rate intervals and 56 early launches checked. The same target
runs the ingest's unit bench (``stall``) on a copy with the mirror's
full-register check held at 0, and that run fails. It stops first at the
mirror's own assertion, and with the assertion removed in a private copy the
bench fails at cycle 3,019 on an insertion into a full write register.

``make -f Makefile -f scripts/unit.mk unit-tests unit-mutants`` in a clean
clone of ``2eb85e2`` with the changed benches passed every unit bench and
failed each bench on its mutants in 103 s on 2 threads. Run alone as the CI
lane, the two targets took 64 s and 39 s. The sign-off mutant draws were not
run again, and the unit benches were not run on netlists.
