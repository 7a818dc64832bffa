source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/5_place.odb
estimate_wires
# the platform's clock estimate of 51 ohm/um is about M2's; the tree runs higher
set_wire_rc -clock -layer $clock_wire_layer
read_constraints constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $iterm $x $y]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clock pins are cut along the longer side of their box, in proportion to
# the number of clusters each side needs, until every cluster has at most
# size pins and a box of at most span in width plus height.
proc partition {points size span} {
    set count [llength $points]
    if {$count <= $size && [span $points] <= $span} {
        return [list $points]
    }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set cut [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    return [concat [partition [lrange $sorted 0 $cut-1] $size $span] [partition [lrange $sorted $cut end] $size $span]]
}

proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# The tree builder would give the SRAMs a tree of their own and clock them
# some 150 ps before the flops, so their clock pins leave the net here and are hung
# on the register tree once it is built.
set macro_clocks [dict create]
set free_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $macro_masters} {
        dict lappend macro_clocks $inst $iterm
        $iterm disconnect
    } elseif {[$iterm isInputSignal] && ![is_clock_gate $inst]} {
        lappend free_pins [pin_point $iterm]
        $iterm disconnect
    }
}
puts "cts: clock pins of [dict size $macro_clocks] SRAMs and [llength $free_pins] ungated registers set aside"

# Synthesis gives one clock gate to each enable, however far its registers
# spread, and the tree builder then hangs a subtree of its own below the gate.
# Each gate is cloned here for every leaf cluster of its registers, with the
# same enable and test enable, so that the gates are the leaf stage and
# every register lies the same number of stages from the root.
set gates {}
foreach iterm [loads $clock_net] {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend gates [$iterm getInst]
    }
}
set leaf_gates {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [loads $gated] {
        if {[is_clock_gate [$iterm getInst]]} {
            error "cts: clock gate [[$iterm getInst] getName] behind [$gate getName]"
        }
        lappend points [pin_point $iterm]
    }
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set clusters [partition $points $leaf_cluster_size [expr {round($leaf_cluster_span * $dbu)}]]
    set master [[ord::get_db] findMaster $leaf_gate]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set leaf $gate
            $leaf swapMaster $master
        } else {
            set leaf [odb::dbInst_create $block $master [$gate getName]_leaf$index]
            set net [new_clock_net [$gated getName]_leaf$index]
            [$leaf findITerm CLK] connect $clock_net
            [$leaf findITerm ENA] connect $enable
            if {$test_enable ne "NULL"} {
                [$leaf findITerm SE] connect $test_enable
            }
            [$leaf findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        place_at $leaf {*}[centroid $cluster]
        lappend leaf_gates $leaf
        incr index
    }
}
puts "cts: [llength $gates] clock gates cloned into [llength $leaf_gates] leaf gates"

detailed_placement

# tree to the leaf gates alone; the gated nets get none
clock_tree_synthesis -clk_nets [$clock_net getName] -root_buf $clock_root_buffer -buf_list $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_root_buffer \
    -repair_clock_nets -apply_ndr none

# The trunk from the clock pin to the tree's root is rebuilt of root
# buffers spaced evenly on the line between the two, at most a trunk span
# apart, the first beside the pin, so that the input's driving cell sees a
# short net. The repeaters that the tree builder put there are removed.
set net $clock_net
while {[llength [loads $net]] == 1 && [is_repeater [[lindex [loads $net] 0] getInst]]} {
    set repeater [[lindex [loads $net] 0] getInst]
    set next [output_net $repeater]
    if {[llength [loads $next]] != 1} {
        break
    }
    foreach iterm [loads $next] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $next
}
set root [[lindex [loads $clock_net] 0] getInst]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {round(($core_margin + 0.5) * $dbu)}]
lassign [$root getLocation] end_x end_y
set spans [expr {int(ceil((abs($end_x - $start_x) + abs($end_y - $start_y)) / ($trunk_span * double($dbu))))}]
set net $clock_net
for {set index 0} {$index < $spans} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_trunk_$index]
    set next [new_clock_net clknet_trunk_$index]
    foreach iterm [loads $net] {
        $iterm disconnect
        $iterm connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    place_at $buffer [expr {$start_x + ($end_x - $start_x) * $index / $spans}] [expr {$start_y + ($end_y - $start_y) * $index / $spans}]
    set net $next
}

# The ungated registers take leaf buffers in clusters of the same size,
# each fed from the clock input net of the nearest leaf gate, so that they
# sit at the gates' level.
set leaf_buffers {}
set index 0
foreach cluster [partition $free_pins $leaf_cluster_size [expr {round($leaf_cluster_span * $dbu)}]] {
    lassign [centroid $cluster] x y
    set nearest ""
    foreach gate $leaf_gates {
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $gate
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_leaf_$index]
    set net [new_clock_net clknet_leaf_free_$index]
    [$buffer findITerm A] connect [[$nearest findITerm CLK] getNet]
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
        [lindex $point 0] connect $net
    }
    place_at $buffer $x $y
    lappend leaf_buffers $buffer
    incr index
}
puts "cts: [llength $free_pins] ungated registers on [llength $leaf_buffers] leaf buffers"

# nets of the ungated network, reached from the clock pin through repeaters
proc network_nets {net} {
    set found [list $net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
            lappend found {*}[network_nets [output_net $inst]]
        }
    }
    return $found
}

proc latency {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict exists $arrivals clk ss] ? 1e12 * [dict get $arrivals clk ss] : 0.0}]
}

# every input on the clock network, through repeaters and gates
proc clock_pins {} {
    set found {}
    set pending [list $::clock_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [loads $net] {
            lappend found $iterm
            set inst [$iterm getInst]
            if {([is_repeater $inst] || [is_clock_gate $inst]) && [output_net $inst] ne "NULL"} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

proc slow_clock_pins {} {
    sta::worst_slack_cmd max
    set found {}
    foreach iterm [clock_pins] {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew > $::clock_slew_limit} {
            lappend found [list $iterm $slew]
        }
    }
    return $found
}

# A copy of a clock driver on the same inputs, beside it, takes the half of
# its loads on one side of their box. Placed among its loads instead, the
# copy lengthened the net above, whose driver then needed a copy too.
proc clone_driver {inst index} {
    set net [output_net $inst]
    set points [lmap iterm [loads $net] {pin_point $iterm}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set moved [lrange $sorted [expr {[llength $points] / 2}] end]
    set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_split$index]
    set clone_net [new_clock_net [$net getName]_split$index]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            [$clone findITerm $name] connect $clone_net
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm $name] connect [$iterm getNet]
        }
    }
    foreach point $moved {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $clone_net
    }
    lassign [$inst getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
}

proc add_buffer {master name location input} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $net
}

# The trunk is the path from the clock pin at the southwest corner to the
# root buffer, the one nearest the die center. It gets a wide rule, and in
# routing, like every clock net that clocks no register, the upper layers.
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root ""
set level [list $clock_net]
for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $level {
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {![is_repeater $inst] || [output_net $inst] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$root eq "" || $distance < $root_distance} {
                set root $inst
                set root_distance $distance
            }
            lappend next [output_net $inst]
        }
    }
    set level $next
}
set trunk {}
set net [input_net $root]
while {$net ne $clock_net} {
    set trunk [linsert $trunk 0 $net]
    set net [input_net [driver $net]]
}
set trunk [linsert $trunk 0 $clock_net]

create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk {
    $net setNonDefaultRule $rule
}
lassign [$root getLocation] x y
puts [format "cts: trunk of %d nets to %s at %.1f, %.1f um, %.1f um from the die center" \
    [llength $trunk] [$root getName] [um $x] [um $y] [um $root_distance]]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/func.sdc
detailed_placement
global_connect
estimate_parasitics -placement

# Every clock pin is held to the slew bar here, since the tree is not
# rebuilt later. A driver with pins over it is sized up, and one at its
# largest size is cloned, the clone taking the half of its loads that lies
# on one side, and one with a single load gets a repeater halfway. The root
# is never cloned, since that would fork the trunk. This runs again once
# the SRAMs hang on the tree, and the stage stops if that is not enough.
set clones 0
proc repair_clock_slew {} {
    for {set round 0} {$round < 6} {incr round} {
        set over [slow_clock_pins]
        if {![llength $over]} {
            break
        }
        set drivers {}
        foreach entry $over {
            set driver [driver [[lindex $entry 0] getNet]]
            if {$driver ne "NULL"} {
                dict set drivers [$driver getName] $driver
            }
        }
        set sized 0
        set split 0
        foreach driver [dict values $drivers] {
            set master [[$driver getMaster] getName]
            if {[dict exists $::clock_upsizes $master]} {
                $driver swapMaster [[ord::get_db] findMaster [dict get $::clock_upsizes $master]]
                incr sized
            } elseif {[llength [loads [output_net $driver]]] > 1} {
                if {$driver ne $::root} {
                    clone_driver $driver [incr ::clones]
                    incr split
                }
            } else {
                set load [lindex [loads [output_net $driver]] 0]
                lassign [$driver getLocation] x y
                lassign [pin_point $load] - load_x load_y
                set net [add_buffer $::macro_clock_buffer clkbuf_repeater_[incr ::clones] \
                    [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]] [output_net $driver]]
                $load disconnect
                $load connect $net
                incr split
            }
        }
        puts "cts: [llength $over] clock pins over $::clock_slew_limit ps, [dict size $drivers] drivers, $sized sized up, $split cloned or repeated"
        if {!$sized && !$split} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
repair_clock_slew

# The SRAMs are clocked ahead of the flops by the advance. Their inputs
# have over 300 ps of setup slack and need 50 ps of hold, and their outputs
# gain setup, so the advance takes the place of some 6,000 hold buffers on
# their data pins.
sta::worst_slack_cmd max
set flop_latencies {}
foreach pin [all_registers -clock_pins] {
    set value [latency $pin]
    if {$value > 0} {
        lappend flop_latencies $value
    }
}
set flop_latencies [lsort -real $flop_latencies]
set median [lindex $flop_latencies [expr {[llength $flop_latencies] / 2}]]
set target [expr {$median - $macro_clock_advance}]

# Each SRAM takes its clock through a buffer at the feed and one at its
# pins, from the nearest net of the ungated network that is early enough
# for the pair. Delay buffers beside the first then bring it within the
# tolerance of the target, as many in a round as the shortfall takes at
# the delay of one.
set feeds {}
foreach net [network_nets $clock_net] {
    set pins [loads $net]
    if {![llength $pins]} {
        continue
    }
    set first [lindex $pins 0]
    set value [latency [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]]
    if {$value + $macro_clock_chain < $target} {
        lappend feeds $net
    }
}
if {![llength $feeds]} {
    error "cts: no net of the clock tree is early enough to clock the SRAMs"
}
set index 0
set chains [dict create]
dict for {macro pins} $macro_clocks {
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set nearest ""
    foreach net $feeds {
        set source [driver $net]
        if {$source eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        } else {
            lassign [$source getLocation] x y
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
            set start [list $x $y]
        }
    }
    # a feed far from the pins moves toward them, to keep the slew at the
    # pin buffer within the bar
    lassign $start x y
    set reach [expr {$trunk_span * $dbu}]
    if {$nearest_distance > $reach} {
        set x [expr {round($pin_x + ($x - $pin_x) * $reach / $nearest_distance)}]
        set y [expr {round($pin_y + ($y - $pin_y) * $reach / $nearest_distance)}]
    }
    set feed [add_buffer $clock_root_buffer clkbuf_macro_feed_$index [list $x $y] $nearest]
    set last [add_buffer $macro_clock_buffer clkbuf_macro_$index [list $pin_x $pin_y] $feed]
    foreach iterm $pins {
        $iterm connect $last
    }
    dict set chains $index [list $macro $feed $start [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
    puts [format "cts: %s clocked from %s, %.1f um from its pins" [$macro getName] [$nearest getName] [um $nearest_distance]]
    incr index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

for {set round 0} {$round < $macro_clock_delays} {incr round} {
    set late 1
    dict for {index chain} $chains {
        lassign $chain macro feed start pin
        set sram [latency [get_pins $pin]]
        if {$sram < $target - $macro_clock_tolerance} {
            set late 0
            set buffer [driver $feed]
            set count [expr {max(1, int(($target - $sram) / $macro_clock_step))}]
            for {set step 0} {$step < $count} {incr step} {
                set delay [add_buffer $clock_buffer clkbuf_macro_delay_${index}_${round}_$step $start [input_net $buffer]]
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $delay
            }
        }
    }
    if {$late} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
dict for {index chain} $chains {
    lassign $chain macro feed start pin
    puts [format "cts: %s clocked at %.1f ps, target %.1f ps, the flops' median %.1f ps" [$macro getName] [latency [get_pins $pin]] $target $median]
}

repair_clock_slew
set over [slow_clock_pins]
set channel [open $reports_dir/cts_clock_slew.rpt w]
puts $channel "[llength [clock_pins]] clock pins, [llength $over] over $clock_slew_limit ps at SS"
foreach entry [lsort -real -decreasing -index 1 $over] {
    puts $channel [format "%7.1f ps  %s/%s" [lindex $entry 1] [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName]]
}
close $channel
if {[llength $over]} {
    error "cts: [llength $over] clock pins over $clock_slew_limit ps of slew, see $reports_dir/cts_clock_slew.rpt"
}

tee -quiet -file $reports_dir/cts_skew.rpt {report_clock_skew -setup}
set summary $reports_dir/cts_summary.rpt
tee -file $summary {puts "after the tree"}
set count [llength $flop_latencies]
set channel [open $summary a]
puts $channel [format "flop clock latency: %d pins, earliest %.1f ps, 5%% %.1f, median %.1f, 95%% %.1f, latest %.1f" $count \
    [lindex $flop_latencies 0] [lindex $flop_latencies [expr {$count / 20}]] $median \
    [lindex $flop_latencies [expr {$count * 19 / 20}]] [lindex $flop_latencies end]]
close $channel
tee -file $summary -append {report_worst_slack -max}
tee -file $summary -append {report_tns -max}
tee -file $summary -append {report_worst_slack -min}
tee -file $summary -append {report_tns -min}

write_db $build_dir/6_cts_tree.odb

# The leaf gates' test enables hang on the scan_en nets, which the case
# analysis of func hides from repair: r14's clones left 423 of them at up to
# 782 ps of slew. The case analysis is lifted while those nets are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# timing repair at both corners, setup first
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/cts_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/cts_hold.rpt
tee -file $summary -append {puts "after repair"}
tee -file $summary -append {report_worst_slack -max}
tee -file $summary -append {report_tns -max}
tee -file $summary -append {report_worst_slack -min}
tee -file $summary -append {report_tns -min}
tee -file $summary -append {report_design_area}

write_db $build_dir/6_cts.odb
