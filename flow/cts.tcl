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

# The tree builder would give the SRAMs a tree of their own and clock them
# some 150 ps before the flops, so their clock pins leave the net here and are hung
# on the register tree once it is built.
set macro_clocks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $macro_masters} {
        dict lappend macro_clocks $inst $iterm
        $iterm disconnect
    }
}
puts "cts: clock pins of [dict size $macro_clocks] SRAMs set aside"

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr none

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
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

lassign [split $clock_upper_layers -] bottom top
create_ndr -name clock_trunk -width "$bottom $trunk_width $top $trunk_width" -spacing "$bottom $trunk_spacing $top $trunk_spacing"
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
# tolerance of the target.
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
    set feed [add_buffer $clock_buffer clkbuf_macro_feed_$index $start $nearest]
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
            set delay [add_buffer $clock_buffer clkbuf_macro_delay_${index}_$round $start [input_net $buffer]]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $delay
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
