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

# The routed top kept 14 pins up to 336 ps over the kit's 320 ps slew limit
# after its repairs (S13), so the flow's routing and ECO stages repair to a
# lower limit of their own. Sign-off sets no FLOW_SLEW_LIMIT and checks the
# kit's limit.
if {[info exists ::env(FLOW_SLEW_LIMIT)]} {
    set_max_transition $::env(FLOW_SLEW_LIMIT) [current_design]
}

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

# The slices' banks ship a typical view only too. They are timed here only
# where their Liberty is loaded (flat timing, sign-off), because the top's
# flow sees them inside the slice's view, which already carries the derate.
set banks [get_lib_cells -quiet */fakeram_256x128]
if {[llength $banks]} {
    set_timing_derate -early -cell_delay 0.90 $banks
    set_timing_derate -late  -cell_delay 1.10 $banks
}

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

# Every level moves counts or configuration between clk and ring_clk by a
# four-phase handshake with held data. The held data stays stable from the
# request until the acknowledge comes back. In shift the same flops take
# their scan input, so the handshakes keep their functional bounds there.
set core_bound 889
set ring_bound 4000

# Capture flops of the handshakes by level. Flat timing reads this file
# alone, so the partitions' flops are named too, as leaf pins under their
# instances. Those match nothing in the top's own runs, where the partitions
# are macros.
set top_ring_captures {
    u_count_xfer.u_request_sync.stage_first*/D
    u_count_xfer.destination_data*/D
}
set partition_ring_captures {
    u_status.u_counters.u_request_sync.stage_first*/D
    u_status.u_counters.destination_value*/D
    u_ring.u_status_xfer.u_request_sync.stage_first*/D
    u_ring.u_status_xfer.destination_value*/D
    u_ring.u_config_xfer.u_acknowledge_sync.stage_first*/D
}
set top_core_captures {
    u_count_xfer.u_acknowledge_sync.stage_first*/D
}
set partition_core_captures {
    u_status.u_counters.u_acknowledge_sync.stage_first*/D
    u_ring.u_config_xfer.u_request_sync.stage_first*/D
    u_ring.u_config_xfer.destination_value*/D
    u_ring.u_status_xfer.u_acknowledge_sync.stage_first*/D
}

set ring_captures [concat [get_pins -hierarchical $top_ring_captures] \
                       [get_pins -quiet -hierarchical $partition_ring_captures]]
set core_captures [concat [get_pins -hierarchical $top_core_captures] \
                       [get_pins -quiet -hierarchical $partition_core_captures]]

# Request and held data reach the ring domain within one ring period
set_max_delay $ring_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_captures
# Held data is stable at capture, so no hold check into the ring domain
set_false_path -hold -from [get_clocks clk] -to $ring_captures

# Acknowledge, and the configuration request and data of the ingest, reach
# their core synchronizer or register within one core period
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_captures
# Levels through mju_sync and held data, so no hold check into the core
set_false_path -hold -from [get_clocks ring_clk] -to $core_captures
