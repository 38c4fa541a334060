# =============================================================================
# placed_views.tcl - netlist and estimated parasitics of a placed level
# =============================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(VIEW_FOLDER)
file mkdir $out/layout $out/parasitics

write_verilog $out/layout/final.v

# Placement estimates stand in for extraction until the level is routed. The
# kit has one RC set, so both corners get the same file.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
