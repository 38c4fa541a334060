# =============================================================================
# mju.toml - sign-off configuration of mju
# =============================================================================

include = "signoff/mju.limits.toml"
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
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
