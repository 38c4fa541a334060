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
# timer sees the extraction only once it is read back as SPEF. Without that
# the views carried no wire delay at all, and their clock tree paths read 52
# to 121 ps under the partitions' latency in flat timing of K25e.
file mkdir $folder
if {$stage >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $folder/${level}_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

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

# Register latency
# The top balances its clock lines against the mean latency of each
# partition's registers, which the view's earliest and latest clock tree
# paths do not give (their midpoint read 20 ps over the slice's mean). It is
# measured at the 30 ps slew of a top clock line.
source /opt/signoff/sdc.tcl
set_input_transition 30 [get_ports {clk ring_clk}]
set stream [open $folder/${level}_$corner.latency w]
foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latency [expr {[lindex [dict values $means] 0] * 1e12}]
    puts $stream [format "%-9s %.1f" $clock $latency]
    utl::info FLW 989 [format "%s %s: mean register latency %.1f ps" $level $clock $latency]
}
close $stream

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
