source flow/load.tcl
read_db $build_dir/2_floorplan.odb
estimate_wires

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M9, which are the pins. The rails reach
# M9 through via stacks a few cuts wide, so that M3 to M7 stay open for
# signals. At the default pitch the V6 cuts of a stack stand 34 nm apart,
# and the deck wants 45 (V6.S.1-2-3).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_vertical -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch "$stack_cut_pitch $stack_cut_pitch"

# each SRAM's M4 supply stripes join M9 through M5 and M8 straps. The cut
# pitches keep the V5 to V8 arrays apart by the deck's spacing. A full
# array under an M8 strap leaves M6 pads 0.76 um tall, over the 0.64 um
# that M6 allows (M6.W.2), so the arrays take two rows.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 0.5
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_horizontal -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# every supply pin reaches the pins on M9
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
