# =============================================================================
# mju_top_ports.tcl - top-level port budgets, variation and crossings
# =============================================================================

set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The outer store's register files ship a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# clk: west streams
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

set west_inputs [get_ports {outer_valid outer_last outer_key[*] outer_payload[*]
                            inner_valid inner_last inner_key[*] inner_payload[*]}]
set west_outputs [get_ports {outer_ready inner_ready}]

set_input_delay  {*}$core_outside -max 355 $west_inputs
set_input_delay  {*}$core_outside -min   0 $west_inputs
set_output_delay {*}$core_outside -max 355 $west_outputs
set_output_delay {*}$core_outside -min   0 $west_outputs

# -----------------------------------------------------------------------------
# clk: east results
# -----------------------------------------------------------------------------

set east_inputs  [get_ports pair_ready]
set east_outputs [get_ports {pair_valid pair_hit pair_last pair_data[*]}]

set_input_delay  {*}$core_outside -max 400 $east_inputs
set_input_delay  {*}$core_outside -min   0 $east_inputs
set_output_delay {*}$core_outside -max 400 $east_outputs
set_output_delay {*}$core_outside -min   0 $east_outputs

# -----------------------------------------------------------------------------
# clk: north scan
# -----------------------------------------------------------------------------

# The tester's scan pins get half the capturing period in either mode
set scan_budget [expr {$clk_period / 2.0}]

set core_scan_outputs {}
for {set chain 0} {$chain < 24} {incr chain} {
    if {$chain % 4 != 3} {
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}

set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0            [get_ports $core_scan_outputs]

# -----------------------------------------------------------------------------
# ring_clk: south ring
# -----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_budget  [expr {$ring_period / 2.0}]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# -----------------------------------------------------------------------------
# ring_clk: north scan
# -----------------------------------------------------------------------------

# Chain 3 of every level ends in its ring-domain flops, so the outputs of
# chains 3, 7 and so on are timed against ring_clk
set ring_scan_outputs [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15]
                                  scan_out[19] scan_out[23]}]

set_output_delay {*}$ring_outside -max $ring_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0            $ring_scan_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n end at the first stage of their mju_sync
set_input_delay 0 -clock clk [get_ports rst_n]
# Core reset edge seen by its synchronizer within one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset edge, so no hold check
set_false_path -hold -from [get_ports rst_n]

set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Ring reset edge seen by its synchronizer within one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous reset edge, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Ring handshake crossings
# -----------------------------------------------------------------------------

# The count handshake launches request and held data on clk and returns the
# acknowledge on ring_clk. The held data stays stable from the request until
# the acknowledge comes back. In shift the same flops take their scan input,
# so these D paths carry nothing.
set ring_captures [get_pins {*.u_request_sync.stage_first*/D *_xfer.destination_data*/D}]
set core_captures [get_pins {*.u_acknowledge_sync.stage_first*/D}]

# Request and held data reach the ring domain within one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to $ring_captures
# Held data is stable at capture, so no hold check into the ring domain
set_false_path -hold -from [get_clocks clk] -to $ring_captures

# Acknowledge reaches its core synchronizer within one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_captures
# Acknowledge is a level through mju_sync, so no hold check into the core
set_false_path -hold -from [get_clocks ring_clk] -to $core_captures
