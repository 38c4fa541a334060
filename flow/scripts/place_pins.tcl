# =============================================================================
# place_pins.tcl - pin placement by interface
# =============================================================================

source $::env(FLOOR_DATA)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Bits of a port in index order
proc port_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            lappend bits [list -1 $bterm_name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 901 "pin map names $name, which is no port of [$block getName]"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set placed {}
foreach group $pin_groups {
    lassign $group edge layer start pitch ports
    set names {}
    foreach port $ports {
        lappend names {*}[port_bits $block $port]
    }

    if {$start eq "center"} {
        if {$edge in {west east}} {
            set middle [expr {($die_y0 + $die_y1) / 2.0}]
        } else {
            set middle [expr {($die_x0 + $die_x1) / 2.0}]
        }
        set start [expr {$middle - $pitch * ([llength $names] - 1) / 2.0}]
    }

    # Pin shapes reach 0.24 um into the die, above the minimum area of M4 and M5.
    set offset $start
    foreach name $names {
        switch $edge {
            west  { set location [list $die_x0 [expr {$die_y0 + $offset}]]; set size {0.24 0.024} }
            east  { set location [list $die_x1 [expr {$die_y0 + $offset}]]; set size {0.24 0.024} }
            south { set location [list [expr {$die_x0 + $offset}] $die_y0]; set size {0.024 0.24} }
            north { set location [list [expr {$die_x0 + $offset}] $die_y1]; set size {0.024 0.24} }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        lappend placed $name
        set offset [expr {$offset + $pitch}]
    }
}

# Every port in the map
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        utl::error FLW 902 "port [$bterm getName] has no place in the pin map"
    }
}
utl::info FLW 903 "placed [llength $placed] pins by interface"
