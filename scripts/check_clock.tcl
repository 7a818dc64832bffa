source flow/settings.tcl
source flow/backend_settings.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$reports_dir/clock.rpt"}]
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        error "$file does not exist"
    }
}

# the slow corner alone, with extracted parasitics
suppress_message STA 1111
suppress_message STA 1212
define_corners ss
foreach lib [concat [cell_libraries SS] $macro_libs] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A pin's latency is taken midway between its early and late arrival, as
# the sign-off tool takes it, by the helper that the constraints source.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
    error "the constraints did not load the clock arrival helper"
}
set sinks [get_pins [all_registers -clock_pins]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} {
                lappend sinks $pin
            }
        }
    }
}

sta::worst_slack_cmd max
set latencies {}
set unclocked {}
foreach pin [lsort -unique $sinks] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk ss]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend latencies [list [expr {1e12 * [dict get $arrivals clk ss]}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
if {![llength $latencies]} {
    error "no clock pin has a propagated clock"
}
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]

set channel [open $report w]
puts $channel "database $database, parasitics $parasitics, corner ss"
puts $channel "[llength $latencies] register and macro clock pins"
puts $channel [format "earliest %7.1f ps  %s" $earliest $earliest_pin]
puts $channel [format "mean     %7.1f ps" $mean]
puts $channel [format "latest   %7.1f ps  %s" $latest $latest_pin]
puts $channel [format "skew     %7.1f ps" $skew]
puts $channel "latest pins:"
foreach entry [lrange $latencies end-9 end] {
    puts $channel [format "  %7.1f ps  %s" {*}$entry]
}
close $channel
set channel [open $report]
puts [read $channel]
close $channel

set failures 0
if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] clock pins without a clock, such as [lindex $unclocked 0]"
    incr failures
}
if {$latest > $insertion_limit} {
    puts [format "FAIL insertion delay %.1f ps at %s, above %d ps" $latest $latest_pin $insertion_limit]
    incr failures
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps, above %d ps" $skew $skew_limit]
    incr failures
}
if {$failures} {
    error "the clock tree misses its limits"
}
puts [format "pass insertion delay %.1f ps (at most %d), skew %.1f ps (at most %d)" $latest $insertion_limit $skew $skew_limit]
