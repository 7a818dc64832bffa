source flow/load.tcl
source flow/backend_settings.tcl
read_db $build_dir/7_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_upper_layers
detailed_route \
    -droute_end_iter $detail_route_iterations -output_drc $reports_dir/drt_violations.rpt -verbose 1

# Violations left by the router are reported and judged at sign-off, so
# that the later stages and the whole run still take place.
set markers [detailed_route_num_drvs]
set channel [open $reports_dir/drt_summary.rpt w]
puts $channel "detailed routing left $markers violations, listed in $reports_dir/drt_violations.rpt"
close $channel
puts "drt: $markers violations left"

write_db $build_dir/8_route.odb
