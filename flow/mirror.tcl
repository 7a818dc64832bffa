# Mirroring of the legal placement, in a session of its own.
#
# Run in the same session as the repair and legalization before it,
# optimize_mirroring does not repeat: from legal placements that were byte
# for byte the same, it mirrored 57,459 or 57,460 cells, and three runs gave
# three different sets of orientations (runs/r22-repeatability.rst). Read
# from the written database in a new session, it mirrored the same cells in
# each of nine runs, with the address layout randomized or not. So the
# mirroring reads the database first, before anything else is loaded.

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/5_legal.odb
optimize_mirroring

# the libraries and constraints for the checks and reports
source flow/load.tcl
estimate_wires
read_constraints constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
check_placement -verbose
check_constraints

# supplies of the cells that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports at the slow corner with ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/reports/place_setup.rpt
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cells
    }
}
set summary $build_dir/reports/place_summary.rpt
tee -file $summary {report_worst_slack -max}
tee -file $summary -append {report_tns -max}
tee -file $summary -append {report_design_area}
tee -file $summary -append [list puts "placed cells without taps: $cells"]

write_db $build_dir/5_place.odb
