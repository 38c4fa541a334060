# =============================================================================
# abstracts.tcl - partition LEF and Liberty, one corner a session
# =============================================================================

set level    $::env(ABSTRACT_LEVEL)
set corner   $::env(ABSTRACT_CORNER)
set database $::env(ABSTRACT_DATABASE)
set folder   $::env(ABSTRACT_FOLDER)

# -----------------------------------------------------------------------------
# Libraries of this corner
# -----------------------------------------------------------------------------

# Only one corner is loaded, because with several the fast view gets the slow
# clock-to-output and hides hold misses at the top. The lists are the
# partition's own flow settings for that corner, its SRAM view included.
# The typical view serves sign-off's power run, which the flow's two corners
# do not cover.
if {$corner eq "typical"} {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The clocks and derates of the partition, with no driving cell on any input.
# write_timing_model would count a driver's delay into every arc, so the top
# would see it twice.
create_clock -name clk      -period  889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The kit's SRAMs ship a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fake*]

# A database from the tree on carries its clock latency into the model
set stage [string index [file tail $database] 0]
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed database is extracted with the kit's rules, as sign-off does. The
# placement estimate gives the clock tree about 40 ps more latency than the
# routed tree has, which a top balanced to it would carry as a hold miss.
if {$stage >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

file mkdir $folder
set view $folder/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $view

# Input transition limit
# The model's setup and hold checks at the inputs are scalars, taken at the
# slew of the partition's own sign-off (a BUFx4 driver, about 20 ps), so the
# top must not deliver much more. Without a limit in the view, a 210 um net
# into u_slice3 read 1,102 ps there unflagged, and flat timing lost 550 ps
# on it (flat run F4). The top's repair and sign-off read this limit.
set input_slew_limit 150
set stream [open $view]
set text [read $stream]
close $stream
set limited [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : input;)} $text \
                 "\\1\n\\2max_transition : $input_slew_limit;" text]
if {$limited == 0} {
    error "abstracts: no input pin found in $view"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream
utl::info FLW 979 "$view: $limited input pins limited to $input_slew_limit ps"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
