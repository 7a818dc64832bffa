source flow/load.tcl
read_db $build_dir/5_gpl.odb
estimate_wires
read_constraints constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# electrical repair and legal placement. scan_en and test_mode are held
# constant in this mode, so repair would leave their nets unbuffered; the
# case analysis is lifted while they are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# setup repair at the slow corner with ideal clocks, the tree not yet built
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 50 -max_passes 200
detailed_placement
optimize_mirroring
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
