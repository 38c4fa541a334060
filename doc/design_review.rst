..
   ===========================================================================
   design_review.rst - findings of the plan review and their fixes
   ===========================================================================

###############################
Flegetonte-MJU Design Review
###############################

The table below is the result of a review of the plan by readers who had no
part in it and who worked concrete cases through it step by step. DR-1 to
DR-9 come from the first reading and DR-10 to DR-14 from a second one, and
every case held for the plan as it then stood. DR-15 to DR-17 come from a
reading of the clock plan (Flegetonte-MJU Specification, section 7) at
commit efee224, with the port budgets that depend on it. DR-18 onwards come
from a reading of the changed floorplan (sections 5 to 7), when the slice
became 171.50 x 108 um and the ingest and the die followed.

The test column names the runs of the top-level bench tb/mju_tb.sv
(``+test=NAME``) with what each run checks, and the directed cases of
tests/cases that ``cases`` replays. Every bench run listed passed in
``signoff run signoff/mju.toml --only lock,design,bench`` and in the same
run of signoff/mju_ingest.toml, each with 15 of its 15 bench items, at
commit ``2a389ad``, which added the directed case ``held_insertions``.
Those two runs were not given run ids. The bench has passed since in the
whole sign-off runs S18 (``mju_slice``), S19 (``mju_ingest``) and S16
(``mju``, which fails only its slack and electrical checks), and in the CI
function lane of the dry run of a clean clone at ``dc3e915``. The physical
findings name the flow and sign-off runs of the run records instead.
DR-16 and DR-17 are covered by flat timing, although the constraint
changes of their fixes were not made.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
   * - DR-1
     - Every step reserved 4 x ``LANES`` match words in each slice and got
       its credit back about 8 cycles after issue. A 32-word buffer then
       held the sustained workload to a compare rate of 1.0 against 3.96.
     - serious
     - A step reserves only what it can add in a slice (one word a lane for
       a band step, none for an as-of step, one word a pass for the last
       word). Unused credit returns from the order stage, and the buffers
       are sized from that loop (Flegetonte-MJU Specification, section 2.5).
     - ``stalls`` holds ``pair_ready`` low for 1,000 cycles with every
       beat checked, and then checks the full rate after the stalls.
       ``workload`` checks a ``compare_rate`` of at least 3.96.
   * - DR-2
     - Band mode, 40 live entries, lower bound rising by one a pass. Three
       passes issued from one head report 1, 2 and 3 dead entries, and
       adding them moved the head by 6 when only 3 were dead, so the next
       outer record lost pairs.
     - serious
     - The dead entries of a pass are a prefix from its base, and the head
       becomes the larger of the head and the base plus the sum of the
       counts.
     - ``positions`` runs ``BEFORE`` = 39 with 40 live entries and the
       lower bound rising by one a pass. ``cases`` replays
       dr2_rising_lower.
   * - DR-3
     - Band mode, ``BEFORE`` = ``AFTER`` = 0, seven inner records with one
       key at positions 3 to 9. Merging by key with ties broken by slice
       emitted b f c g d a e instead of a to g.
     - serious
     - Every match word carries its offset from the pass base, and the top
       merges by offset. In as-of mode the largest offset wins.
     - ``positions`` runs 2 to 9 equal keys at all 16 start positions in
       both modes. ``cases`` replays dr3_band_runs, dr3_asof_runs and
       dr3_band_wide.
   * - DR-4
     - 16 live records at ``LANES`` = 4. Every step reads all 16 banks and
       the tail's bank is the head's, so an insertion waited for an empty
       cycle and the compare rate fell to about 2.1.
     - serious
     - Each bank has a one-entry write register, and a step that reads the
       waiting position takes the record from it.
     - ``workload`` runs 16 records in range at a compare rate of 3.9935
       and 15 and 32 records at 3.9783, each checked against 3.96.
       ``cases`` replays dr4_asof_15_live, dr4_asof_16_live and
       dr4_asof_32_live.
   * - DR-5
     - A band join with ``BEFORE`` = 0 and ``AFTER`` = 5,000 over inner keys
       0 to 9,999, a plain as-of join, and an outer key jump from 1,000 to
       100,000 above 32 live records each filled the window and stopped with
       both ready outputs low.
     - serious
     - Inner records below the lower bound are discarded at the buffer head.
       A full window in band mode gets a count-only pass, and the oldest
       entry is evicted with an overflow count and flag when nothing else
       goes. In as-of mode the oldest entry is evicted directly.
     - ``window`` runs a band join with ``AFTER`` = 5,000 that counts its
       overflows with exact pass counts, a plain as-of join over 5,000
       records, a key jump above 32 live records and a full window under
       back-pressure. ``cases`` replays dr5_band_after_5000,
       dr5_asof_plain_full and dr5_outer_jump.
   * - DR-6
     - A 10 um spine had about 440 usable tracks against about 510 top
       wires, because the partitions block M1 to M6 and the top's M7 is
       vertical.
     - serious
     - The spine is 12 um, ``orec_`` runs in a 6 um north channel, the
       ``match_`` pins sit at the spine end of the slice edges, and the die
       was then about 378 x 198 um (Flegetonte-MJU Specification, section
       5.3). The die is now 456.40 x 241.11 um with the same 12 um spine.
     - No bench run applies. On the present floorplan the top's global
       route of K24 uses 47% of the tracks in the west half of the spine
       and 29% in the east half with no overflow (Run record: the top's
       global and detailed route, section 4). K27b's global route has no
       overflow, its detailed route ends with no violation, and S16's
       ``routing`` and ``drc`` checks pass (Run record: the causes behind
       S13 and F5, runs K26 and K27, section 7). The figures of K15 (45%
       and 44%) come from the second pass, before the slice became 108 um
       tall.
   * - DR-7
     - Outer keys 10, 20, 15 with ``last`` on 15. The dropped record took
       its end of stream with it, no end beat followed, and the next join's
       records were dropped as out of order. The inner case hung a pass.
     - serious
     - A dropped record's ``last`` still ends the stream, and the order
       check restarts at every end of stream.
     - ``order`` drops the last record on the outer stream, the inner
       stream and both, in both modes, and each join ends with its end beat
       and a drop count of 1. ``cases`` replays dr7_outer_last_dropped,
       dr7_inner_last_dropped and dr7_both_last_dropped.
   * - DR-8
     - A slice 86 um tall around 84 um banks left 1 um for halo and margin,
       against the 2 um halos of the grid and tap scripts.
     - minor
     - Slices are 90 um tall.
     - No bench run applies. The floorplan check ``make slice-check``
       runs in CI, and ``signoff run --early`` runs on mju_slice.
   * - DR-9
     - With a synchronous reset, ``outer_ready`` and ``inner_ready`` were
       still 1 in the first cycle of the ingest's reset, so a record could
       enter a skid register that was being cleared.
     - minor
     - Every ready and valid output takes its reset one stage earlier in
       the reset pipeline.
     - ``resets`` checks that every handshake output is 0 at every edge
       where the logic behind it is in reset and that a ready is 1 at the
       fifth edge after reset. ``crossing`` resets the unit in each cycle
       of a configuration transfer.
   * - DR-10
     - Plain as-of join with one new inner record for each outer record.
       The lower bound is 0, so nothing was evicted until the window was
       full, and the pass of record k took k / 16 steps, about 128 cycles a
       record on average.
     - serious
     - An as-of pass starts at the larger of the head and tail - B, and the
       head moves there.
     - ``window`` runs 66,000 plain as-of records in 66,000 cycles.
       ``cases`` replays asof_long_run.
   * - DR-11
     - Band mode, full window, outer record n waiting for an insertion. The
       count-only pass for n ended with a last word from every slice, so
       the top retired n before its real pass ran.
     - serious
     - A count-only pass is marked by ``bcast_count``, takes no credit and
       returns dead counts only, with no match word.
     - ``window`` runs count-only passes and checks the ``PASSES`` counts
       and the results exactly. ``cases`` replays count_only_pass.
   * - DR-12
     - 1,600 live records. While pass n reads all 16 banks for 100 cycles,
       17 insertions for n + 1 arrive, and the 17th meets a full write
       register with no way to stall, because ``ins_`` has no ready.
     - serious
     - The ingest mirrors every write register from the steps and
       insertions that it issues and holds an insertion while its bank's
       register is full.
     - ``positions`` runs a stale pass at every bank index with insertions
       waiting, and ends with a band join whose count-only pass holds
       insertions behind full write registers. ``cases`` replays
       long_pass_inserts and held_insertions, which is that join as a
       directed case. A count made once in an uncommitted copy of the
       bench found 232 cycles with an insertion held on a full register,
       all in that join (Run record: code coverage of the bench, section
       2), and it is not a kept test. The mutant run of the top at
       ``128dbc5`` (``signoff run signoff/mju.toml --only mutants``)
       catches the mirror's check held at 0 (mutant 101) with
       ``positions`` (same record, section 3). ``make unit-tests`` runs
       the ingest's unit bench, whose ``stall`` test runs this case with
       1,600 live records and fails unless an insertion waits for a write
       register. No result of that target is recorded yet.
   * - DR-13
     - An as-of join followed by a band join. A mode copy at the top,
       sampled at the new join, turned the last as-of words into band
       pairs. A dropped last outer record in as-of mode gave an extra
       no-match beat.
     - serious
     - ``orec_`` carries the mode and a present bit, which the top keeps
       for each sequence number. An entry without a record gives only the
       end beat.
     - ``ring`` switches modes in both directions while the previous
       join's words are still buffered, and ``order`` drops the last outer
       record of as-of joins, whose end marker then gives only the end
       beat. ``cases`` replays mode_change.
   * - DR-14
     - The top's IR-drop run counted 2 of the 22 SRAMs (10 mW), or 6 when
       it looked inside the ingest, and never the 16 window banks (80 mW).
       A mesh that just met 2% under that load could exceed 3% in total.
     - serious
     - The top's IR analysis loads each partition's M6 pins with the
       partition's full power, its cell power plus 5 mW for each SRAM
       (Flegetonte-MJU Specification, section 6).
     - The ``ir`` check of the top's whole sign-off run S16 (K27b) reads
       1.11% on VDD and 1.71% on VSS, within the top's 2% share, after
       the top's grid over the partitions and register files and its bump
       model were changed (Run record: the causes behind S13 and F5, runs
       K26 and K27, sections 3 and 7). The same check had read 12.6% on
       VDD in S5 (second pass) and 2.20% in S13 (K25e).
   * - DR-15
     - East outputs at SS. The slice pins see ``clk`` at least 363.7 ps
       after the port and the top's registers trail the slices' by at least
       21.3 ps, so the top's mean arrival is at least 385.0 ps even with no
       slice tree. The plan gives the port delays no clock latency, so
       ``pair_*`` has 889 - 25 - 400 = 464 ps from the port edge, and the
       output flop needs 385.0 + 64 + 30 = 479 ps for clock,
       clock-to-output and port buffer, or 498 ps with 5% OCV on the clock
       path (Flegetonte-MJU Specification, sections 4.1, 5.5 and 7). The
       ingest's ready outputs keep 889 - 25 - 355 - 378.0 x 1.05 - 64 - 45
       = 3 ps for the ingest's own tree.
     - minor
     - None needed in the design. The top's port delays already count from
       the unit's mean register arrival (Flegetonte-MJU Integration Notes,
       section 5), so the accelerator must clock the scan engines and the
       result writer in phase with that mean. The specification's section 7
       did not say so, and the reading took the port edge.
     - The ``slack`` check of the top's whole sign-off run S16 (K27b)
       times the ``pair_*`` outputs at SS with extracted parasitics. Each
       of its 199 setup misses starts at one of two registers inside the
       top (the merge's selection state and a match buffer's read
       pointer), so no ``pair_*`` output is among them, and its ``clocks``
       check, which holds the port registers to the register mean,
       passes (Run record: the causes behind S13 and F5, runs K26 and
       K27, section 7). The worst ``pair_*`` slack of S16 is not
       recorded. S5 read +200.5 ps at ``pair_data[152]``, on the second
       pass's floorplan.
   * - DR-16
     - ``bcast_`` and ``ins_`` into ``u_slice0`` at FF. The ingest's
       registers lead the top's by 2.1 ps and the slices' trail it by 3.0
       to 4.6 ps, so the ingest launches up to 6.7 ps before the slice
       captures, and the top up to 4.6 ps before on ``match_ready`` and
       ``rst_n``. The slice's 30 ps minimum input delay counts from its own
       mean, so an input that its hold repair closes at 0 ps has -6.7 ps in
       the flat run. The 5% OCV on the ingest's line and the spine, which
       part at the port, comes on top of that, and the plan gives no FF
       arrivals to size it (Flegetonte-MJU Specification, sections 4.1,
       5.5 and 7). The offsets move by 19.4 ps for the ingest and 24 to
       27 ps for the slices between SS and FF, so the clock paths do not
       scale alike as section 7 intends.
     - serious
     - Lower the slice's minimum input delay on the ports driven by the
       ingest and the top by the driver's lead at FF and by 5% of both
       clock paths, which needs the FF pin arrivals in the K10 table. Time
       flat hold at FF on the routed levels. Only the flat hold check was
       made, and the slice's constraints still give 30 ps.
     - Flat run F6b (S16 with S14 and S15) meets hold at FF in func and
       shift, and every slice input with the 30 ps hold budget
       (``bcast_``, ``ins_``, ``match_ready``, ``rst_n``) meets it, the
       closest ``bcast_step`` into ``u_slice0`` at 55.9 ps (Port budgets
       against flat timing, section 1). F3's 34 hold misses were on the
       second pass's layouts. No flat run has read D17 and D18, which S18
       and S19 signed off.
   * - DR-17
     - Ring ports, and every port in shift. A 2.0 ns ring budget lets each
       partition keep 4,000 - 25 - 2,000 = 1,975 ps, so a hop whose two
       ends both meet their budgets has 4,000 - 25 - 2 x 1,975 = 25 ps
       for the top's wire and the skew of the separate ``ring_clk`` tree,
       which the plan does not give. The 5 ns shift budgets leave the same
       25 ps, and ``bcast_`` to ``u_slice1`` runs about 211 um, roughly
       110 ps, so it can miss by 85 ps while the ingest and the slice both
       pass (Flegetonte-MJU Specification, sections 4.1, 5.5 and 7).
     - minor
     - Give each partition a fixed share of these periods and the top the
       rest, as the function budgets do, for example 3.0 ns for ring ports
       and 9.0 ns for every port between partitions in shift, which keep
       975 ps in each partition. It is minor because every partition port
       is registered on both sides (section 3.1).
     - Flat run F6b times every ring hop and every port in shift from
       the launching register to the receiving partition, and every such
       row of its budget tables passes. The latest ring input is
       ``ring_in_data`` of ``u_ingest`` at 683.0 ps against 2.0 ns at SS.
       In shift the same pin is the latest input outside the scan ports,
       against 5.0 ns, and ``scan_in`` of ``u_slice1`` the latest scan
       input, at 5,354.0 ps against 6.0 ns (Port budgets against flat
       timing, sections 1 and 2). Hold is met at FF in both modes. The
       partitions still keep the 2.0 ns and 5 ns budgets, so the fix was
       not made.
   * - DR-18
     - The plan's 8 um channel between the slice columns takes the turns of
       506 wires into the slices' side pins on each side of the spine
       (``bcast_`` 180, ``ins_`` 142, ``crd_`` and ``dead_`` 23,
       ``match_`` of the west slice 161) on 385 derated vertical tracks
       (131%).
     - serious
     - The channel is 12 um wide, as built since the first top floorplan
       (506 of 578 tracks, 88%), and section 5.2 now gives every channel's
       width. The slices' side pins stay at the spine end.
     - The layout check ``channels`` on K27b finds 13 plain channels of
       6.00 to 12.00 um. On this floorplan K22's global route overflowed
       where the spine meets this channel, and K24, with each bus led
       along a channel of its own, has no overflow (Run record: the top's
       global and detailed route, sections 2 to 4). K27b's global route
       has no overflow, its detailed route ends with no violation, and
       S16's ``routing`` and ``drc`` checks pass (Run record: the causes
       behind S13 and F5, runs K26 and K27, section 7).
   * - DR-19
     - Section 5.7 said the step and insertion buses (about 450 bits) fit
       the 12.3 um of rows under the banks on M2 and M4 alone. Recounted,
       those layers give 397 to 431 tracks (105% to 113%).
     - minor
     - Section 5.7 counts M6 in those rows too (about 580 tracks, 78%) and
       keeps the per-lane-pair selection as the fallback should the
       global route keep overflow over the banks.
     - The slice's global route (run D10).
   * - DR-20
     - The slice's cut table counted seven M2 tracks a row and the whole of
       M6, where section 5.3 counts six and the power straps take about
       15% of M6. Recounted, bank 2 had 1,226 nets on about 1,970 tracks.
     - minor
     - The table counts six usable M2 tracks, the router's own derates and
       M6 less its straps (bank 2 at 62%).
     - The cut count on D10's global placement gives bank 2 1,288 nets
       on 2,065 derated tracks (62%), and the slice's global routes G14
       and D10 end with no overflow (Run record: the 108 um slice,
       sections 2 and 3). The slice's ``routing`` check passes in S14
       and S18.
   * - DR-21
     - The 3 um of rows in the west strip hold two flops a row, so the
       345 west port registers would need about 86 um of height at 54%,
       far beyond the 30 um of wire in the partition's 200 ps share.
     - minor
     - The port registers of the west pins stand in the rows under bank 0
       as well (section 5.7), and the port skew check holds them to the
       register mean.
     - The ``clocks`` and ``slack`` checks of the slice's whole sign-off
       runs S14 (D15) and S18 (D17), both of which pass.
   * - DR-22
     - The ingest's ``orec_`` and ``ret_`` pins face the north channel over
       0.15 um only once the ingest spans the die's height.
     - minor
     - They stand at the north end of the ingest's east edge and turn north
       in the 12 um channel (section 5.2).
     - K24's global route uses 162 of the north channel's 442 tracks
       (37%) with no overflow (Run record: the top's global and detailed
       route, section 4). K27b's global route has no overflow, its
       detailed route ends with no violation, and S16's ``routing`` and
       ``drc`` checks pass (Run record: the causes behind S13 and F5,
       runs K26 and K27, section 7). No record counts the ``orec_`` and
       ``ret_`` wires apart.
   * - DR-23
     - The mirrored south row of slices puts its M4 side pins half a track
       (24 nm) off the top's M4 grid when the north row's are on it.
     - minor
     - None. The detailed router reaches off-track pins with a jog.
     - K27b's detailed route, with the south row mirrored, ends with no
       violation after 11 rounds, and S16's ``routing`` and ``drc``
       checks pass (Run record: the causes behind S13 and F5, runs K26
       and K27, section 7).
   * - DR-24
     - The requirements name a 256-bit outer broadcast, and the plan's
       spine count takes ``bcast_`` at 180 wires without saying why.
     - minor
     - Section 5.4 says what the step bus carries: the band's bounds and
       the step's control fields. The outer payload stays in the top's
       store.
     - The bench of the top's whole sign-off run S16, and ``signoff run
       signoff/mju.toml --only lock,design,bench,mutants,coverage`` in the
       CI function lane of the dry run at ``dc3e915``, both passed.
   * - DR-25
     - Section 5.4 said every macro is placed R0 or MY, which is untrue of
       the assembled layout, where the mirrored slice row turns its banks
       to MX and R180.
     - minor
     - Section 5.4 gives the orientations within each level and in the
       assembled layout.
     - The layout checks (``make layout-checks``, orientation items) count
       each level's macros and require every one to be R0 or MY, the
       slice's west bank of a pair MY and its east bank R0, and at the top
       ``u_ingest``, ``u_slice0`` and ``u_slice1`` R0 and ``u_slice2`` and
       ``u_slice3`` MX. They passed on the final databases of K27b, D17 and
       D18, and their selftest fails on a copy of the top with ``u_slice2``
       turned to R0. The banks' MX and R180 in the assembled layout follow
       from the two and are not read on their own, because the top holds
       the slice as an abstract view.
