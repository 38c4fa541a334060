# =============================================================================
# floorplan.tcl - mju_ingest pin map and buffer column
# =============================================================================

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Offsets run from the south end of the west and east edges, and from the
# centre of the south edge. Buses are laid out from bit 0. The step band is
# centred on the spine, with the returns of the south slices below it and
# those of the north slices above it.
#   edge   layer  start   pitch  ports
set pin_groups {
    {west  M4     43.4    0.192  {inner_valid inner_ready inner_last inner_key
                                  inner_payload}}
    {west  M4     129.2   0.192  {outer_valid outer_ready outer_last outer_key
                                  outer_payload}}
    {east  M4     76.1    0.096  {crd3_pass crd3_lane dead3_valid dead3_count
                                  crd2_pass crd2_lane dead2_valid dead2_count
                                  bcast_valid bcast_first bcast_last bcast_mode
                                  bcast_count bcast_seq bcast_row bcast_idx
                                  bcast_live bcast_step bcast_lower bcast_upper
                                  ins_valid ins_idx ins_row ins_key ins_payload
                                  crd0_pass crd0_lane dead0_valid dead0_count
                                  crd1_pass crd1_lane dead1_valid dead1_count}}
    {east  M4     182.3   0.096  {ret_valid orec_valid orec_last orec_mode
                                  orec_present orec_seq orec_key orec_payload}}
    {south M5     center  0.192  {ring_in_valid ring_in_data scan_in rst_n clk
                                  ring_clk ring_rst_n scan_en scan_out
                                  ring_out_valid ring_out_data}}
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Key and payload buffers of each stream are stacked beside that stream's
# pins, mirrored so that their pins face the controller to the east.
#   x (um)   y (um)  orientation
set macro_master fakeregfile_128x64
set macro_slots {
    {7.08    20.0    MY}
    {7.08    58.0    MY}
    {7.08    106.0   MY}
    {7.08    144.0   MY}
}
