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

# flow/mirror.tcl mirrors cells in a session of its own, on this database
write_db $build_dir/5_legal.odb
