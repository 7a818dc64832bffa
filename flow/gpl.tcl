source flow/load.tcl
read_db $build_dir/4_scan.odb
estimate_wires
read_constraints constraints/func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
lassign $tie_low tie_low_cell tie_low_pin
lassign $tie_high tie_high_cell tie_high_pin
repair_tie_fanout $tie_low_cell/$tie_low_pin
repair_tie_fanout $tie_high_cell/$tie_high_pin

global_placement -density $place_density

# registers far from their D driver. The placer pulls a product register
# toward the adder it feeds, which holds most of its pins, and so leaves
# the long wire on the path into it, the one with less slack. Such a
# register is moved onto its driver, before the chains are stitched in
# the order of the registers' places.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set pulled 0
set pulled_distance 0.0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    if {$net eq "NULL"} {
        continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [$data getAvgXY] found x y
    lassign [$source getAvgXY] found source_x source_y
    set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
    if {$distance < $register_pull_distance} {
        continue
    }
    set name [$inst getName]
    set data_slack [get_property [sta::find_pin $name/D] slack_max]
    set output_slack [get_property [sta::find_pin $name/QN] slack_max]
    if {"INF" in [list $data_slack $output_slack]} {
        continue
    }
    if {$data_slack < $register_pull_slack && $output_slack - $data_slack >= $register_pull_margin} {
        $inst setLocation {*}[[$source getInst] getLocation]
        incr pulled
        set pulled_distance [expr {$pulled_distance + $distance}]
    }
}
puts [format "registers moved onto their D driver: %d, %.0f um of D wire" $pulled $pulled_distance]

# scan chains: the flops are cut into vertical strips of equal count, one
# chain a strip, which runs up its western half and down its eastern half
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]

# the synchronizer's first stage is the flop whose D comes from rst_n,
# directly or through an inverter
proc flops_fed_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_fed_by [$output getNet]]
                }
            }
        }
    }
    return $found
}
set first_stages [flops_fed_by [[$block findBTerm rst_n] getNet]]

# the first stage is moved to the rst_n pin before legalization, so that
# the asynchronous reset has a short wire to it
set pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set core [$block getCoreArea]
foreach inst $first_stages {
    $inst setLocation [$pin xMin] [$core yMin]
}

set count [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set order [lmap entry $order {lindex $entry 0}]

    # never end a chain on the synchronizer's first stage
    if {[lindex $order end] in $first_stages} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
            $output connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
    puts "scan chain $chain: $length flops"
}

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# supplies of the tie cells. The cells are not on their rows yet, so the
# pins are checked by net here and the rails after detailed placement.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 20} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins unconnected"
}

check_constraints

write_db $build_dir/5_gpl.odb
