# a scratch run reads and writes another folder
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set reports_dir $build_dir/reports
file mkdir $reports_dir

# clock tree. Its buffers and leaf gates are SLVT, which takes about 50 ps
# off the insertion delay of an LVT tree. The tree builder's levels and the
# trunk are of the root buffer, and the SRAM feeds and delays of the other.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx24_ASAP7_75t_SL
set macro_clock_delays 6
set macro_clock_tolerance 10
# the routed ECO sets each SRAM within this of the target (flow/sram_clock.tcl),
# leaving the rest of the tolerance to the extraction after its route
set macro_clock_aim 5
set macro_clock_step 30
set macro_clock_chain 60

# The SRAMs need 50 ps of hold and miss it by up to 18 ps with ideal clocks,
# while their inputs have at least 360 ps of setup slack, so they are
# clocked 80 ps ahead of the flops' median.
set macro_clock_advance 80

# Leaf stage: each clock gate is cloned for every cluster of at most 20 of
# its registers within 40 um (width plus height), and the ungated registers
# take a buffer for each cluster of the same size.
set leaf_cluster_size 20
set leaf_cluster_span 40
set leaf_gate ICGx5_ASAP7_75t_SL
set leaf_buffer BUFx12_ASAP7_75t_SL
# the tree builder's clusters of leaf gates
set clock_cluster_size 16
set clock_cluster_diameter 50

# Sign-off's bar of 60 ps of clock slew at TT is about 75 ps at SS, and
# the leaf nets route on lower layers than the estimate assumes.
set clock_slew_limit 65
set clock_upsizes {ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer M5
set trunk_span 80
set clock_upper_layers M6-M7
# Twice the minimum width is not allowed on M6 and M7 (M6.W.3 in the kit's
# deck), so the trunk takes three times on M7, with twice the spacing. On
# M6 it keeps the minimum width and spacing, because a wider or wider-spaced
# wire does not fit between the grid's via stacks at the rails, and the
# router then stepped down to M4 and M5 around them.
set trunk_widths {M6 0.032 M7 0.096}
set trunk_spacings {M6 0.032 M7 0.064}
set skew_limit 80
set insertion_limit 350

# timing repair, in the constraints' ps. After the tree, setup is repaired
# on placement parasitics with a small margin, since global routing repairs
# again on its own estimate. With 50 ps, r14's repair after the tree had not
# ended after 20 minutes at -88 ps and 1,603 failing endpoints.
set cts_setup_margin 10
set setup_margin 20
set hold_margin 10

# At global route, setup, hold, slew and capacitance are repaired on the
# routed estimate. Slew and capacitance keep 20% in hand, since r10 had 57
# pins over their limits after extraction.
set grt_setup_margin 5
set grt_repair_rounds 1
set grt_hold_margin 10
set electrical_margin 20

# Hold repair may use the kit's delay cells, which the flavour filter
# otherwise bars with the other weak cells. One takes the place of two or
# three buffers on the scan and SRAM paths.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set layer_adjustment 0.25
set detail_route_iterations 64

# The ECO on extracted parasitics keeps 15% of slew and capacitance in hand
# and a few ps of setup. Hold keeps 10 ps, since the top's flat timing can
# read hold inside a block 4 to 6 ps worse than the block's own, and the top
# can't repair inside it. Register clock pins over 55 ps at SS get a clock
# buffer of their own.
set eco_electrical_margin 15
set eco_setup_margin 3
set eco_hold_margin 10
set eco_clock_slew 55
set eco_clock_span 20
# Input pins still over the slew limit after the ECO's repair_design get a
# buffer for each cluster of them within this span (width plus height, um),
# as the leaf stage clusters registers.
set eco_split_span 40
set eco_split_buffer BUFx6f_ASAP7_75t_R

# fill, in every flavour, since the filler beside a cell takes its implant
set fill_cells {}
foreach flavour $flavours {
    lappend fill_cells FILLERxp5_ASAP7_75t_[flavour_tag $flavour] FILLER_ASAP7_75t_[flavour_tag $flavour]
}

# leakage recovery, in percent of the standard cells
set slvt_limit 28.0
set rvt_floor 30.0
set leakage_slack_margin 40
set leakage_keep_slack 10

# abstract and timing views
set view_corners {ss ff}
