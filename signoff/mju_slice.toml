# =============================================================================
# mju_slice.toml - sign-off configuration of mju_slice
# =============================================================================

include = "signoff/mju_slice.limits.toml"
design  = "designs/mju_slice.json"

[files]
synth = "build/mju_slice/results/asap7/mju_slice/base/1_2_yosys.v"
odb   = "build/mju_slice/results/asap7/mju_slice/base/6_final.odb"
gds   = "build/mju_slice/results/asap7/mju_slice/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mju_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mju_slice_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The partition's own budgets, derived from the floorplan in the
# specification: every partition port is registered inside, so a boundary
# path keeps 225 ps inside the partition and leaves the rest of the period to
# the top wire and the other side
[[timing.port]]
name       = ["ring_in_*", "ring_out_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports carry data only in shift, and keep half the core period in
# function, the ring-domain chain tail too
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Inputs change no sooner than 30 ps after the clock, the register and port
# buffer of the partition that drives them
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.030, 0.664]
output_ns = [0.0, 0.664]

# Shift mode gives every port half the tester's period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "a strap tied at the top, read in both clock domains and never changed"
