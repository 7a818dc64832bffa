source flow/settings.tcl
source flow/backend_settings.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$reports_dir/clock.rpt"}]
if {![file exists $database]} {
    error "$database does not exist"
}
if {$parasitics ne "" && ![file exists $parasitics]} {
    error "$parasitics does not exist"
}

# the slow corner alone
suppress_message STA 1111
suppress_message STA 1212
define_corners ss
foreach lib [concat [cell_libraries SS] $macro_libs] {
    read_liberty $lib
}
read_db $database

# An empty SPEF takes the wires from placement, for a tree before routing,
# with the clock wires of the tree stage. On r11's tree the platform's clock
# estimate of 51 ohm/um read the latest register 86 ps later than the final
# extraction did (501.8 against 416.1 ps), and the tree stage's 19 ps later.
if {$parasitics eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# clock network from the port, through buffers, inverters and gates
set block [ord::get_db_block]
set macro_pins {}
set sinks 0
set unbuffered 0
set buffers 0
set pending [list [list [[$block findBTerm clk] getNet] 0]]
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net buffered
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            if {![string match ICG* $master]} {
                incr buffers
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$buffered || ![string match ICG* $master]}]]
                }
            }
            continue
        }
        incr sinks
        if {!$buffered} {
            incr unbuffered
        }
        if {$master in $macro_masters} {
            lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set failures 0
if {$unbuffered} {
    puts "FAIL no clock tree: $buffers clock buffers, and $unbuffered clock pins hang on the port or a clock gate directly"
    incr failures
}

# A pin's latency is taken midway between its early and late arrival, as
# the sign-off tool takes it, by the helper that the constraints source.
# The helper leaves clock gates out, since they are no sinks of the tree.
if {[info commands ::clock_arrival::latencies] eq ""} {
    error "the constraints did not load the clock arrival helper"
}
# the helper counts the SRAM read clocks as registers, but not write clocks
set latency [dict create]
set unclocked {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict set latency [get_full_name $pin] [expr {1e12 * [dict get $corners ss]}]
    }
}
foreach pin $macro_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk ss]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set latency [get_full_name $pin] [expr {1e12 * [dict get $arrivals clk ss]}]
}
set latencies [lsort -real -index 0 [lmap {pin value} $latency {list $value $pin}]]
if {![llength $macro_pins] || [llength $latencies] <= [llength $macro_pins]} {
    error "found [llength $latencies] clock pins, [llength $macro_pins] of them on macros"
}
if {[llength $latencies] + [llength $unclocked] != $sinks} {
    puts "FAIL the clock network reaches $sinks pins, of which [llength $latencies] have a latency"
    incr failures
}
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set register_values [dict values [dict filter $latency script {pin value} {expr {$pin ni $macro_names}}]]
set register_skew [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]

set channel [open $report w]
puts $channel "database $database, parasitics $parasitics, corner ss"
puts $channel "[llength $latencies] register and macro clock pins, [llength $macro_pins] on macros, $buffers clock buffers"
puts $channel [format "earliest %7.1f ps  %s" $earliest $earliest_pin]
puts $channel [format "mean     %7.1f ps" $mean]
puts $channel [format "latest   %7.1f ps  %s" $latest $latest_pin]
puts $channel [format "skew     %7.1f ps" $skew]
puts $channel [format "skew     %7.1f ps, registers alone" $register_skew]
puts $channel "latest pins:"
foreach entry [lrange $latencies end-9 end] {
    puts $channel [format "  %7.1f ps  %s" {*}$entry]
}
close $channel
set channel [open $report]
puts [read $channel]
close $channel

if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] macro clock pins without a clock, such as [lindex $unclocked 0]"
    incr failures
}
if {$latest > $insertion_limit} {
    puts [format "FAIL insertion delay %.1f ps at %s, above %d ps" $latest $latest_pin $insertion_limit]
    incr failures
}
if {$register_skew > $skew_limit} {
    puts [format "FAIL register skew %.1f ps, above %d ps" $register_skew $skew_limit]
    incr failures
}

# the SRAMs are clocked ahead of the registers' median by the advance
set sorted [lsort -real $register_values]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set target [expr {$median - $macro_clock_advance}]
foreach name $macro_names {
    if {![dict exists $latency $name]} {
        continue
    }
    set value [dict get $latency $name]
    if {abs($value - $target) > $macro_clock_tolerance} {
        puts [format "FAIL %s clocked at %.1f ps, target %.1f ps within %d" $name $value $target $macro_clock_tolerance]
        incr failures
    }
}
if {$failures} {
    error "the clock tree misses its limits"
}
puts [format "pass insertion delay %.1f ps (at most %d), register skew %.1f ps (at most %d), SRAMs within %d ps of %.1f ps" \
    $latest $insertion_limit $register_skew $skew_limit $macro_clock_tolerance $target]
