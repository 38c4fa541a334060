..
   ===========================================================================
   coverage.rst - run record, code coverage of the bench
   ===========================================================================

####################################
Run record: code coverage of the bench
####################################

1. Coverage
===========

The coverage check of ``signoff`` counts the lines and branches of the RTL
reached by the eleven runs of the top-level testbench together, and needs
90% of each. It was first run at commit ``28b5123`` with
``signoff run signoff/mju.toml --only coverage``, and also on the two
partition configurations, whose bench is the same testbench scoped to
``dut.u_slice0`` and ``dut.u_ingest``. Every level was already above the
bar:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 60 s
   lines 99.682 % (at least 90), 940 of 943 covered
   branches 99.272 % (at least 90), 409 of 412 covered

The figures before and after the bench change of section 2 are listed below.
The change adds no line or branch, because the path that it reaches is
written as continuous assignments whose branches were already taken.

==========  ==========================  ==========================
Level       ``28b5123``                 ``128dbc5``
            lines / branches (%)        lines / branches (%)
==========  ==========================  ==========================
mju         99.68 / 99.27               99.68 / 99.27
mju_slice   99.12 / 99.13               99.12 / 99.13
mju_ingest  100.00 / 99.21              100.00 / 99.21
==========  ==========================  ==========================

The three places not reached are the saturation of the 32-bit status
counters: the drop counter of a stream (``mju_ingest_stream``), the overflow
counter (``mju_ingest_window``) and the counter of the slice status
(``mju_slice_counter``). Each needs about 2^32 counted events, which no short
run reaches. Inputs can reach them, so they are left uncovered and have no
``[[coverage.exclude]]``.

2. Held insertion
=================

The ingest's mirror of the bank write registers holds back an insertion
whose bank still has a full register that is not drained in that cycle
(Flegetonte-MJU Specification, section 2.2). No bench run held an insertion,
so a mutant that forced the check to 0 survived (runs/mutants.rst). A band
pass issues at most 8 steps in 9 cycles for lack of lane credits
(Flegetonte-MJU Specification, section 2.5), and the cycle without a step
drains every register. A count-only pass takes no
credit and steps in every cycle, so the bank registers stay full while it
runs, provided that insertions reach them.

The positions run now ends with a band join (``BEFORE`` = 0, ``AFTER`` =
``CAP`` - 1) that fills the window for its first outer record, makes the
pass of the second outer record evict all but 96 entries, and lets the third
outer record wait for insertions on the full window. Its count-only pass
issues right after the second pass, whose dead count returns during it and
frees room. The insertions that follow go into the write registers, and the
17th waits until the count-only pass ends. A core reset and a join of 8
records before it start the pass at bank index 8.

A probe in a private copy of the testbench, not committed, counted the
cycles in which an insertion waited on a full register. It gave 232 such
cycles, all in the count-only pass of the new join, and none in any other
run. A copy of the RTL with the check held at 0 and its assertions removed
failed the run with wrong beats:

.. code-block:: text

   BENCH FAIL [positions] cycle 34379 ring 7641: beat 16564 (outer record 644) differs:
   expected ... inner key 12288 ..., seen ... inner key 12368 ...

The run grew from about 24,500 to 35,500 cycles (1.9 s). All eleven runs
take 21.7 s of simulation together, under the limit of 40 s.

3. Mutants
==========

``signoff run signoff/mju.toml --only mutants`` at ``128dbc5`` caught 27 of
30 mutants and 19 of 20 control mutants, against bars of 26 and 14. The
check held at 0 (mutant 101, control) is now caught by the positions run.
Four mutants survive:

* ``mju_ingest_stream.v`` line 192, ``record_last`` stuck at 1 while no
  record is valid. It was a survivor before (runs/mutants.rst).
* ``mju_ingest_mirror.v`` line 38, bit 4 of ``step_idx`` inverted in the
  wrap compare of bank 1. The copy then misses the reads of bank 1 at step
  bases above index 1 and takes row + 1 for its reads at bases 0 and 1.
  Reading the mirror suggests why no run shows it. A count-only pass covers
  a full window, so its insertions start at the pass's base bank and that
  bank is the first to meet its own full register, which is never a wrapped
  bank. The join of section 2 with its base at index 8 still passes on a
  copy of the RTL with this mutation. No proof has confirmed the reasoning.
* ``mju_ingest_queue.v`` line 45, the load hold of an entry stuck at 1. It
  was a survivor before (runs/mutants.rst).
* ``mju_ingest_window.v`` line 405, the lower-bound compare of the inner
  head against the waiting outer record stuck at 0 (control). An inner
  record below the lower bound is then inserted instead of discarded. The
  slices mask it, so only the ``SLOTS`` counters and the window occupancy
  change, and no run checks ``SLOTS`` exactly.

4. Continuous integration
=========================

The function lane of ``make ci`` now runs
``make bench BENCH_CHECKS=lock,design,bench,mutants,coverage``. The same
checks were timed with ``signoff run`` into build/cov/ on 15 cores shared
with other runs:

=========================================  ==========  ============
Checks                                     Wall time   Coverage run
=========================================  ==========  ============
lock, design, bench, mutants               7 min 7 s   not run
lock, design, bench, mutants, coverage     6 min 31 s  82 s
=========================================  ==========  ============

``signoff`` runs the coverage check beside the mutants, so it adds no wall
time that the load of the machine does not hide. The lane stays well under
the slice lane, whose global placement alone took 1,040 s in run C1, so the
length of ``make ci`` is set by the slice lane as before.

5. Not checked
==============

Toggle coverage was not measured, because every RTL file holds procedures
and branches. Only ``LANES`` = 4 was run. The partition configurations are
not run in CI, and their figures above come from the same testbench. No
whole ``make ci`` was run after the change, so the lane time above stands
for the function lane alone.
