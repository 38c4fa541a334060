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
as-of reduction and sends one 256-bit joined pair a cycle.

![Routed top over its five partitions (K27b)](runs/images/mju_route.png)

Both partitions are signed off. The slice (D12b) and the ingest (D13) each
give SIGNOFF PASS with 28 checks passed, in the whole sign-off runs S10 and
S9 (runs/fifth_pass.rst), and both rebuilt from a clean checkout by the
committed flow (D15, D16) pass again in S14 and S15
(runs/clean_rebuild.rst). Their ECO and final stages run again under the
current ECO (D17, D18) pass in S18 and S19. The design as a whole is not
signed off.

The top's last whole sign-off run, S16 on K27b, fails on two items: setup
at SS misses by 57.0 ps on 199 endpoints, and 5 pins exceed the 320 ps slew
limit (worst 379.2 ps). Detailed route, DRC, LVS, clocks and IR drop (1.11%
VDD, 1.71% VSS of the top's 2% share) pass there. The failing paths run
from clk_free registers into the gated output stage, whose clock leaves
arrive about 100 ps earlier. The flow now moves clocks for such paths at
the tree stage and in the ECO (flow/mju/useful_skew.tcl,
runs/top_closure.rst, sections 9 and 10). K28 reached +0.58 ps setup and
+3.1 ps hold in the slack check of its sign-off run S20, which ran only
slack, electrical and clocks. S20 failed on slew at the ECO's halfway load
buffers and on port skew at registers whose gate the tree stage had
delayed; the flow no longer does either. K29, built with those fixes, read
-66.3 ps after its ECO (K29b), because hold buffers for FIFO data paths
into the delayed output registers sit on the merge path, and it was not
signed off. Flat timing
(F6b, on S16) meets every port budget with the budget figures counted
from the derated reference on both sides of each boundary (doc/budgets.rst),
meets hold at FF in both modes, and misses setup by the same 57.0 ps. The
picture above is K27b. The RTL is frozen at `28b5123` (see RTL freeze
below).

## Targets and measured results

Figures come from the runs named in the last column (runs/runs.rst). Paths
that touch an SRAM rest on its typical-only view, and the top's figures rest
on the partitions' abstract views, so both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compare rate, sustained as-of | at least 3.96 a lane a cycle | 3.9935 | whole sign-off of `mju_slice` and `mju_ingest` (bench), S10, S9 |
| First pair after acceptance | at most 20 cycles | 15 | S10, S9 |
| Bench mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | CI function lane, `128dbc5` |
| Bench coverage | 90% of lines and of branches | 99.68% and 99.27% | CI function lane, `128dbc5` |
| Setup at SS, routed, extracted | 0 ps | slice +1.5 ps, ingest +9.2 ps, top -57.0 ps (sign-off; +0.58 ps in S20's slack check of K28r1, a run that failed slew and port skew) | S18, S15, S16, S20 |
| Hold at FF, routed, extracted | 0 ps | slice +5.1 ps in function and shift, ingest +7.2 ps, top +0.05 ps (sign-off) | S18, S15, S16 |
| Detailed route | no violation | 0 at every level (sign-off `routing` and `drc`) | S14, S15, S16 |
| SLVT share | at most 35% of cells | slice 9.8%, ingest 10.3%, top 6.5% | layout checks on D15, D16, K27b |
| Starting utilization | 54% in every level | slice 55.4%, ingest 52.2%, top 54.3% | layout checks on D15, D16, K27b |
| Plain channels | at most 12 um | 6.00 to 12.00 um, 13 channels | layout checks on K27b |
| Static IR drop | 3% in all | slice 0.62%, ingest 0.58% of their 1% shares; top 1.11% (VDD) and 1.71% (VSS) of its 2% share (sign-off `ir`) | S14, S15, S16 |
| Flat timing across levels | targets above | setup -57.0 ps at SS, hold met at FF in both modes; every port budget met (worst margins 15.4 ps setup, 13.7 ps hold); two slice registers 31.8 ps from the clk mean in shift against 30 ps | F6b |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | PASS at `mju_slice` and `mju_ingest` (28 passed each, on their clean rebuilds and again after their ECO reruns); FAIL at the top (24 passed; slack and electrical open) | S14, S15, S18, S19, S16 |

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
placed slice, the ingest netlist and the top netlist. It prints `N passed,
N failed` and took about 8 minutes on 15 cores in the dry run of a clean
clone at `dc3e915` with an empty HOME (13 passed, 0 failed).

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the function checks of `signoff` on the top |
| `make slice-place`, `make ingest-place`, `make mju-place` | a level through detailed placement, each stage kept in build/ and redone only when the content of its inputs changes |
| `make slice-report`, `make ingest-report` | worst paths, utilization and SLVT share of a placed level |
| `make xcheck` | four-state Icarus simulation of the RTL after reset |
| `make scan-shift-slice`, `make scan-shift-ingest`, `make scan-shift-top` | gate-level flush of every scan chain of a placed level |
| `make slice-final`, `make ingest-final` | a partition through clock tree, global and detailed route, the ECO stage (extraction, repair rounds and threshold swaps, flow/eco.mk), fill, final report and GDS |
| `make slice-eco ECO_FROM_ROUND=n` (also `mju-eco`) | the ECO stage resumed at round n from the database and extraction that round n-1 left, then its threshold swaps (flow/eco.mk); the stage and the final stage after it run again even though their inputs are unchanged |
| `make mju-final`, `make mju-gds` | the top over the partitions' views (`ABSTRACT_SOURCE` sets the partition stage they come from), with one ECO repair round and useful skew at the tree stage and in the ECO (flow/mju/mju.mk, flow/mju/useful_skew.tcl), and its layout merged with theirs |
| `make abstract-views` | each partition's LEF and its Liberty view for each corner, one OpenROAD session a corner |
| `make signoff` | every level to GDS, the whole `signoff run` of each and the project's own checks (scripts/signoff.sh), for hours, outside CI |
| `make flat-timing`, `make flat-budgets`, `make layout-checks` | flat timing of the assembled unit, the per-port budget table, utilization, SLVT share, channels and macro and partition orientations |
| `make model-test` | unit tests of the reference model |
| `make handoff` | the hand-off views of every level into build/handoff (doc/handoff.rst) |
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

The RTL is frozen at `28b5123`, the last commit that changed rtl/, for the
first full pass recorded in runs/full_pass.rst. A later change to rtl/ needs
a reason from a report, a review or a failing test, given in its commit
message. Coverage and mutants run in CI from this freeze on.

## Open items

- The top is not signed off. Its last whole sign-off run S16 (K27b) misses
  setup by 57.0 ps at SS and has 5 pins over the slew limit. The useful
  skew of the tree stage and the ECO reached +0.58 ps setup on K28r1 but
  with slew and port skew misses (S20), and K29 with those fixed read
  -66.3 ps after its ECO, with hold buffers for FIFO data paths into the
  delayed output registers on the merge path (runs/top_closure.rst,
  sections 9 and 10; signoff/pending).
- Flat timing misses the same setup path and, in shift mode, two slice
  registers stand 31.8 ps from the unit's mean clock arrival against 30 ps.
- Release 1.0 is being made from a clean checkout of `23b58f7`
  (runs/release_1_0.rst). Its partitions pass again (S21, S22); the top's
  part of the run had not finished at this commit.
