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

![Placed slice with its four banks, the two pairs back to back and the match stage at the east end](runs/images/mju_slice_place.png)

The design is not signed off. The ingest is routed in detail with no
violation (run D3 of `5039823`, setup -12.0 ps at SS and hold -14.3 ps at FF
from its extracted parasitics), and its finishing stage and GDS were running
when this state was recorded, so no whole sign-off run exists yet at any
level. The ECO stage keeps the routed database as it is, because its repair
route failed (runs E1, E2). The slice now holds each lane's data registers
and word FIFO beside its bank pins during global placement, which cut a
15-round global route of its placement from 3,275 to 6 units of overflow,
but the global route after the clock tree still did not converge (G11,
runs/slice_congestion.rst). The top's global route converged with the 12 um
ingest channel, and its clock tree stage now stops in hold repair at the
partition boundaries (-144.1 ps, runs/top.rst). The RTL is not frozen (see
Open items).

## Targets and measured results

Figures come from the runs named in the last column (runs/runs.rst). Timing
before routing uses the flow's estimate of parasitics and the SRAMs'
typical-only views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compare rate, sustained as-of | at least 3.96 a lane a cycle | 3.9935 | CI dry run at `5039823` (`make ci`, 13 passed) |
| First pair after acceptance | at most 20 cycles | 15 | CI dry run at `5039823` |
| Bench mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | CI function lane, `128dbc5` |
| Bench coverage | 90% of lines and of branches | 99.68% and 99.27% | CI function lane, `128dbc5` |
| Setup at SS, placed, `mju_slice` | 0 ps | -13.2 ps (`crd_pass`) | `make slice-report` at `126e0cb` |
| Setup at SS, placed, `mju_ingest` | 0 ps | +0.2 ps | `make ingest-report` at `126e0cb` |
| Setup at SS, after the tree, `mju_slice` | 0 ps | -39.8 ps, hold at FF +1.5 ps | T12, `659bb0b` |
| Setup and hold, routed `mju_ingest` | 0 ps | -12.0 ps at SS, -14.3 ps at FF, 0 DRC violations in routing | D3 at `5039823` (ECO stage's extraction) |
| Setup at SS, after the tree, `mju_ingest` | 0 ps | -27.5 ps, hold at FF +4.9 ps | clock tree stage at `5039823` |
| Setup and hold, top after the tree | 0 ps | -42.3 ps, -43.1 ps (K5); hold repair stopped at -144.1 ps (K9) | runs/top.rst |
| SLVT share | at most 35% of cells | slice 8.0%, ingest 12.8% | placement reports at `126e0cb` |
| Starting utilization | 54% in every level | slice 55.2% (`659bb0b`), ingest 55.2% (`126e0cb`) at global placement | `make slice-check`, `make ingest-check` |
| Plain channels | at most 12 um | 6 to 12 um | flow/mju/floorplan.tcl |
| Static IR drop | 3% in all | not run | open |
| Flat timing across levels | targets above | -84.4 ps setup at SS, -80.4 ps hold at FF, on views after the tree | F2 (runs/own_checks.rst) |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | not run: no level had its GDS in time | open |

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
N failed` and took 20 minutes on 15 cores in the dry run at `f55c24f`.

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the function checks of `signoff` on the top |
| `make slice-place`, `make ingest-place`, `make mju-place` | a level through detailed placement, each stage kept in build/ and redone only when the content of its inputs changes |
| `make slice-report`, `make ingest-report` | worst paths, utilization and SLVT share of a placed level |
| `make xcheck` | four-state Icarus simulation of the RTL after reset |
| `make scan-shift-slice`, `make scan-shift-ingest`, `make scan-shift-top` | gate-level flush of every scan chain of a placed level |
| `make slice-final`, `make ingest-final` | a partition through clock tree, global and detailed route, the ECO stage, fill, final report and GDS |
| `make mju-final` | the top over the partitions' views (`ABSTRACT_SOURCE` sets the partition stage they come from) |
| `make signoff` | every level to GDS, the whole `signoff run` of each and the project's own checks (scripts/signoff.sh), for hours, outside CI |
| `make flat-timing`, `make flat-budgets`, `make layout-checks` | flat timing of the assembled unit, the per-port budget table, utilization, SLVT share and channels |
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

- Only the ingest is routed (D3). The slice's global route after the clock
  tree overflows over bank 2 even with its lane registers and word FIFOs
  placed beside the banks (runs/slice_congestion.rst), and the next step is a
  per-pair as-of selection and head merge in the RTL. The top's tree stops
  in hold repair at the partition boundaries (runs/top.rst).
- The ECO stage's repair is off (ECO_REPAIR=0), since its detailed route
  failed on the routed ingest (E2).
- Whole sign-off runs, flat timing of the routed levels, the budget table on
  extracted parasitics and IR drop wait for the routed databases.
- The RTL is not frozen. The slice's match stage may still be split per lane
  pair if its floorplan alone does not clear the route over the banks.
- Setup after the tree misses by 25 to 30 ps on a few paths in each
  partition (the slice's `crd_pass`, the ingest's `rst_n` into the stream
  ready flops), which the global route repair and the ECO stage address.
- The levels are larger than the cell estimates of the specification (slice
  27,605, ingest 34,894, top 13,813 cells at synthesis), and the die grew
  from about 378 x 198 um to 536.17 x 205.2 um, the slice to 205.09 x 90 um (runs/partitions.rst,
  doc/spec.rst).
- The slice keeps four lanes although three come nearer its cell estimate
  (runs/lanes.rst).
- The open rows with their figures are in signoff/pending.
