source flow/load.tcl
source flow/backend_settings.tcl

# The stage runs in rounds, each a session of its own (flow/backend.mk).
# Round 1 repairs the routed database; a later round reads the database and
# parasitics that the round before wrote and repairs again where they still
# miss. The new nets of a round are judged on placement estimates, which
# can read better than their routes: r19's round 1 left setup at -4.4 ps,
# hold at -5.1 ps and 49 SE pins of leaf gates at up to 349 ps, all found
# only by the extraction after its route.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "8_route" : "9_eco"}]
read_db $build_dir/$input.odb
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
if {$round == 1} {
    extract $build_dir/8_route.odb $build_dir/8_route.spef
} else {
    read_spef -corner ss $build_dir/9_eco.spef
    read_spef -corner ff $build_dir/9_eco.spef
}

# The nets that the repair below changes are estimated again from their
# placement, and every other net keeps its extracted values. Without this
# a net that gave loads to a new buffer kept its old extracted load: in
# r13's last trial a scan input read +17 ps of hold here and -20 ps once routed.
est::set_parasitics_src placement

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
proc clean {} {
    expr {[worst_slack max] >= 0 && [worst_slack min] >= 0 && [sta::max_slew_violation_count] == 0
          && [sta::max_capacitance_violation_count] == 0}
}
set summary $reports_dir/eco_summary.rpt
if {$round == 1} {
    set channel [open $summary w]
    puts $channel "before: [timing_summary]"
    close $channel
} elseif {[clean]} {
    set channel [open $summary a]
    puts $channel "round $round: nothing left to repair"
    close $channel
    puts "eco: round $round, nothing left to repair"
    exit
}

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
# each pin over $eco_clock_slew ps at SS, with the other such pins of its
# net, gets a buffer of its own at their centre, placed below. It adds the
# buffer's delay to those registers, which the repair below sees.
# Pins of a net in order of x, a cluster closed where the next pin would
# take its width plus height over the span. Each item starts with x and y.
proc span_clusters {items span} {
    set clusters {}
    set cluster {}
    foreach item [lsort -real -index 0 $items] {
        set trial [concat $cluster [list $item]]
        set xs [lmap entry $trial {lindex $entry 0}]
        set ys [lmap entry $trial {lindex $entry 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $cluster] && $extent > $span} {
            lappend clusters $cluster
            set trial [list $item]
        }
        set cluster $trial
    }
    lappend clusters $cluster
    return $clusters
}

set groups [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
    if {$slew > $eco_clock_slew} {
        dict lappend groups [[$iterm getNet] getName] $inst
        puts [format "eco: %s CLK %.1f ps at SS on %s" [$inst getName] $slew [[$iterm getNet] getName]]
    }
}

# A slow pin behind a clock buffer of an earlier round is moved back to that
# buffer's input net and gets a buffer beside it, not one behind it: r27's
# round 2 put clkbuf_eco2_010863 behind round 1's clkbuf_eco_110781, and the
# two in series took leaf gate _310587__leaf11's registers to 375.6 ps of
# insertion and the register skew to 91.3 ps. A buffer left with no load is
# removed with its net.
set clock_buffers 0
set unloaded {}
set dbu [$block getDbUnitsPerMicron]
dict for {name insts} $groups {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_eco* [[$driver getInst] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
        foreach inst $insts {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $feed
        }
        if {[llength [$net getITerms]] == 1} {
            puts "eco: [[$driver getInst] getName] has no load left and is removed"
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        } else {
            lappend unloaded $name
        }
    }

    # one buffer a cluster of pins within $eco_clock_span um, at its centre:
    # r27's round 1 gave one buffer to twelve leaf gates over 43 by 33 um of
    # clknet_leaf_21_clk, and seven of them still read up to 59.5 ps
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
    foreach cluster [span_clusters $placed $eco_clock_span] {
        set x 0
        set y 0
        set pins {}
        foreach item $cluster {
            lassign $item ix iy inst
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            lappend pins [get_pins [$inst getName]/CLK]
        }
        set location [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
        insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $location \
            -buffer_name clkbuf_eco[expr {$round == 1 ? "" : $round}]_$clock_buffers \
            -net_name clknet_eco[expr {$round == 1 ? "" : $round}]_$clock_buffers
        incr clock_buffers
    }
}
puts "eco: $clock_buffers clock buffers for [llength [join [dict values $groups]]] register clock pins"

# The SRAMs' clock advance on the extraction (flow/sram_clock.tcl), in the
# first round only: the later rounds' parasitics of new nets are placement
# estimates.
set retimed {}
if {$round == 1} {
    source flow/sram_clock.tcl
    set retimed [retime_sram_clocks $block $summary]
}

# Slew and capacitance with the margin that the sign-off extraction takes
# off the flow's (r11: 358.5 ps in sign-off where the flow read 322.9 ps),
# then setup and hold with a small margin each. Buffers are not removed and
# pins not swapped: either would change a net of a cell whose master and
# place stay the same, which the reroute below would not see. The case
# analysis of func hides the scan_en nets from this repair, as in the tree
# stage: r18's global route read 28 leaf gates' SE pins at up to 385 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

# repair_design judges a net on its own estimate of the wire, which can read
# better than the extraction: in r23's rounds 4 and 5 it found the net of
# nine leaf gates' SE pins at up to 357.5 ps extracted and changed nothing.
# The input pins that still miss, on nets it left alone and so still on
# their extracted values, get buffers of their own: one for each cluster of
# them within $eco_split_span um on a net, at the cluster's centre.
proc slew_violators {file} {
    report_check_types -max_slew -violators -max_count 1000000 > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+(?:\S+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line - pin limit slew slack]} {
            lappend pins $pin $slew
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unparsed line of $file: $line"
        }
    }
    if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
        error "eco: $file lists [expr {[llength $pins] / 2}] slew violations, the timer counts [sta::max_slew_violation_count]"
    }
    return $pins
}

set split_nets [dict create]
foreach {name slew} [slew_violators $reports_dir/eco_split_$round.rpt] {
    # the report leaves out the escapes of the database's bus brackets
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\[ \\[ \] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
        puts "eco: $name at $slew ps is no cell pin, left to the repair"
        continue
    }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        puts "eco: $name at $slew ps is no input pin on a net, left to the repair"
        continue
    }
    dict lappend split_nets [[$iterm getNet] getName] [list $name $slew $iterm]
}
set split_buffers 0
dict for {net members} $split_nets {
    set placed {}
    foreach member $members {
        lassign $member name slew iterm
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name $slew $iterm]
    }
    foreach cluster [span_clusters $placed $eco_split_span] {
        set x 0
        set y 0
        set pins {}
        foreach item $cluster {
            lassign $item ix iy name slew iterm
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            puts [format "eco: %s at %.1f ps on %s" $name $slew $net]
        }
        set location [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
        insert_buffer -buffer_cell $eco_split_buffer -load_pins $pins -location $location \
            -buffer_name eco${round}_split_$split_buffers -net_name eco${round}_splitnet_$split_buffers
        incr split_buffers
    }
}
puts "eco: $split_buffers buffers for the pins of [dict size $split_nets] nets over the slew limit after repair_design"
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal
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
proc route_again {net} {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $::rerouted [$net getName]]} {
        return
    }
    dict set ::rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            route_again [$iterm getNet]
        }
    }
}
# nets that lost a delay buffer of an SRAM's clock chain, and clock nets
# that lost loads to a buffer beside theirs
foreach name [concat $retimed $unloaded] {
    route_again [$block findNet $name]
}
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
puts "eco: [dict size $changed] cells new, resized or moved, [dict size $rerouted] nets to route again"

# The router's first pass on a routed design takes up every net again in
# tiles of 7 by 7 global-routing cells from the die's origin. Where a wire
# ends exactly on a tile's edge on top of a pin of its own net, the tile
# beyond holds the pin and the wire's end but none of the pin's access
# points, and the router stops with DRT-1231 (r13: two scan-enable pins of
# untouched flops). Such nets lose their wires and are routed afresh.
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient ni {R0 MX MY R180}} {
                error "eco: no transform for [$inst getName] in $orient"
            }
            lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

proc tile_edge_pins {block} {
    set grid [[$block getGCellGrid] getGridX]
    set origin [lindex $grid 0]
    set tile [expr {7 * ([lindex $grid 1] - $origin)}]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        # wire ends on a tile edge, as the stretch of the edge they cover
        set ends {}
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                foreach x [list $x1 $x2] {
                    if {($x - $origin) % $tile == 0} {
                        lappend ends [list $layer $x $y1 $x $y2]
                    }
                }
                foreach y [list $y1 $y2] {
                    if {($y - $origin) % $tile == 0} {
                        lappend ends [list $layer $x1 $y $x2 $y]
                    }
                }
            }
        }
        if {![llength $ends]} {
            continue
        }
        foreach iterm [$net getITerms] {
            foreach pin [pin_shapes $iterm] {
                lassign $pin layer px1 py1 px2 py2
                foreach end $ends {
                    lassign $end end_layer x1 y1 x2 y2
                    if {$end_layer eq $layer && $x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
                        lappend found $iterm
                        break
                    }
                }
            }
        }
    }
    return $found
}

set markers 0
if {[dict size $changed]} {
    foreach iterm [tile_edge_pins $block] {
        puts "eco: [[$iterm getNet] getName] ends on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at a tile edge"
        route_again [$iterm getNet]
    }

    # Should another pin still stop the router with DRT-1231, its net loses
    # its wires too and the route starts again, up to three times.
    set route_log $reports_dir/eco_route.log
    for {set attempt 1} {1} {incr attempt} {
        file delete $route_log
        if {![catch {tee -file $route_log [list detailed_route \
                -droute_end_iter $detail_route_iterations -output_drc $reports_dir/eco_violations.rpt -verbose 1]} message]} {
            break
        }
        set channel [open $route_log]
        set text [read $channel]
        close $channel
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt == 3 || ![llength $pins]} {
            error "eco: detailed routing stopped in attempt $attempt: $message"
        }
        foreach {- name} $pins {
            # the database's names keep the escapes that the log shows
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ ""} $name]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: no net on the pin $name of DRT-1231"
            }
            puts "eco: attempt $attempt stopped at $name; net [[$iterm getNet] getName] is routed again"
            route_again [$iterm getNet]
        }
    }
    set markers [detailed_route_num_drvs]
}
write_db $build_dir/9_eco.odb

# timing on the new wires
if {[dict size $changed]} {
    extract $build_dir/9_eco.odb $build_dir/9_eco.spef
} elseif {$round == 1} {
    file copy -force $build_dir/8_route.spef $build_dir/9_eco.spef
}
set channel [open $summary a]
puts $channel "round $round: $clock_buffers clock buffers; $split_buffers buffers on nets over the slew limit after repair_design; [dict size $changed] cells new, resized or moved; [dict size $rerouted] nets routed again; detailed routing left $markers violations"
puts $channel "after: [timing_summary]"
close $channel
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt
