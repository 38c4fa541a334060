# =============================================================================
# write_netlist.tcl - Verilog netlist of a placed database
# =============================================================================

read_db $::env(SCAN_DATABASE)

# Physical-only cells have no function to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist $::env(SCAN_NETLIST) written without [llength $physical] physical-only masters"
