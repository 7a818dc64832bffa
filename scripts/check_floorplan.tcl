source flow/settings.tcl
set scan_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/4_scan.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/5_place.odb"}]
set utilization_tolerance 2.0
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "pass $message"
}

proc judge {ok message} {
    if {$ok} {
        pass $message
    } else {
        fail $message
    }
}

proc open_block {file} {
    if {![file exists $file]} {
        error "$file does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# buffers and inverters that repair may have put on a net
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# input pins and ports reached from a net through repeaters
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_repeater [$iterm getInst]]} {
            foreach next [repeater_outputs [$iterm getInst]] {
                lappend found {*}[loads $next]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# flow settings
judge [expr {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}}] \
    "signal routing on $min_routing_layer to $max_routing_layer, within M1 to M7"

# utilization before placement: cells with scan flops, taps and macros over the core
set block [open_block $scan_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.2f%% at the floorplan, target %.1f%% within %.1f points" $utilization $target_utilization $utilization_tolerance]

# the placed design from here on
set block [open_block $place_db]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_x [um [$die dx]]
set die_y [um [$die dy]]
set middle_x [expr {[um [$die xMin]] + $die_x / 2}]
set middle_y [expr {[um [$die yMin]] + $die_y / 2}]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# outline
judge [expr {abs($die_x / $die_y - 1.5) < 0.005}] [format "outline %.2f x %.2f um, 3:2 with the long side horizontal" $die_x $die_y]

# macros: the ten SRAMs, where the floorplan puts them
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] == 10}] "[llength $macros] macros"

set row_height 0.27
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    set y1 [um [$box yMin]]
    set y2 [um [$box yMax]]
    set orientation [$inst getOrient]
    set west [expr {($x1 + $x2) / 2 < $middle_x}]

    judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"

    switch $master {
        fakeram_256x64 -
        fakeregfile_64x64 {
            regexp {lane\D*(\d)} $name -> lane
            set north [expr {$lane < 2}]
            set want_west [expr {$lane % 2 == 0}]
            set want [expr {$want_west ? "MY" : "R0"}]
            judge [expr {$orientation eq $want}] "$name upright, pins towards the center line ($orientation)"
            judge [expr {$west == $want_west}] "$name of lane $lane in the [expr {$want_west ? "west" : "east"}] half"
            if {$north} {
                judge [expr {$core_top - $y2 < $row_height}] "$name flush with the north core edge"
            } else {
                judge [expr {$y1 - $core_bottom < $row_height}] "$name flush with the south core edge"
            }
        }
        fakeram7_128x64 {
            judge [expr {$orientation in {R0 MY}}] "$name upright ($orientation)"
            judge [expr {$core_top - $y2 < $row_height && $x1 < $middle_x && $x2 > $middle_x}] "$name at the middle of the north edge"
        }
        fakeram_256x128 {
            judge [expr {$orientation eq "MY"}] "$name upright, pins facing east ($orientation)"
            judge [expr {$x2 < $middle_x / 2 && $y1 < $middle_y && $y2 > $middle_y}] "$name in the west, across the middle"
        }
    }
}

# keep-outs: no row within a halo of a macro, and a soft blockage in every
# channel between two macros
set halo_dbu [expr {round($macro_halo * $dbu) - 1}]
set intruding 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set m [$inst getBBox]
        if {[$box xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$box xMax] \
                && [$box yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$box yMax]} {
            incr intruding
        }
    }
}
judge [expr {$intruding == 0}] "no row within the $macro_halo um halo of a macro ($intruding found)"

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set channels 0
set covered 0
foreach a $macros {
    foreach b $macros {
        set p [$a getBBox]
        set q [$b getBBox]
        set gap [um [expr {[$q xMin] - [$p xMax]}]]
        set span [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
        if {$gap <= 0 || $gap >= $channel_width || $span <= 0} {
            continue
        }
        incr channels
        foreach box $soft {
            if {[$box xMin] <= [$p xMax] && [$box xMax] >= [$q xMin] && [$box yMax] > max([$p yMin], [$q yMin]) && [$box yMin] < min([$p yMax], [$q yMax])} {
                incr covered
                break
            }
        }
    }
}
judge [expr {$channels > 0 && $covered == $channels}] "soft blockages in $covered of $channels channels between macros"

# pins
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        set side [expr {$x <= 0.5 ? "west" : $x >= $::die_x - 0.5 ? "east" : $y <= 0.5 ? "south" : $y >= $::die_y - 0.5 ? "north" : "inside"}]
        return [list $side $x $y [$layer getName]]
    }
    return {}
}

proc check_pins {label pattern side {low 0.0} {high 1.0}} {
    set bad {}
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        incr count
        lassign [pin_place $name] where x y layer
        set position [expr {$side in {west east} ? $y / $::die_y : $x / $::die_x}]
        if {$where ne $side || $position < $low || $position > $high || [scan $layer M%d] > 7} {
            lappend bad "$name ($where [format %.1f $x] [format %.1f $y] $layer)"
        }
    }
    judge [expr {$count > 0 && [llength $bad] == 0}] "$count $label pins on the $side edge [format {%.0f%%-%.0f%%} [expr {100 * $low}] [expr {100 * $high}]] [lrange $bad 0 3]"
}
check_pins ingress s_axis_* west 0.3 0.7
check_pins egress m_axis_* east 0.3 0.7
check_pins clock clk south 0.0 0.05
check_pins reset rst_n south
check_pins status packet_error south
check_pins {scan enable} scan_en south
check_pins {test mode} test_mode south
check_pins {scan input} scan_in* south 0.0 0.5
check_pins {scan output} scan_out* south 0.5 1.0

# scan: every flop on one of the chains, which are balanced, and no chain
# ends on the reset synchronizer's first stage
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set enables {}
set off_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        fail "[$inst getName] is a $master without scan"
    }
    if {[string match SDFH* $master]} {
        dict set flops $inst 0
    }
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            incr off_enable
        } else {
            dict set enables $inst $enable
        }
    }
}
set reached {}
foreach load [loads $scan_enable] {
    lassign $load kind pin
    if {$kind eq "pin" && [[$pin getMTerm] getName] eq "SE"} {
        dict set reached [$pin getInst] 1
    }
}
dict for {inst enable} $enables {
    if {![dict exists $reached $inst]} {
        incr off_enable
    }
}
judge [expr {$off_enable == 0}] "scan_en reaches every scan flop and clock gate ($off_enable missed)"

set first_stages {}
foreach load [loads [[$block findBTerm rst_n] getNet]] {
    lassign $load kind pin
    if {$kind eq "pin" && [[$pin getMTerm] getName] eq "D"} {
        lappend first_stages [$pin getInst]
    }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last {}
    set end ""
    while {$end eq ""} {
        set next {}
        foreach load [loads $net] {
            lassign $load kind pin
            if {$kind eq "port"} {
                if {[string match scan_out* [$pin getName]]} {
                    set end [$pin getName]
                }
            } elseif {[[$pin getMTerm] getName] eq "SI"} {
                lappend next [$pin getInst]
            }
        }
        if {$end ne ""} {
            break
        }
        if {[llength $next] != 1} {
            set end "a fork or a break after $length flops"
            break
        }
        set last [lindex $next 0]
        if {[dict get $flops $last]} {
            set end "a loop"
            break
        }
        dict set flops $last 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    lappend lengths $length
    judge [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: scan_in\[$chain\] to $end, $length flops"
    if {$last in $first_stages} {
        fail "chain $chain ends on the reset synchronizer's first stage [$last getName]"
    }
}
set on_chain [llength [lsearch -all [dict values $flops] 1]]
judge [expr {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "[llength $lengths] chains balanced within one flop ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths])"
judge [expr {$on_chain == [dict size $flops]}] "$on_chain of [dict size $flops] flops on a chain"

if {$failures} {
    error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
