# =============================================================================
# place_macros.tcl - macro placement from the level's slots
# =============================================================================

source $::env(FLOOR_DATA)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macros by master, in instance name order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_slots]} {
    utl::error FLW 911 "[llength $macros] instances of $macro_master for [llength $macro_slots] slots"
}

# The pins stand on M4 at multiples of the M4 track pitch from the first
# one. A macro whose first pin lies off the track grid left some pins
# without a path in detailed routing (DRT-0255), so each macro goes down to
# the nearest row that puts its pins on the tracks.
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set track_pitch  [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
proc first_pin_center {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    error "no signal pin on [$master getName]"
}
proc on_tracks {y pin} {
    upvar track_origin origin track_pitch pitch
    set offset [expr {fmod($y + $pin - $origin, $pitch)}]
    return [expr {$offset < 1e-4 || $pitch - $offset < 1e-4}]
}

# Slots snap to the site and row grid of the core
foreach name $macros slot $macro_slots {
    lassign $slot x y orientation
    if {$orientation ni {R0 MY}} {
        utl::error FLW 912 "$name: orientation $orientation, but the pins need R0 or MY"
    }
    set master [[$block findInst $name] getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$y eq "top"} {
        set y [expr {$core_y1 - $height}]
    }
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    set pin [first_pin_center $master]
    for {set rows 0} {$rows < 32 && ![on_tracks $y $pin]} {incr rows} {
        set y [expr {$y - $row_height}]
    }
    if {![on_tracks $y $pin]} {
        utl::error FLW 914 "$name: no row within 32 puts its pins on the M4 tracks"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    utl::info FLW 913 "$name at ($x, $y) $orientation"
}
