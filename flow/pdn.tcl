source flow/load.tcl
read_db $build_dir/2_floorplan.odb
estimate_wires

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, and one mesh of horizontal M8 and vertical M9 straps
# over the whole core, the M9 straps being the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}

# Each M8 strap runs between two rails, clear of the stacks on either
# side, and joins the rails only through M9. An M8 strap over a rail
# would block the stacks of the rails that it covers. The stacks stay a
# few cuts wide to keep M3 to M7 open for signals, and their cut pitch
# keeps the V6 cuts 45 nm apart (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch "$stack_cut_pitch $stack_cut_pitch"
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# each SRAM's M4 supply stripes join the core's M8 straps through M5
# straps. The arrays take at most two rows, since a full array under a
# wide M8 strap left M6 pads taller than the 0.64 um that M6 allows
# (M6.W.2).
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

# every supply pin reaches the pins on M9
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
