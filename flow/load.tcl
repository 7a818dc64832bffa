source flow/settings.tcl
set_thread_count $threads

# the kit's fast libraries carry extra conditional arcs and output-pin
# groups, and each macro's single view is read for both corners
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# corners: slow for setup, fast for hold; the macros have one typical view
define_corners ss ff
foreach lib [concat [cell_libraries SS] $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [cell_libraries FF] $macro_libs] {
    read_liberty -corner ff $lib
}

# the kit gives M8 and M9 no resistance
proc estimate_wires {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# a warning while reading constraints, such as a name that matches
# nothing, stops the stage
proc read_constraints {file} {
    tee -variable messages -quiet [list read_sdc $file]
    puts $messages
    if {[regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $messages line]} {
        error "constraints $file: $line"
    }
}

proc check_constraints {} {
    tee -variable messages -quiet {check_setup -verbose}
    puts $messages
    if {[string trim $messages] ne ""} {
        error "check_setup found the problems above"
    }
}
