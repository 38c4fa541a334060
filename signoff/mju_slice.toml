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
