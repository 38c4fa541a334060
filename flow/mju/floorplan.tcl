# =============================================================================
# floorplan.tcl - mju partitions, outer store and plain channels
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# The partitions block M1 to M6 and the top's only layer above them, M7, runs
# north to south. Every east-west top wire therefore needs a channel, and the
# ingest's south-edge pins need one below it, so a south channel spans the
# whole die and carries clk and rst_n from the west edge past the ingest.
#   channel              width (um)
set west_channel         6.0
set south_channel        6.0
set spine               12.0
set ingest_channel      12.0
set column_channel      12.0
set widest_plain        12.0

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

proc instances_of {block master_name} {
    set found {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getName] eq $master_name} {
            lappend found [list [$instance getName] $instance]
        }
    }
    return [lsort -index 0 $found]
}

set ingest [lindex [instances_of $block mju_ingest] 0 1]
set slices [lmap entry [instances_of $block mju_slice] {lindex $entry 1}]
set stores [lmap entry [instances_of $block fakeregfile_128x64] {lindex $entry 1}]

if {$ingest eq "" || [llength $slices] != 4 || [llength $stores] != 2} {
    error "floorplan: expected one mju_ingest, four mju_slice and two fakeregfile_128x64"
}

set ingest_width  [expr {[[$ingest getMaster] getWidth]  / double($dbu)}]
set ingest_height [expr {[[$ingest getMaster] getHeight] / double($dbu)}]
set slice_width   [expr {[[[lindex $slices 0] getMaster] getWidth]  / double($dbu)}]
set slice_height  [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set store_width   [expr {[[[lindex $stores 0] getMaster] getWidth]  / double($dbu)}]
set store_height  [expr {[[[lindex $stores 0] getMaster] getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# place_macro rounds a location up to the 48 nm grid, which widened the
# ingest channel to 12.04 um in K15, over the limit of 12 um. The slice
# columns are rounded down to the grid here, so that no channel grows.
proc grid_floor {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

set ingest_x  $west_channel
set ingest_y  $south_channel
set west_x    [grid_floor [expr {$ingest_x + $ingest_width + $ingest_channel}]]
set east_x    [grid_floor [expr {$west_x + $slice_width + $column_channel}]]
set column_x  [expr {$east_x + $slice_width}]
set south_y   $south_channel
set north_y   [expr {$south_y + $slice_height + $spine}]

set north_channel [expr {$die_height - $north_y - $slice_height}]

set column_width [expr {$die_width - $column_x}]

if {$north_channel <= 0 || $north_channel > $widest_plain} {
    error "floorplan: north channel of $north_channel um, plain channels are 0 to $widest_plain um"
}
if {$ingest_y + $ingest_height > $die_height} {
    error "floorplan: mju_ingest is $ingest_height um tall, die $die_height um"
}
if {$column_width < $store_width + 2 * $::env(MACRO_ROWS_HALO_X)} {
    error "floorplan: east column of $column_width um holds no register file"
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

place_macro -macro_name [$ingest getName] -location [list $ingest_x $ingest_y] -orientation R0

# u_slice0 and u_slice1 form the north row, u_slice2 and u_slice3 the south
# row. The south row is mirrored about the x axis, so that the pins of every
# slice face the spine.
#   slice  x        y        orientation
set slots [list \
    [list  $west_x  $north_y  R0] \
    [list  $east_x  $north_y  R0] \
    [list  $west_x  $south_y  MX] \
    [list  $east_x  $south_y  MX]]

foreach slice $slices slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation
}

# -----------------------------------------------------------------------------
# Outer store
# -----------------------------------------------------------------------------

# The key and payload register files stand at the north end of the east
# edge, pins facing west. The outer records arrive there from the north
# channel, so their input registers and the write data sit beside the pins.
# place_macro rounds a location up to the 48 nm grid, which would lift the
# upper file past the core's edge, so the location is rounded down first.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set store_x  [expr {$core_right - $store_width}]
set store_y  [expr {floor(($core_top - $store_height) / 0.048) * 0.048}]

place_macro -macro_name [[lindex $stores 0] getName] \
    -location [list $store_x $store_y] -orientation R0
place_macro -macro_name [[lindex $stores 1] getName] \
    -location [list $store_x [expr {$store_y - $store_height}]] -orientation R0

foreach instance [concat $ingest $slices $stores] {
    $instance setPlacementStatus FIRM
}

puts [format "floorplan: north channel %.2f um, east column %.2f x %.2f um" \
          $north_channel $column_width $die_height]
