# The SRAMs' clock advance, set again on extracted parasitics.
#
# The tree stage sets each SRAM's feed on placement estimates. On r20 the
# flops' median read 332.1 ps there and 302.8 ps on the final extraction,
# and the SRAMs moved by other amounts, so two of ten ended outside the
# tolerance: u_terms at 210.5 ps and lane 2's channel SRAM at 241.5 ps,
# against 222.8 +/- 10 ps. The routed ECO's first round reads the
# extraction, so it sets each SRAM within $macro_clock_aim of the target:
# an SRAM too late loses delay buffers of its chain, one too early has the
# chain's cells swapped to a slower threshold voltage, one step a cell
# (same footprint, same pins), and takes a delay buffer only when no swap
# is left. The repair that follows in the round sees the new clocks.
#
# Sourced by flow/eco.tcl after global_route -start_incremental; returns
# the names of the nets whose pins changed, for routing again.

proc sram_latency {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk ss]} {
        error "sram_clock: $pin has no clock arrival at ss"
    }
    return [expr {1e12 * [dict get $arrivals clk ss]}]
}

# the same median as scripts/check_clock.tcl: every clock pin that the
# arrival helper counts as a register, macros left out
proc sram_target {} {
    set values {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lappend values [expr {1e12 * [dict get $corners ss]}]
        }
    }
    if {[llength $values] < 1000} {
        error "sram_clock: only [llength $values] register clock pins have a latency"
    }
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
    return [list $median [expr {$median - $::macro_clock_advance}]]
}

# the latest of an SRAM's clock pins on the chain's last net
proc sram_chain_latency {net} {
    # the arrival helper reads the vertices as they stand: time them anew
    sta::worst_slack_cmd max
    set latest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
            continue
        }
        set value [sram_latency [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$latest eq "" || $value > $latest} {
            set latest $value
        }
    }
    if {$latest eq ""} {
        error "sram_clock: [$net getName] reaches no SRAM clock pin"
    }
    return $latest
}

proc sram_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# a master's name with another threshold voltage, or "" past RVT
proc sram_slower {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match *_ASAP7_75t$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc retime_sram_clocks {block summary} {
    lassign [sram_target] median target
    set db [ord::get_db]
    set aim $::macro_clock_aim
    set touched {}
    set report [list [format "flops' median %.1f ps, target %.1f ps, aim within %.1f ps" $median $target $aim]]
    for {set index 0} {[set pin_buffer [$block findInst clkbuf_macro_$index]] ne "NULL"} {incr index} {
        set feed [$block findInst clkbuf_macro_feed_$index]
        if {$feed eq "NULL"} {
            error "sram_clock: clkbuf_macro_$index has no feed buffer"
        }
        set last [[$pin_buffer findITerm Y] getNet]
        set before [sram_chain_latency $last]
        set value $before
        set actions {}

        # late: delay buffers come out, the one nearest the feed first,
        # while each takes the SRAM nearer the target
        while {$value - $target > $aim} {
            set input [[$feed findITerm A] getNet]
            set delay [sram_driver $input]
            if {$delay eq "NULL" || ![string match clkbuf_macro_delay_* [$delay getName]]} {
                break
            }
            set step [expr {[get_property [get_pins [$delay getName]/Y] arrival_max_rise] \
                - [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
            if {abs($value - $step - $target) >= abs($value - $target)} {
                break
            }
            set upstream [[$delay findITerm A] getNet]
            set name [$delay getName]
            [$feed findITerm A] disconnect
            [$delay findITerm A] disconnect
            [$delay findITerm Y] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $input
            [$feed findITerm A] connect $upstream
            lappend touched [$upstream getName]
            set value [sram_chain_latency $last]
            lappend actions [format "removed %s (%.1f ps)" $name $step]
        }

        # early: the chain's cells, delay buffers first, then the feed and
        # the pin buffer, one threshold step a cell, while it helps
        set cells {}
        set net [[$feed findITerm A] getNet]
        while {[set delay [sram_driver $net]] ne "NULL" && [string match clkbuf_macro_delay_* [$delay getName]]} {
            lappend cells $delay
            set net [[$delay findITerm A] getNet]
        }
        lappend cells $feed $pin_buffer
        foreach cell $cells {
            while {$target - $value > $aim} {
                set old [[$cell getMaster] getName]
                set new [sram_slower $old]
                if {$new eq ""} {
                    break
                }
                $cell swapMaster [$db findMaster $new]
                set next [sram_chain_latency $last]
                if {abs($next - $target) >= abs($value - $target)} {
                    $cell swapMaster [$db findMaster $old]
                    set value [sram_chain_latency $last]
                    break
                }
                set value $next
                lappend actions "[$cell getName] $old to $new"
            }
        }
        # still early with every cell at RVT: one delay buffer at the feed
        # when it brings the SRAM nearer
        if {$target - $value > $aim} {
            set input [[$feed findITerm A] getNet]
            set step $::macro_clock_step
            if {abs($value + $step - $target) < abs($value - $target)} {
                set driver [sram_driver $input]
                lassign [$feed getLocation] x y
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins [$feed getName]/A] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clkbuf_macro_delay_${index}_eco -net_name clknet_macro_delay_${index}_eco
                lappend touched [$input getName]
                set value [sram_chain_latency $last]
                lappend actions "added clkbuf_macro_delay_${index}_eco"
            }
        }
        if {![llength $actions]} {
            lappend actions "kept"
        }
        set sram ""
        foreach iterm [$last getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set sram [[$iterm getInst] getName]
                break
            }
        }
        lappend report [format "%s: %.1f ps to %.1f ps; %s" $sram $before $value [join $actions ", "]]
    }
    if {$index == 0} {
        error "sram_clock: no SRAM clock chain clkbuf_macro_* in the database"
    }
    set channel [open $summary a]
    foreach line $report {
        puts $channel "sram clock: $line"
        puts "eco: sram clock: $line"
    }
    close $channel
    return [lsort -unique $touched]
}
