# usage: VIEW_CORNER=ss|ff openroad -no_init -exit flow/views.tcl
#
# Each corner's Liberty view is written in a session of its own: with both
# corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
if {$corner ni $view_corners} {
    error "VIEW_CORNER must be one of $view_corners"
}
set kit_corner [string toupper $corner]

suppress_message STA 1111
suppress_message STA 1212
define_corners $corner
foreach lib [concat [cell_libraries $kit_corner] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# physical views and parasitics, once, from the slow session
if {$corner eq "ss"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/final.spef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build_dir/final.v
    write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
}
read_spef $build_dir/final.spef

# The timing model takes the constraints without the driving cells: the
# clock port's driver would be counted into every arc, and the top drives
# the block with its own cells.
set constraints $build_dir/final_views.sdc
set input [open constraints/func.sdc]
set output [open $constraints w]
while {[gets $input line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $constraints
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/final_$corner.lib

# the hand-off constraints are the block's own, drivers included
if {$corner eq "ss"} {
    read_sdc constraints/func.sdc
    write_sdc -no_timestamp $build_dir/final.sdc
}
