source flow/load.tcl
read_db $build_dir/3_pdn.odb
estimate_wires

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes an SDFH of the same size and flavour; scan_replace
# cannot be used on ASAP7, so the swap is done on the database
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# clock gates open during shift
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SE]
        $pin disconnect
        $pin connect $scan_enable
        incr gates
    }
}
global_connect

# no flop without a scan twin is left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "[$inst getName] ($master) has no scan replacement"
    }
}
puts "scan: $swapped flops replaced, $gates clock gates enabled by scan_en"

write_db $build_dir/4_scan.odb
