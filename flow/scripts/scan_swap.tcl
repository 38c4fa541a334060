# =============================================================================
# scan_swap.tcl - swap plain flops for scan flops
# =============================================================================

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt in odb as the SDFH
# of the same drive and threshold. Both have QN only, so the function is kept
# with SE low. SI stays open until the chains are stitched after placement.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set name   [$inst getName]
        set origin [$inst getOrigin]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        $scan_flop setOrigin {*}$origin
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![regexp {^(SDFH|ICG)} $master_name] && ![$master isBlock]} {
        lappend refused "[$inst getName] ($master_name)"
    }
}

# A flop that has no scan twin would break a chain
if {[llength $refused]} {
    utl::error FLW 921 "no scan twin for [llength $refused] flops: [lrange $refused 0 9]"
}
utl::info FLW 922 "swapped $swapped flops for scan flops"
