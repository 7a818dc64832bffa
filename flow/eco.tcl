source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/8_route.odb
estimate_wires
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# extracted parasitics, one set for both corners since the kit has one,
# from a session of its own (flow/extract.tcl), which keeps the router's
# patches in this stage's database
proc extract {db spef} {
    exec env DB=$db SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}
extract $build_dir/8_route.odb $build_dir/8_route.spef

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

# The ECO changes no wire. A first version rerouted the nets of new and
# resized cells, and its detailed route took up every net again, with two
# million violations in its first pass, and repair_timing limited to Vt
# swaps crashed. So cells on the failing setup paths are swapped to SLVT,
# and the last cell ahead of a short hold endpoint to a slower flavour,
# both of which keep each cell's footprint and pins.
proc flavour_of {inst} {
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base tag
    return [list $base $tag]
}

proc setup_slack_of {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# up to five rounds of 500 endpoints, keeping 30 ps of setup slack
set hold_swap_rounds 5
set hold_swap_paths 500
set hold_swap_setup_floor 30
# SLVT is the fastest flavour and RVT the slowest
set slower [dict create SL L L R]
set setup_swaps 0
for {set round 0} {$round < $hold_swap_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $hold_swap_paths -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [[$inst getMaster] getName] in $macro_masters} {
                continue
            }
            lassign [flavour_of $inst] base tag
            if {$tag ne "SL" && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
                replace_cell [sta::find_instance [$inst getName]] ${base}_ASAP7_75t_SL
                incr count
            }
        }
    }
    incr setup_swaps $count
    puts "eco: setup round $round, [llength $paths] failing endpoints, $count cells swapped to SLVT"
    if {!$count} {
        break
    }
}

# Slew and capacitance: the driver of each net with a violating pin goes
# to SLVT, whose stronger drive shortens the edge without a new wire.
with_output_to_variable electrical_report {
    report_check_types -max_slew -max_capacitance -violators
}
set drivers {}
foreach line [split $electrical_report \n] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    set name [lindex $line 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        # a port: its own buffer is the driver or the load, found from the net
        set iterm NULL
        set net [$block findNet $name]
    } else {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "eco: no pin $name in the database, from the line '$line'"
        }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
        error "eco: no net for $name, from the line '$line'"
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set drivers [[$driver getInst] getName] 1
        }
    }
}
set electrical_swaps 0
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] in $macro_masters} {
        continue
    }
    lassign [flavour_of $inst] base tag
    if {$tag ne "SL" && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
        replace_cell [sta::find_instance $name] ${base}_ASAP7_75t_SL
        incr electrical_swaps
    }
}
puts "eco: [dict size $drivers] drivers of slew and capacitance violations, $electrical_swaps swapped to SLVT"

set swapped 0
for {set round 0} {$round < $hold_swap_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count $hold_swap_paths -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set count 0
    foreach path $paths {
        set points [get_property $path points]
        if {[llength $points] < 2} {
            continue
        }
        set pin [get_property [lindex $points end-1] pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] in $macro_masters} {
            continue
        }
        lassign [flavour_of $inst] base tag
        if {![dict exists $slower $tag] || [setup_slack_of $inst] < $hold_swap_setup_floor} {
            continue
        }
        replace_cell [sta::find_instance [$inst getName]] ${base}_ASAP7_75t_[dict get $slower $tag]
        if {[setup_slack_of $inst] < $hold_swap_setup_floor} {
            replace_cell [sta::find_instance [$inst getName]] ${base}_ASAP7_75t_$tag
            continue
        }
        incr count
    }
    incr swapped $count
    puts "eco: hold round $round, [llength $paths] short endpoints, $count cells swapped"
    if {!$count} {
        break
    }
}

lassign [violations] setup hold electrical
set channel [open $summary a]
puts $channel "$setup_swaps cells swapped to SLVT for setup, $electrical_swaps drivers to SLVT for slew and capacitance, $swapped to a slower flavour for hold"
puts $channel [format "after: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup $hold $electrical]
close $channel

# the swaps change no wire, so the parasitics stand
file copy -force $build_dir/8_route.spef $build_dir/9_eco.spef
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt
write_db $build_dir/9_eco.odb
