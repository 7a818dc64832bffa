# usage: CORNER=ss|ff DRIVER=CELL [DB=...] [SPEF=...] [REPORT=...]
#        openroad -no_init -exit scripts/clock_driver.tcl
#
# One session a driver, so that the port budgets, which count from the mean
# clock arrival, follow it.

source flow/settings.tcl
source flow/backend_settings.tcl
foreach name {CORNER DRIVER} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} {
    error "CORNER must be ss or ff"
}
set driver $::env(DRIVER)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$reports_dir/clock_driver_[string tolower $corner]_$driver.rpt"}]
foreach name [list $database $parasitics] {
    if {![file exists $name]} {
        error "$name does not exist"
    }
}

proc read_text {name} {
    set stream [open $name]
    set text [read $stream]
    close $stream
    return $text
}

suppress_message STA 1111
suppress_message STA 1212
define_corners [string tolower $corner]
foreach lib [concat [cell_libraries $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
if {[get_lib_cells */$driver] eq ""} {
    error "no library cell $driver"
}

# the functional constraints with the clock port's driver replaced
set pattern {^set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]$}
set lines {}
set found 0
foreach line [split [read_text constraints/func.sdc] \n] {
    lappend lines $line
    if {[regexp $pattern $line]} {
        lappend lines "set_driving_cell -lib_cell $driver -pin Y \[get_ports clk\]"
        incr found
    }
}
if {$found != 1} {
    error "constraints/func.sdc: the driving cell line is not found once"
}
set constraints [file rootname $report].sdc
set stream [open $constraints w]
puts $stream [join $lines \n]
close $stream
set ::clock_tree_built 1
read_sdc $constraints

# the mean arrival that the port budgets count from
set mean [mean_clock_arrival clk]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set close 0
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 5] {
    incr close
}
set lines [list \
    "corner $corner, functional mode, driver $driver on clk" \
    "database $database" \
    "parasitics $parasitics" \
    [format "mean clock arrival at the registers %.1f ps" $mean] \
    [format "worst setup slack %.2f ps" $setup] \
    [format "worst hold slack %.2f ps" $hold] \
    "endpoints with hold slack under 5 ps: $close" \
    "" \
    "worst hold path:"]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
report_checks -path_delay min -format full_clock_expanded >> $report
puts [join [lrange $lines 0 6] \n]
