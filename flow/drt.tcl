source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/7_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_upper_layers
detailed_route \
    -droute_end_iter $detail_route_iterations -output_drc $reports_dir/drt_violations.rpt -verbose 1

set markers [detailed_route_num_drvs]
puts "drt: $markers violations left"
if {$markers > 0} {
    write_db $build_dir/8_route_violations.odb
    error "detailed routing left $markers violations, listed in $reports_dir/drt_violations.rpt"
}

write_db $build_dir/8_route.odb
