source flow/settings.tcl
source flow/backend_settings.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$reports_dir/vt_mix.rpt"}]
if {![file exists $database]} {
    error "$database does not exist"
}

# leakage is judged at the typical corner alone
suppress_message STA 1111
suppress_message STA 1212
define_corners tt
foreach lib [concat [cell_libraries TT] $macro_libs] {
    read_liberty $lib
}
read_db $database

# standard cells by flavour, taps and fill aside
set counts [dict create]
set leakage [dict create]
foreach flavour $flavours {
    dict set counts [flavour_tag $flavour] 0
    dict set leakage [flavour_tag $flavour] 0.0
}
set scene [sta::cmd_scene]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base tag]} {
        error "[$inst getName] has the master $master, which is neither a macro nor a kit cell"
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        continue
    }
    if {![dict exists $counts $tag]} {
        error "[$inst getName] has the unknown flavour $tag ($master)"
    }
    set instance [sta::find_instance [$inst getName]]
    if {[$instance liberty_cell] eq "NULL"} {
        error "[$inst getName] ($master) has no cell in the TT libraries"
    }
    dict incr counts $tag
    set power [sta::instance_power $instance $scene]
    dict set leakage $tag [expr {[dict get $leakage $tag] + [lindex $power 2]}]
    incr cells
}
if {$cells == 0} {
    error "no standard cells in $database"
}
set total [lindex [sta::design_power $scene] 2]

set channel [open $report w]
puts $channel "database $database"
puts $channel [format "%-8s %8s %8s %14s" flavour cells percent "leakage (uW)"]
dict for {tag count} $counts {
    puts $channel [format "%-8s %8d %7.2f%% %14.3f" ${tag}VT $count [expr {100.0 * $count / $cells}] [expr {1e6 * [dict get $leakage $tag]}]]
}
puts $channel [format "%-8s %8d %8s %14.3f" cells $cells "" [expr {1e6 * [tcl::mathop::+ {*}[dict values $leakage]]}]]
puts $channel [format "leakage at TT, macros and taps included: %.3f uW" [expr {1e6 * $total}]]
close $channel
set channel [open $report]
puts [read $channel]
close $channel

# the flow records the mix on both sides of leakage recovery without a verdict
if {[info exists ::env(VT_RECORD_ONLY)] && $::env(VT_RECORD_ONLY)} {
    exit
}

set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set rvt [expr {100.0 * [dict get $counts R] / $cells}]
set failures 0
if {$slvt > $slvt_limit} {
    puts [format "FAIL SLVT %.2f%% of the standard cells, above %.1f%%" $slvt $slvt_limit]
    incr failures
}
if {$rvt < $rvt_floor} {
    puts [format "FAIL RVT %.2f%% of the standard cells, below %.1f%%" $rvt $rvt_floor]
    incr failures
}
if {$failures} {
    error "the Vt mix misses its limits"
}
puts [format "pass Vt mix: SLVT %.2f%% (at most %.1f%%), RVT %.2f%% (at least %.1f%%)" $slvt $slvt_limit $rvt $rvt_floor]
