# =============================================================================
# mju.toml - sign-off configuration of mju
# =============================================================================

# The power sources are the modelled bumps' feed points on the M9 straps,
# written by flow/mju/bumps.tcl from the floorplan ('make mju-bumps')
include = ["signoff/mju.limits.toml", "signoff/mju_bumps.toml"]
design  = "designs/mju.json"

[files]
synth = "build/mju/results/asap7/mju/base/1_2_yosys.v"
odb   = "build/mju/results/asap7/mju/base/6_final.odb"
gds   = "build/mju/results/asap7/mju/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mju_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mju_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Scan ports are timed at half the period of their clock in both modes
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Shift mode keeps the functional budgets of the stream and result ports
[[timing.port]]
name      = ["outer_*", "inner_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["pair_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name       = ["ring_in_*", "ring_out_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The partitions' views are those the top was built with, one Liberty file
# a corner, each written in a session of its own from the routed database.
# Only the power run reads the typical one.
[[macro]]
name = "mju_ingest"
lef  = "build/abstracts/mju_ingest.lef"
gds  = "build/mju_ingest/results/asap7/mju_ingest/base/6_final.gds"
lib  = { slow = "build/abstracts/mju_ingest_slow.lib", fast = "build/abstracts/mju_ingest_fast.lib", typical = "build/abstracts/mju_ingest_typical.lib" }

[[macro]]
name = "mju_slice"
lef  = "build/abstracts/mju_slice.lef"
gds  = "build/mju_slice/results/asap7/mju_slice/base/6_final.gds"
lib  = { slow = "build/abstracts/mju_slice_slow.lib", fast = "build/abstracts/mju_slice_fast.lib", typical = "build/abstracts/mju_slice_typical.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
