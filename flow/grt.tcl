source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/6_cts.odb
estimate_wires
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_dont_use $dont_use

# The clock nets that drive no register, the trunk and the upper levels of
# the tree, take the clock range. The leaf nets route as signals.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_upper_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

global_route -congestion_report_file $reports_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

tee -file $reports_dir/grt_summary.rpt {report_worst_slack -max}
tee -file $reports_dir/grt_summary.rpt -append {report_tns -max}
tee -file $reports_dir/grt_summary.rpt -append {report_worst_slack -min}
tee -file $reports_dir/grt_summary.rpt -append {report_tns -min}

# Repair on the global routes, in rounds each followed by a fresh route.
# r14's repair inside an incremental session stopped twice at its first
# move with GRT-0229 (an edge's usage wrapped to 65534), so the nets that a
# round changes take placement estimates until the next route, and every
# other net keeps its routed values. On r14 a second round took TNS from
# -647 to -432 ps but setup from -27.4 to -31.2 ps, so one round is run.
# The routed estimate reads setup and hold worse than extraction (r11:
# -66.6 and -6.0 ps here against -34.2 and -0.4 ps after routing), so the
# margins are small.
for {set round 0} {$round < $grt_repair_rounds} {incr round} {
    est::set_parasitics_src placement
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_timing -setup -setup_margin $grt_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $grt_hold_margin
    set_dont_use $hold_cells
    detailed_placement
    check_placement
    global_connect
    global_route -congestion_report_file $reports_dir/grt_congestion_repaired.rpt -verbose
    estimate_parasitics -global_routing
    tee -file $reports_dir/grt_summary.rpt -append [list puts "after repair round [expr {$round + 1}]"]
    tee -file $reports_dir/grt_summary.rpt -append {report_worst_slack -max}
    tee -file $reports_dir/grt_summary.rpt -append {report_worst_slack -min}
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/grt_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout} > $reports_dir/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_electrical.rpt
tee -file $reports_dir/grt_summary.rpt -append {report_worst_slack -max}
tee -file $reports_dir/grt_summary.rpt -append {report_tns -max}
tee -file $reports_dir/grt_summary.rpt -append {report_worst_slack -min}
tee -file $reports_dir/grt_summary.rpt -append {report_tns -min}
tee -file $reports_dir/grt_summary.rpt -append {report_design_area}

write_db $build_dir/7_grt.odb
