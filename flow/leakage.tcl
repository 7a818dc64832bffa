source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/9_eco.odb
estimate_wires
read_spef -corner ss $build_dir/9_eco.spef
read_spef -corner ff $build_dir/9_eco.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set rvt [flavour_tag RVT]
set slvt [flavour_tag SLVT]

# The clock network keeps its cells: a slower clock buffer moves every
# register behind it, which the slack of a single cell does not show.
set clock_cells [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]} {
            continue
        }
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

proc flavour_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [$::block getInsts] {
        if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base tag] && ![regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            dict incr counts $tag
        }
    }
    return $counts
}

proc worst_setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# OpenSTA's running worst slack can go stale after cells are replaced, so
# the worst slack is taken from the paths themselves
proc worst_slack {side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc swap {inst tag} {
    regexp {^(\w+)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> base
    replace_cell [sta::find_instance [$inst getName]] ${base}_ASAP7_75t_$tag
}

set counts [flavour_counts]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set start_setup [worst_slack max]
set start_hold [worst_slack min]
set floor [expr {min(0.0, $start_setup)}]

# A swapped cell beside the worst path changes its delay through the load,
# by 0.01 ps in r12, which sent whole batches back, so the design's worst
# slack has a tolerance.
set tolerance 0.5
set summary $reports_dir/leakage_summary.rpt
set channel [open $summary w]
puts $channel [format "before: LVT %d, RVT %d, SLVT %d of %d cells; setup %.1f ps, hold %.1f ps" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $cells $start_setup $start_hold]

# Cells are swapped in batches, those with the most slack first: SLVT
# cells to RVT until SLVT is within its limit, then LVT cells to RVT until
# RVT reaches its floor, and then every SLVT cell left with enough slack
# to LVT, since SLVT gave 91% of the cells' leakage in r10 while within
# its limit. A swapped cell whose slack falls below the floor goes back,
# and so does the whole batch if the design's worst slack does. For the
# first two passes the floor of both is the start's worst slack or zero,
# whichever is lower. In the last pass a swapped cell keeps
# leakage_keep_slack, so that no new endpoint fails and paths met stay met
# with a margin, and the design's worst slack may not fall below the
# start's.
set lvt [flavour_tag LVT]
foreach {from to enough pass_floor design_floor} [list \
        $slvt $rvt {[dict get $counts SL] <= $slvt_limit * $cells / 100.0} $floor $floor \
        $lvt $rvt {[dict get $counts R] >= $rvt_floor * $cells / 100.0} $floor $floor \
        $slvt $lvt {0} $leakage_keep_slack [expr {min($start_setup, $leakage_keep_slack)}]] {
    set candidates {}
    foreach inst [$block getInsts] {
        if {[dict exists $clock_cells $inst]} {
            continue
        }
        if {[regexp "^(\\w+)_ASAP7_75t_$from\$" [[$inst getMaster] getName] -> base] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} $base]} {
            set slack [worst_setup_slack $inst]
            if {$slack > $leakage_slack_margin} {
                lappend candidates [list $slack $inst]
            }
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "leakage: [llength $candidates] ${from}VT cells with more than $leakage_slack_margin ps of slack, to ${to}VT"

    # Each batch costs a timing update of nearly the whole design, whatever
    # its size (r12: 18 batches of 2,000 took 33 minutes), so batches start
    # large and shrink once many of their cells come back.
    set position 0
    set batch 6000

    while {![expr $enough] && $position < [llength $candidates]} {
        set swapped {}
        foreach entry [lrange $candidates $position [expr {$position + $batch - 1}]] {
            swap [lindex $entry 1] $to
            lappend swapped [lindex $entry 1]
        }
        incr position $batch
        set returned 0
        foreach inst $swapped {
            if {[worst_setup_slack $inst] < $pass_floor} {
                swap $inst $from
                incr returned
            }
        }

        if {[worst_slack max] < $design_floor - $tolerance} {
            foreach inst $swapped {
                if {[string match *_ASAP7_75t_$to [[$inst getMaster] getName]]} {
                    swap $inst $from
                    incr returned
                }
            }
        }
        if {$returned > [llength $swapped] / 4 && $batch > 1500} {
            set batch [expr {$batch / 2}]
        }
        set counts [flavour_counts]
        puts [format "leakage: %d swapped, %d back; LVT %d, RVT %d, SLVT %d; setup %.1f ps" \
            [llength $swapped] $returned [dict get $counts L] [dict get $counts R] [dict get $counts SL] [worst_slack max]]
    }
}

set end_setup [worst_slack max]
set end_hold [worst_slack min]
puts $channel [format "after:  LVT %d, RVT %d, SLVT %d of %d cells; setup %.1f ps, hold %.1f ps" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $cells $end_setup $end_hold]
puts $channel [format "SLVT %.2f%% (at most %.1f%%), RVT %.2f%% (at least %.1f%%)" \
    [expr {100.0 * [dict get $counts SL] / $cells}] $slvt_limit [expr {100.0 * [dict get $counts R] / $cells}] $rvt_floor]
close $channel

report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/leakage_setup.rpt
if {$end_setup < $floor - $tolerance} {
    error [format "leakage recovery left setup at %.1f ps, below %.1f ps" $end_setup $floor]
}
write_db $build_dir/10_leakage.odb
