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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_3"]
reason = "Lockup latch where scan chain 3 passes from the clk flops to its ring_clk tail. It passes the last clk bit while clk is low and holds it over the next rising edge, so the ring flops take it across the skew between the two clock trees."

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.u_sync.stage_first", "u_ring_reset.u_sync.stage_first"]
reason = "Both resets are asserted and released asynchronously at the top's pins. Each reaches only the first stage of its own two-flop synchronizer in mju_reset, and the partitions and the top's logic take the synchronized copy."

# The top's counters go from clk to ring_clk over a four-phase handshake
# with held data
[[crossing]]
scheme = "synchroniser"
from   = ["u_count_xfer.request", "u_count_xfer.acknowledge"]
stages = 2
reason = "Request and acknowledge of the handshake. Each is a register of its own clock that enters a two-flop synchronizer without reset in the other clock."

# The function-mode constraints leave the scan inputs' setup untimed, which
# makes them asynchronous inputs there
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_ingest.scan_in", "u_slice*.scan_in"]
modes  = ["func"]
reason = "The scan inputs carry data in shift mode only, where they are timed at 100 MHz. In function mode scan_en is held low, so every scan flop behind a partition's scan_in takes its D input and the scan input's value is never captured; only its hold stays timed."

[[crossing]]
scheme = "qualified"
from   = ["u_count_xfer.held_data"]
to     = ["u_count_xfer.destination_data"]
reason = "Held data is loaded in the cycle that the request rises and changes again only after the acknowledge has returned low. The destination captures it when its synchronized request is high and its acknowledge low, so the data has been stable for at least two ring_clk cycles by then. After a source reset the next launch waits 31 source cycles, which outlasts a capture still in flight."
