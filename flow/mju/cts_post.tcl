# =============================================================================
# cts_post.tcl - top tree balance, register file clocks and repair
# =============================================================================

# Register file clock pins on the register tree
# Each pin gets a buffer of its own beside the file, fed from the net two
# tree buffers ahead of its register's leaf. Hung on the leaf net itself,
# the two files' pins stretched one leaf of the free tree over 90 um of the
# column, and its registers saw up to 102 ps of clock slew at TT. Fed one
# level up, the files were clocked 40 to 50 ps after the top's register
# mean and their write data missed hold by 28.8 ps.
proc tree_net_above {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
            return [[[$candidate getInst] findITerm A] getNet]
        }
    }
    return $net
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count  0
foreach tap $::register_file_taps {
    lassign $tap iterm register
    set source [tree_net_above [tree_net_above [[$register findITerm CLK] getNet]]]

    set name  register_file_clock_[incr count]
    set inst  [odb::dbInst_create $block $master ${name}_buffer]
    set net   [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $iterm connect $net

    # Placed 4 um west of the file's pin edge
    set pin [$iterm getBBox]
    $inst setLocation [expr {[[[$iterm getInst] getBBox] xMin] - 4 * [$block getDbUnitsPerMicron]}] [$pin yMin]
    $inst setPlacementStatus PLACED
}
global_connect

# Long leaf wires
# Leaf buffers stood up to 71 um from their registers, and the leaves of
# the output stage spanned up to 143 um of the column's height. On the tree
# stage of K19 this cut the clk register pins over 60 ps at SS from 119
# (150.6 ps) to 26 (110.9 ps), before the balance and repair.
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl

# Column leaves
# The east column is 24 um wide and its registers spread along its height.
# A leaf of u_output.spare split once at 50 um still spanned 49 um and read
# 68.5 ps of clock slew at TT (S13). Two more passes split leaves down to
# 30 um. The halves of each pass are renamed first, because a pass names
# its copies after the buffer and net that it splits.
set ::leaf_split_span_um 30.0
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach inst [$block getInsts] {
        if {[string match *_split [$inst getName]]} {
            $inst rename [$inst getName]_$pass
        }
    }
    foreach net [$block getNets] {
        if {[string match *_split [$net getName]]} {
            $net rename [$net getName]_$pass
        }
    }
    clock_leaves_repair
}
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Balance against the partitions
# -----------------------------------------------------------------------------

# A partition's registers see its clock pin's arrival plus the insertion
# delay of its own tree, which its view gives as the earliest and latest
# clock tree path. The top's lines are set so that the top's gated and free
# registers each meet the slices' registers, and the ingest's line so that
# its registers meet the slices', each on the mean of the slow and fast
# corners. The gates are then balanced among themselves and the lines set
# again.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(MJU_ROOT)/flow/mju/clock_balance.tcl
estimate_parasitics -placement

set clock_groups [list clk_top [list except $::free_registers] clk_free [list only $::free_registers]]
balance_lines clk $clock_groups clk_ingest {clk_west clk_east}
for {set pass 0} {$pass < 3} {incr pass} {
    if {![balance_gates clk]} {
        break
    }
}
balance_lines clk $clock_groups clk_ingest {clk_west clk_east}
balance_lines ring_clk {ring_top {all {}}} ring_ingest {ring_west ring_east}

# Port budgets count from the mean register clock arrival once the tree
# exists, so the constraints are read again
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_partition_balance clk
report_partition_balance ring_clk
report_register_file_clocks clk

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Useful skew
# -----------------------------------------------------------------------------

# The gated output stage reads the merge's selection state, the FIFO heads
# and the register files through up to 17 cells, and its gate and leaves sat
# about 100 ps ahead of those launching clk_free leaves: K27b's worst paths
# ran from _21198_ to u_output.merged and the gate's enable, -0.4 ps on this
# stage's estimate and -57.0 ps routed (S16). The gates, leaves and register
# file ports that end the worst paths are moved later here, towards 60 ps of
# setup slack, which covers most of the loss from this estimate to the
# routed extraction (K27 and K27b lost 50 to 75 ps). Registers on port
# paths stay within 30 ps of the register mean (flow/mju/useful_skew.tcl).
# On K27b's tree stage the loop took 7 steps (the merged, spare and record
# gates, both register files' read clocks and one free leaf) and left
# +11.5 ps at the enable of the presented gate, whose output registers
# drive the pair ports. The constraints are
# read after each step, because the port budgets count from the register
# mean, which the moves shift. The moves follow the first repair, since
# before it the worst path is one that no clock move helps (-514.8 ps on
# K28's first tree stage, where the loop took no step), and a second repair
# mends the hold paths that they shorten.
source $::env(MJU_ROOT)/flow/mju/useful_skew.tcl
useful_skew_run 60.0 16 {estimate_parasitics -placement; source $::env(FLOW_SDC)}
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_partition_balance clk
report_partition_balance ring_clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
