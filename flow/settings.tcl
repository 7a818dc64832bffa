source flow/kit.tcl

# floorplan
set target_utilization 53.0
set die_width 278.64
set die_height 185.76
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 1.08
set channel_width 12.0
set ingress_strip 12.0
set lane_offset 36.0
set lane_gap 6.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_$primary
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 0.8
set strap_spacing 0.5
set strap_pitch 2.6
set mesh_width 0.144
set mesh_spacing 0.396
set mesh_pitch 2.7
set mesh_offset 0.675
set stack_columns 2
set stack_cut_pitch 0.114
set macro_strap_width 0.12
set macro_strap_pitch 2.16

# scan
set scan_chains 20

# placement and routing
set place_density 0.60
set register_pull_distance 20.0
set register_pull_slack 50
set register_pull_margin 100
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
