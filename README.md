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

![Placed top level over the placed partitions](runs/images/mju_place.png)

The design is not signed off. This state is the trial netlist: the full-size
RTL and testbench, constraints by mode, and every level placed with scan flops
at the real clock. No level has been routed, so no whole sign-off run exists.

## Targets and measured results

Figures come from the runs named in the last column (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compare rate, sustained as-of | at least 3.96 a lane a cycle | 3.9935 | bench `test=workload`, `9a40f6d` |
| First pair after acceptance | at most 20 cycles | 15 | bench `test=workload`, `9a40f6d` |
| Bench mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | CI function lane, `128dbc5` |
| Bench coverage | 90% of lines and of branches | 99.68% and 99.27% | CI function lane, `128dbc5` |
| Setup at SS, placed, `mju_slice` | 0 ps (trial target about -45 ps) | 0.0 ps | R1, `make slice-place` at `3a9956a` |
| Setup at SS, placed, `mju_ingest` | 0 ps | -2.7 ps | R2, `make ingest-place` at `3a9956a` |
| Setup at SS, placed, `mju` | 0 ps | -35.8 ps (outer store write data) | R3, `make mju-place` at `3a9956a` |
| Hold at FF | 0 ps | not measured after a clock tree | open |
| SLVT share | at most 35% of cells | slice 7.9%, ingest 9.8%, top 6.5% | R1 to R3 |
| Starting utilization | 54% in every level | 54% set in every level | flow settings, `make slice-check` |
| Plain channels | at most 12 um | 6 to 12 um | flow/mju/floorplan.tcl |
| Static IR drop | 3% in all (2% top, 1% each partition) | not run | open |
| Flat timing across levels | targets above | not run | open |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | not run: no routed database | open |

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
N failed` and takes about 25 minutes on 15 cores.

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the function checks of `signoff` on the top |
| `make slice-place`, `make ingest-place`, `make mju-place` | a level through detailed placement, each stage kept in build/ and redone only when the content of its inputs changes |
| `make slice-report`, `make ingest-report` | worst paths, utilization and SLVT share of a placed level |
| `make xcheck` | four-state Icarus simulation of the RTL after reset |
| `make scan-shift-slice`, `make scan-shift-ingest`, `make scan-shift-top` | gate-level flush of every scan chain of a placed level |
| `make model-test` | unit tests of the reference model |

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

## Open items

- Clock trees, routing, GDS and a whole sign-off run of every level. The
  first clock tree runs of the slice stopped in hold repair (RSZ-0060,
  runs/partitions.rst).
- Flat timing across the levels, the per-port budget table and IR drop.
- The levels are larger than the cell estimates of the specification (slice
  27,605, ingest 34,894, top 13,813 cells at synthesis), and the outline grew
  from about 378 x 198 um to 526.77 x 205.2 um (runs/partitions.rst).
- The slice keeps four lanes although three come nearer its cell estimate
  (runs/lanes.rst).
