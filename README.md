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

![Routed top over its five partitions, release 1.0 (K31)](runs/images/mju_route.png)

Release 1.0 is commit `23b58f7`, made by one `make signoff` from a clean
checkout (runs/release_1_0.rst), and the table below gives its figures. The
machine's `signoff` command is the project's sign-off tool, and only its
SIGNOFF PASS counts. The release's partitions were signed off: the slice
(D19) and the ingest (D20) each gave SIGNOFF PASS with 28 checks passed in
S21 and S22, as their earlier clean rebuilds did (S14, S15, S18, S19). The
release's top was not.

The top (K31) fails its whole sign-off run S23 on setup, slew and a
pending row. Setup at SS misses by 27.1 ps on 185 endpoints, on paths from
a copy of the outer store's pointer (``_21198_``) through a 55-load buffer
net to the FIFO occupancy registers, whose clk_free leaves the routed tree
clocks earlier. Six pins exceed the 320 ps slew limit at SS (worst
464.6 ps). The clocks check passes every item, port skew included, and
fails only because its pending row no longer had a miss; that row is
removed after the release. Hold, detailed route, LVS and IR drop pass.

Closure of the top stopped under the three-attempt rule: the ECO's clock
moves (K27c), useful skew at the tree stage and in the ECO (K28, K29) and
hold delay on branches with setup room (K30) each missed setup, for the
causes given in runs/top_closure.rst, sections 8 to 11.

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
band joins with a steady step of one to four positions carry one pair a
cycle (`7a7ba6b`). The partition netlists do not change with the RTL, but
the clock layers change every layout. In the layout pass of these
changes (runs/defect_pass.rst) the ingest is signed off again (S25 at
`32fd1b7`, SIGNOFF PASS with 28 checks passed); the slice and the top are
not signed off at the current commit. The figures below are release 1.0's
unless their last column names a later run.

## Targets and measured results

Figures come from the release run at `23b58f7` and the runs named in the
last column (runs/runs.rst, runs/release_1_0.rst). The bench rows are also
those of the current RTL, whose CI run at `9539176` gives the same compare
rate and first-pair figure. Paths
that touch an SRAM rest on its typical-only view, and the top's figures rest
on the partitions' abstract views, so both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compare rate, sustained as-of | at least 3.96 a lane a cycle | 3.9935 | whole sign-off runs of the release (bench), S21, S22, S23 |
| First pair after acceptance | at most 20 cycles | 15 | S21, S22, S23 |
| Bench mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 19 of 20, slice 27 of 30 and 18 of 20 (`signoff run --only mutants` at `7a7ba6b`); ingest 26 of 30 and 18 of 20 | S25 for the ingest |
| Bench coverage | 90% of lines and of branches | 99.69% and 99.28% | CI function lane, `9539176` |
| Setup at SS, routed, extracted | 0 ps | ingest +6.6 ps (S25); release: slice +1.5 ps, top -27.1 ps on 185 endpoints | S25; S21, S23 |
| Hold at FF, routed, extracted | 0 ps | ingest +5.2 ps (S25); release: slice +5.1 ps in function and shift, top +1.7 ps | S25; S21, S23 |
| Slew at SS | at most 320 ps | met in both partitions; 6 top pins over (worst 464.6 ps) | S21, S22, S23 |
| Detailed route | no violation | 0 at every level (sign-off `routing` and `drc`) | S21, S22, S23 |
| SLVT share | at most 35% of cells | slice 9.8%, ingest 10.4%, top 6.1% | layout checks of the release run |
| Starting utilization | 54% in every level | slice 55.4%, ingest 52.2%, top 54.3% | layout checks of the release run |
| Plain channels | at most 12 um | 6.00 to 12.00 um, 13 channels | layout checks of the release run |
| Static IR drop | 3% in all | slice 0.62%, ingest 0.58% of their 1% shares; top 1.11% (VDD) and 1.71% (VSS) of its 2% share (sign-off `ir`) | S21, S22, S23 |
| Flat timing across levels | targets above | setup -27.1 ps at SS (the top's own path of S23), hold met at FF in both modes (0.8 ps); every port budget met (worst margins 5.7 ps setup, 5.0 ps hold, doc/budgets.rst); two slice registers 38.3 ps from the clk mean in shift against 30 ps | F7 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | PASS at `mju_ingest` at `32fd1b7` (28 passed); the slice and the top not signed off at the current commit; release: PASS at `mju_slice` (28 passed), FAIL at the top (26 passed; slack and electrical open) | S25; S21, S23 |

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
prints `N passed, N failed`; the dry run of a clean clone at `22c3e13` with
an empty HOME gave 15 passed, 0 failed in about 15 minutes, on 15 cores
that two layout runs shared.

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
| `make mju-final`, `make mju-gds` | the top over the partitions' views (`ABSTRACT_SOURCE` sets the partition stage they come from), with one ECO repair round and useful skew at the tree stage and in the ECO (flow/mju/mju.mk, flow/mju/useful_skew.tcl), and its layout merged with theirs |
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

- The layout pass of the four mends and of the merge buffer's ready
  (runs/defect_pass.rst) has signed off the ingest (D28c, S25) but not the
  slice or the top. The slice's bank 3 now stands at the east edge, so
  that one 55 um channel holds lanes 2 and 3, the pass FIFO and the merge,
  and the east port registers are held beside their pins (`8e8dd7c`).
  With it the global route stage of the slice takes about 25 minutes with
  no overflow in any route, and its repair ends at -5.3 ps setup and
  -13.4 ps hold (D30, against -7.7 and -56.2 ps in D26). Routed, D30 reads
  -109.9 ps: nets from the as-of selection in the lanes 0 and 1 channel to
  the pass FIFO run around banks 1 and 2 through the rows under them on
  M2 to M4, driven by BUFx2 repeaters, and its ECO stage and threshold
  swaps end at -25.1 ps setup and +2.6 ps hold. D31 gives the slice's
  global routes critical-net preference and resistance-aware layer
  assignment (`-critical_nets_percentage 10 -resistance_aware`): +5.2 ps
  setup and +5.1 ps hold after the global route stage's repair, and
  -46.9 ps setup and -0.5 ps hold routed, -36.5 ps and +4.6 ps after its
  ECO round and threshold swaps (the slice's flow at `bf63781`). Its worst
  paths run through the merge's winner select and the lane 3 record gate,
  and its ECO's incremental reroute gives the repaired nets no preference,
  so they detour again; a second round whose reroute had that preference
  (T22, a trial not committed) reached -23.2 ps. Synthesis merges the registers of `match_last` and
  `crd_pass`, and the placement hook holds that register at the west pin,
  so `match_last` crosses the slice (-14.6 ps in the sign-off run S26 of
  D30, which passed every other check but `slack` and `record`).
  The top was built only over tree-stage views (K32, K33). Every level
  must then be built, signed off and timed flat again; `make signoff` has
  not run at the current commit.
- The top is not signed off. In the release's sign-off run S23 (K31) it
  misses setup at SS by 27.1 ps on 185 endpoints and has 6 pins over the
  320 ps slew limit (signoff/pending). Closure stopped under the
  three-attempt rule, with the causes and the next steps in
  runs/top_closure.rst, sections 8 to 11: the clk_free leaves of the worst
  paths stand far apart after routing, and the outer store's pointer
  reaches its far loads through one slow buffer stage.
- Flat timing of the release (F7) misses the same setup path, and in shift
  mode two slice registers stand 38.3 ps from the unit's mean clock
  arrival against 30 ps. Every partition port meets its budget.
