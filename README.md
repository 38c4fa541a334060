# Flegetonte-MJU

Flegetonte-MJU is the band and as-of merge join unit of a time-series database
accelerator, in ASAP7 at 1.125 GHz (889 ps). It joins two key-sorted streams
of 128-bit records (64-bit timestamp key, 64-bit payload). In band mode every
outer record pairs with each inner record whose key lies within programmed
offsets, and in as-of mode with the nearest inner record at or before its key.
The unit is the top `mju` with five hardened partitions: the ingest
`u_ingest` (stream buffers, order check, bounds, window controller) and four
window slices `u_slice0` to `u_slice3` that hold a 4,096-record window in 16
banks and compare 16 pairs a cycle. The top merges the matches, finishes the
as-of reduction and sends up to one 256-bit joined pair a cycle.

![Routed top over its five partitions, release 1.1 (K38, whose database is K36b's byte for byte)](runs/images/mju_route.png)

Release 1.1 is commit `f065eb6`, made by one `make signoff` from a clean
checkout (runs/release_1_1.rst). The machine's `signoff` command is the
project's sign-off tool, and only its SIGNOFF PASS counts. Release 1.1
gives SIGNOFF PASS at every level: the slice D33 (S31, 28 checks passed),
the ingest D34 (S32, 28 passed) and the top K38 (S33, 29 passed), and the
project's own checks and flat timing across the levels (F10) pass, so the
design is signed off by the project's rule: one such run from a clean
checkout with SIGNOFF PASS at every level and every own check passing.
Release 1.0
(`23b58f7`, runs/release_1_0.rst) signed off its partitions but not its
top.

Four defects of release 1.0 are mended since in the RTL and the flow, each
with a test that failed before its mend. Every handshake's receiving side
waits 31 of its own cycles after its reset, so that both resets asserted
together leave the reset configuration (`089b287`). LANES is set once for
the unit in the package `mju_pkg` and reaches every partition (`1d6f20e`).
A band beat that ends its outer record retires it in the same cycle, so
that the east port carries one pair a cycle where each outer record pairs
with the last inner record of the one before and one new one (`f3a7f49`).
Each level's clock tree stage estimates clock wires on the layer from which
its global route starts the clock nets, M5 for the top and the slice and M4
for the ingest (`089b287`, `6c15812`). That holds the settings only: the
detailed routes of the slice's clock nets (D26) put 53% of their wire on
M2 to M4, 26.0 ohm/um by the kit's layer table against 19.3 on M5. The
top's match word buffers raise `match_ready` while the words left, the
words that their last three readies may still bring and one more fit, so
band joins with a steady step of one to four positions, but no more than
each record's pairs, carry one pair a cycle (`7a7ba6b`).

The layout pass of these changes (runs/defect_pass.rst) built every level
again. The slice (D31f: bank 3 at the east edge, critical-net preference in
its global routes, and strong drivers on the long nets of its worst paths
in its ECO) gives SIGNOFF PASS at `b2c3e7b` with 28 checks passed, +15.3 ps
setup and +5.1 ps hold (S27). The ingest (D28c) gives SIGNOFF PASS at
`32fd1b7` and again at `b2c3e7b` with 28 checks passed, +6.6 ps setup and
+5.2 ps hold (S25, S28). The top K36b is K35's route over their final
views with the ECO hook of `86c4543`, which delays the output stage's early
port registers and the ingest's `ring_clk` pin and gives strong drivers to
the channel repeaters over the slew limit. It gives SIGNOFF PASS with 29
checks passed, +0.7 ps setup and +2.0 ps hold (S30). Flat timing across the
levels (F9, over S27, S28 and S30) meets setup, hold, every port budget and
its own port skew check in both modes. The top built again from
synthesis in a clean clone over the partitions' final databases (K37, at
`b4200d8`) gives K36b's final database byte for byte. The release 1.1 run
then built every level from a clean checkout: D33's and D34's netlists,
DEF and SPEF equal D31f's and D28c's, and K38's final database equals
K36b's, so the figures below are those of this pass and of the release.

## Targets and measured results

Figures come from the runs named in the last column (runs/runs.rst,
runs/release_1_1.rst): the whole sign-off runs S31 (slice, D33), S32
(ingest, D34) and S33 (top, K38) of the release 1.1 run at `f065eb6`,
and the project's own checks and flat timing (F10) of the same run. Each
reads the figures of S27, S28 and S30 (runs/defect_pass.rst), whose
databases the run built again. Paths that touch an SRAM rest on its typical-only view, and the
top's figures rest on the partitions' abstract views, so both are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compare rate, sustained as-of | at least 3.96 a lane a cycle | 3.9935 | bench of S31, S32, S33 |
| First pair after acceptance | at most 20 cycles | 15 | S31, S32, S33 |
| Bench mutants | 26 of 30, 14 of 20 control | slice 27 of 30 and 18 of 20, ingest 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | S31, S32, S33 |
| Bench coverage | 90% of lines and of branches | 99.69% and 99.28% | S33 |
| Setup at SS, routed, extracted | 0 ps | slice +15.3 ps, ingest +6.6 ps, top +0.7 ps | S31, S32, S33 |
| Hold at FF, routed, extracted | 0 ps | slice +5.1 ps, ingest +5.2 ps, top +2.0 ps | S31, S32, S33 |
| Slew at SS | at most 320 ps | slice 318.4 ps, ingest 315.2 ps; top no pin over a limit, closest the partition input `u_slice2/bcast_upper[28]` at 149.3 ps against its 150 ps | S31, S32, S33 |
| Detailed route | no violation | 0 at every level (sign-off `routing` and `drc`) | S31, S32, S33 |
| SLVT share | at most 35% of cells | slice 10.6%, ingest 13.7%, top 5.7% | `make layout-checks` on D33, D34, K38 |
| Starting utilization | 54% in every level | slice 55.3%, ingest 52.7%, top 55.5% (east column) | `make layout-checks` |
| Plain channels | at most 12 um | 6.00 to 12.00 um, 13 channels | `make layout-checks` |
| Static IR drop | 3% in all | slice 0.42% (VDD) and 0.55% (VSS), ingest 0.58% and 0.57% of their 1% shares; top 1.11% (VDD) and 1.71% (VSS) of its 2% share | S31, S32, S33 |
| Flat timing across levels | targets above | setup +0.7 ps at SS (the top's own path), hold +0.4 ps at SS and +0.5 ps at FF in function and shift; every port budget met (worst margins 12.2 ps setup, 11.4 ps hold, doc/budgets.rst); port registers within 25.0 ps of the unit's mean against 30 ps | F10 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | PASS at `mju_slice` (28 passed), `mju_ingest` (28 passed) and `mju` (29 passed), in one `make signoff` from a clean checkout | S31, S32, S33 |

## Using the repository

The tools are those of the machine image: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
Nothing else is installed.

The test command, which CI runs, is:

    make ci

It runs in parallel lanes: `signoff lock`, the reference model's tests, the
four-state reset check with its failing copy, `signoff run signoff/mju.toml
--only lock,design,bench,mutants,coverage`, `mju_slice` through global placement with
the floorplan, stage and scan shift checks, and `signoff run --early` on the
placed slice, the ingest netlist and the top netlist, and the unit benches
with the mutants that they must catch (`make unit-tests unit-mutants`). It
prints `N passed, N failed`; the dry run of a clean clone at `f065eb6` with
an empty HOME gave 15 passed, 0 failed in under 10 minutes, on 15 cores
that the release 1.1 run shared.

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the function checks of `signoff` on the top |
| `make slice-place`, `make ingest-place`, `make mju-place` | a level through detailed placement, each stage kept in build/ and redone only when the content of its inputs changes |
| `make slice-report`, `make ingest-report` | worst paths, utilization and SLVT share of a placed level |
| `make xcheck` | four-state Icarus simulation of the RTL after reset |
| `make scan-shift-slice`, `make scan-shift-ingest`, `make scan-shift-top` | gate-level flush of every scan chain of a placed level |
| `make slice-final`, `make ingest-final` | a partition through clock tree, global and detailed route, the ECO stage (extraction, repair rounds and threshold swaps, flow/eco.mk; the slice's rounds start with strong drivers on the long nets of its worst paths, flow/mju_slice/eco_long_nets.tcl), fill, final report and GDS |
| `make slice-eco ECO_FROM_ROUND=n` (also `mju-eco`) | the ECO stage resumed at round n from the database and extraction that round n-1 left, then its threshold swaps (flow/eco.mk); the stage and the final stage after it run again even though their inputs are unchanged |
| `make mju-final`, `make mju-gds` | the top over the partitions' views (`ABSTRACT_SOURCE` sets the partition stage they come from), with one ECO repair round, useful skew at the tree stage and in the ECO, and ECO steps for early port registers, the ingest's clock lines and slow repeaters (flow/mju/mju.mk, flow/mju/useful_skew.tcl, flow/mju/eco_clock.tcl), and its layout merged with theirs |
| `make abstract-views` | each partition's LEF and its Liberty view for each corner, one OpenROAD session a corner |
| `make signoff` | every level to GDS, the whole `signoff run` of each and the project's own checks (scripts/signoff.sh), for hours, outside CI |
| `make flat-timing`, `make flat-budgets`, `make layout-checks` | flat timing of the assembled unit, the per-port budget table, utilization, SLVT share, channels and macro and partition orientations |
| `make model-test` | unit tests of the reference model |
| `make unit-tests`, `make unit-mutants` | the unit benches of tests/unit, and each bench against the mutants that it must catch |
| `make handoff` | the hand-off views into build/handoff: GDS, netlist, SPEF and SDC of every level, LEF and Liberty of the two partitions only, since the top has none of its own. The SDC files source the sign-off command's sdc.tcl (Flegetonte-MJU Hand-off Views, section 4) |
| `make pin-maps` | the pin maps of doc/pins from the final databases (`PIN_LEVELS` selects the levels) |

`build` may be a link to a folder outside the checkout. `designs/*.json` are
written by `scripts/designs.py`, and `tests/cases/directed.mem` by
`tests/gen_cases.py`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| tb/ | the self-checking top-level testbench and the behavioural models of the two SRAM macros |
| model/ | the reference model of the join, with its unit tests |
| tests/ | the directed cases and their generator, unit benches of each partition |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings per level and the project's own hook scripts (floorplan, macro and pin placement, power grid, scan swap and stitching, clock tree) |
| signoff/ | the sign-off configuration of each level with the locked limits |
| scripts/ | CI, the top netlist for early sign-off, the floorplan, four-state and scan shift checks |
| doc/ | the specification, the interface datasheet, the design review and the integration notes |
| runs/ | the run table, run records and layout pictures |

## RTL freeze

The RTL was frozen at `28b5123` for the first full pass recorded in
runs/full_pass.rst. A later change to rtl/ gives its reason, from a
report, a review or a failing test, in its commit message. Coverage and
mutants run in CI from the freeze on.

## Open items

- The top's margins are thin: +0.7 ps setup at SS in S33, and +0.4 ps of
  flat hold at SS and +0.5 ps at FF in F10, all on the top's own paths.
  One partition input pin, `u_slice2/bcast_upper[28]`, reads 149.3 ps of
  slew against its 150 ps limit.
- The slice's routed timing rests on its ECO: its worst routed paths run
  from the lanes of one channel over banks 1 and 2 to the as-of selection
  and back (runs/defect_pass.rst, section 13), and the ECO gives their
  long nets BUFx12f drivers. The slice's slowest pin reads 318.4 ps
  against the 320 ps slew limit. Selecting within each lane pair would
  halve those crossings; it is a change to the RTL and was not made.
- Each ECO detailed route of the slice and the top stopped once with
  DRT-1231 at a scan flop pin and routed on the retry (a pending row).
