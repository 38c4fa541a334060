# =============================================================================
# late_clock.tcl - partition copy with one port register clocked late
# =============================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(MUTATE_DATABASE)

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Register behind the port
# -----------------------------------------------------------------------------

# Follow the port's net through single-output cells to the first cell with a
# clock pin
set net [[$block findBTerm $::env(MUTATE_PORT)] getNet]
set register ""
for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set register $inst
            break
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set next [$output getNet]
            }
        }
    }
    if {$next eq ""} {
        break
    }
    set net $next
}
if {$register eq ""} {
    error "no register behind port $::env(MUTATE_PORT)"
}

# -----------------------------------------------------------------------------
# Delay chain on its clock pin
# -----------------------------------------------------------------------------

set clock_pin [$register findITerm CLK]
set source [$clock_pin getNet]
$clock_pin disconnect

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
set previous $source
for {set stage 0} {$stage < $::env(MUTATE_STAGES)} {incr stage} {
    set inst [odb::dbInst_create $block $buffer late_clock_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block late_clock_net_$stage]
    [$inst findITerm Y] connect $previous
}
$clock_pin connect $previous

puts "late_clock: [$register getName] behind $::env(MUTATE_PORT) clocked through $::env(MUTATE_STAGES) buffers"

file mkdir $::env(MUTATE_OUTPUT)/layout
write_verilog $::env(MUTATE_OUTPUT)/layout/final.v
