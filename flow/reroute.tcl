# Not in the stage chain yet: run by hand with BUILD_DIR pointing at a
# scratch folder that holds 10_leakage.odb and 9_eco.spef. Its trials on
# r12 stopped in detailed routing (runs/r12-router-patches.rst), so it has
# produced no database; final.tcl still reads 10_leakage.odb.
#
# Routed ECO: the last setup, hold and slew misses after the flavour swaps
# of eco.tcl and leakage.tcl are repaired with new and resized cells, which
# are placed among the fixed ones, and only their nets are routed again.
#
# eco.tcl swaps flavours only: a first version rerouted the nets of new and
# resized cells in the same session as an extraction, which drops every
# router patch, the likely cause (not tested again) of the two million
# markers in its first detailed-routing pass.
# Extraction now runs in a session of its own (flow/extract.tcl).

source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/10_leakage.odb
estimate_wires
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_dont_use $dont_use
read_spef -corner ss $build_dir/9_eco.spef
read_spef -corner ff $build_dir/9_eco.spef

set block [ord::get_db_block]

# margins of this stage, in ps and percent
set reroute_electrical_margin 15
set reroute_setup_margin 3
set reroute_hold_margin 3
set reroute_clock_slew 55
set reroute_clock_buffer $clock_buffer

proc worst_slack {side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc timing_summary {} {
    format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" [worst_slack max] [worst_slack min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
set summary $reports_dir/reroute_summary.rpt
set channel [open $summary w]
puts $channel "before: [timing_summary]"
close $channel

# every cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_upper_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -start_incremental

# Register clock pins with a slow edge: sign-off allows 60 ps at TT, and
# r11 had 18 pins over it, the reset synchronizer's two flops on long nets
# of the tree's second level and others at the far end of long leaf nets.
# The flow's slew at SS read 3% above sign-off's at TT on these pins, so
# each pin over $reroute_clock_slew ps at SS, with the other such pins of
# its net, gets a buffer of its own at their centre, placed below. It adds
# the buffer's delay to those registers, which the repair below sees.
set groups [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
    if {$slew > $reroute_clock_slew} {
        dict lappend groups [[$iterm getNet] getName] $inst
        puts [format "reroute: %s CLK %.1f ps at SS on %s" [$inst getName] $slew [[$iterm getNet] getName]]
    }
}
set clock_buffers 0
dict for {net insts} $groups {
    set x 0
    set y 0
    set pins {}
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        lappend pins [get_pins [$inst getName]/CLK]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]]
    insert_buffer -buffer_cell $reroute_clock_buffer -load_pins $pins -location $location \
        -buffer_name clkbuf_eco_$clock_buffers -net_name clknet_eco_$clock_buffers
    incr clock_buffers
}
puts "reroute: $clock_buffers clock buffers for [llength [join [dict values $groups]]] register clock pins"

# Slew and capacitance with the margin that the sign-off extraction takes
# off the flow's (r11: 358.5 ps in sign-off where the flow read 322.9 ps),
# then setup and hold with a small margin each. Buffers are not removed and
# pins not swapped: either would change a net of a cell whose master and
# place stay the same, which the reroute below would not see.
repair_design -slew_margin $reroute_electrical_margin -cap_margin $reroute_electrical_margin
repair_timing -setup -setup_margin $reroute_setup_margin -skip_pin_swap -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $reroute_hold_margin -skip_pin_swap -skip_buffer_removal
set_dont_use $hold_cells

# new and resized cells are placed around the others, which stay put
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        dict set changed $name 1
    }
}

# the nets of every changed cell lose their wires and are routed again
set rerouted [dict create]
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/reroute_congestion.rpt
puts "reroute: [dict size $changed] cells new, resized or moved, [dict size $rerouted] nets rerouted"

# The router can stop with DRT-1231, a pin without an access point, on a
# net that was not touched (r12's trial: the scan enable of
# u_egress.entry_q[50][0], 20% into the first pass). That net then loses
# its wires too, and the route starts again, up to five times.
set route_log $reports_dir/reroute_route.log
for {set attempt 1} {1} {incr attempt} {
    file delete $route_log
    if {![catch {tee -file $route_log [list detailed_route \
            -droute_end_iter $detail_route_iterations -output_drc $reports_dir/reroute_violations.rpt -verbose 1]} message]} {
        break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 5 || ![llength $pins]} {
        error "reroute: detailed routing stopped in attempt $attempt: $message"
    }
    foreach {- name} $pins {
        # the database's names keep the escapes that the log shows
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $name]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "reroute: no net on the pin $name of DRT-1231"
        }
        set net [$iterm getNet]
        puts "reroute: attempt $attempt stopped at $name; net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
}
set markers [detailed_route_num_drvs]
write_db $build_dir/11_reroute.odb

# timing on the new wires, extracted in a session of its own
exec env DB=$build_dir/11_reroute.odb SPEF=$build_dir/11_reroute.spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner ss $build_dir/11_reroute.spef
read_spef -corner ff $build_dir/11_reroute.spef
set channel [open $summary a]
puts $channel "[dict size $changed] cells new, resized or moved; [dict size $rerouted] nets rerouted; detailed routing left $markers violations"
puts $channel "after: [timing_summary]"
close $channel
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/reroute_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/reroute_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/reroute_electrical.rpt
