# =============================================================================
# cts_post.tcl - macro clocks, propagated constraints and repair after the tree
# =============================================================================

# Macro clock pins on the register tree
# Each pin gets a buffer of its own, placed near the pin and fed from the net
# two buffers ahead of the register's leaf. Hung on the leaf net itself, the
# pin sat at the end of a long leaf wire, about 200 ps after the registers.
# Fed two levels up, the SRAM is clocked a little before its registers,
# which its 50 ps input hold and its 218 ps read both need.
proc tree_net_above {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return $net
}

# A register behind a clock gate leads up to the gate's branch, and an SRAM
# hung there took the gated clock, which the equivalence check of the slice
# caught on its four banks. Such a pin is fed from the gate's free clock.
proc free_clock_net {net} {
    set above $net
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach candidate [$above getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            incr ::gates_passed
            return [free_clock_net [[$driver findITerm CLK] getNet]]
        }
        if {![string match BUF* $master]} {
            return $net
        }
        set above [[$driver findITerm A] getNet]
    }
    return $net
}

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count  0
set ::gates_passed 0
foreach tap $::macro_clock_taps {
    lassign $tap iterm flop
    set source [free_clock_net [tree_net_above [tree_net_above [[$flop findITerm CLK] getNet]]]]

    set name  sram_clock_[incr count]
    set inst  [odb::dbInst_create $block $buffer ${name}_buffer]
    set net   [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $iterm connect $net

    # Placed 8 um out from the macro's pin edge, clear of its pin access
    set pin    [$iterm getBBox]
    set macro  [[$iterm getInst] getBBox]
    set offset [expr {8 * [$block getDbUnitsPerMicron]}]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {max([[$block getCoreArea] xMin], [$macro xMin] - $offset)}]
    } else {
        set x [expr {min([[$block getCoreArea] xMax] - $offset, [$macro xMax] + $offset)}]
    }
    $inst setLocation $x [$pin yMin]
    $inst setPlacementStatus PLACED
}
utl::info FLW 943 "$count macro clock pins joined the register tree, $::gates_passed clock gates passed"
global_connect

# Long leaf wires: registers above the leaves, leaf buffers away from their
# registers (clock_leaves.tcl), legalized before the branches are measured
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
detailed_placement
global_connect

# Port budgets count from the mean register clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
