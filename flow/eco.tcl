source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/8_route.odb
estimate_wires
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_upper_layers

# extracted parasitics, one set for both corners since the kit has one
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}
extract $build_dir/8_route.spef

proc worst_slack {side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc violations {} {
    set setup [worst_slack max]
    set hold [worst_slack min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    return [list $setup $hold $electrical]
}
lassign [violations] setup hold electrical
set summary $reports_dir/eco_summary.rpt
set channel [open $summary w]
puts $channel [format "before: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup $hold $electrical]
close $channel

if {$setup < 0 || $hold < 0 || $electrical > 0} {
    set block [ord::get_db_block]

    # cells as they stand, to find what the repair touched
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental

    # The synchronizer's first stage stands at the rst_n pin, but the
    # inverter ahead of it also feeds the test-mode reset select, which
    # pulled it away. The inverter joins the flop, and a buffer left in its
    # place drives the select.
    set moved {}
    set first [sta::find_instance u_reset_sync.reset_meta\$_DFF_P_]
    if {$first eq "NULL"} {
        error "eco: the synchronizer's first stage is not in the netlist"
    }
    set first [$block findInst [get_full_name $first]]
    set data [[$first findITerm D] getNet]
    set inverter NULL
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
        error "eco: no inverter drives the synchronizer's first stage"
    }
    set others {}
    foreach iterm [$data getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $first} {
            lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    lassign [$inverter getLocation] x y
    if {[llength $others]} {
        insert_buffer -buffer_cell $reset_branch_buffer -net [get_nets [$data getName]] -load_pins $others \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name eco_reset_select -net_name eco_reset_select
    }
    $inverter setLocation {*}[$first getLocation]
    lappend moved $inverter

    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

    # only new and resized cells move in legalization
    set changed {}
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend unchanged $inst
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    foreach inst $moved {
        if {$inst ni $changed} {
            lappend changed $inst
            if {$inst in $unchanged} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # the nets on changed cells lose their wires and are routed again
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
    puts "eco: [llength $changed] cells changed, [dict size $touched] nets routed again"

    detailed_route -droute_end_iter $detail_route_iterations -output_drc $reports_dir/eco_violations.rpt -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        write_db $build_dir/9_eco_violations.odb
        error "the ECO route left $markers violations, listed in $reports_dir/eco_violations.rpt"
    }

    extract $build_dir/9_eco.spef
    lassign [violations] setup hold electrical
    set channel [open $summary a]
    puts $channel "[llength $changed] cells changed, [dict size $touched] nets routed again"
    puts $channel [format "after: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup $hold $electrical]
    close $channel
} else {
    file copy -force $build_dir/8_route.spef $build_dir/9_eco.spef
}

report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/eco_hold.rpt
write_db $build_dir/9_eco.odb
