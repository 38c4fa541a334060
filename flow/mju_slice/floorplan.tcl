# =============================================================================
# floorplan.tcl - mju_slice pin map and bank columns
# =============================================================================

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Offsets run from the spine end of the west and east edges, and from the
# centre of the south edge. Buses are laid out from bit 0.
#   edge   layer  start   pitch  ports
set pin_groups {
    {west  M4     1.2     0.096  {crd_pass crd_lane dead_valid dead_count
                                  bcast_valid bcast_first bcast_last bcast_mode
                                  bcast_count bcast_seq bcast_row bcast_idx
                                  bcast_live bcast_step bcast_lower bcast_upper
                                  ins_valid ins_idx ins_row ins_key ins_payload}}
    {east  M4     1.2     0.096  {match_valid match_ready match_hit match_last
                                  match_offset match_seq match_key match_payload}}
    {south M5     center  0.192  {ring_in_valid ring_in_data scan_in slice_id
                                  rst_n clk ring_clk ring_rst_n scan_en
                                  scan_out ring_out_valid ring_out_data}}
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# One bank per lane, in lane order. The west bank of each pair is mirrored so
# that both face the lane channel between them. The west pair's channel is
# 36 um wide and holds the data registers and word FIFOs of lanes 0 and 1
# (lane_placement.tcl). Bank 3 stands at the east edge, its halo on the core
# boundary, so that the east channel, 55 um wide, holds those of lanes 2
# and 3 together with the pass FIFO and the merge: with bank 3 36 um from
# bank 2 and the merge in a 21 um strip beyond it, the pass FIFO spilled
# into that lane channel, whose 10 um bins stood at 90 to 100% cell density
# beside the banks, and its detailed routes detoured there. The banks stand
# on 12 um of full-width rows along the spine edge, which carry the step and
# insertion buses from the west pins to every lane and the match words to
# the match ports, and leave 6.3 um of rows along the far edge.
#   x (um)   y (um)  orientation
set macro_master fakeram_256x128
set macro_slots {
    {6.08    15.2    MY}
    {58.80   15.2    R0}
    {79.52   15.2    MY}
    {151.70  15.2    R0}
}
