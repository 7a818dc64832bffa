# a scratch run reads and writes another folder
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set reports_dir $build_dir/reports
file mkdir $reports_dir

# clock tree. Its buffers are SLVT, which takes about 50 ps off the
# insertion delay of an LVT tree. Twice the minimum width is not allowed on
# M6 and M7 (M6.W.3 in the kit's deck), so the trunk takes three times.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx24_ASAP7_75t_SL
set macro_clock_delays 6
set macro_clock_tolerance 10
set macro_clock_chain 60

# The SRAMs need 50 ps of hold and miss it by up to 18 ps with ideal clocks,
# while their inputs have at least 360 ps of setup slack, so they are
# clocked 80 ps ahead of the flops' median.
set macro_clock_advance 80
# r10 had 38 register clock pins over the 60 ps slew bar at TT (88.5 ps
# worst) with clusters of 30 sinks within 60 um, so leaf clusters are
# smaller now.
set clock_cluster_size 24
set clock_cluster_diameter 50
set clock_wire_layer M5
set clock_upper_layers M6-M7
set trunk_width 0.096
set trunk_spacing 0.064
set skew_limit 80
set insertion_limit 350

# timing repair, in the constraints' ps. After the tree, setup is repaired
# on placement parasitics with the margin that global routing took off the
# worst paths in its trial (up to 85 ps, of which detailed routing gives
# some back). The global-route stage repairs what remains on the routes.
set cts_setup_margin 50
set setup_margin 20
set hold_margin 10

# At global route, setup, hold, slew and capacitance are repaired on the
# routed estimate. Slew and capacitance keep 20% in hand, since r10 had 57
# pins over their limits after extraction.
set grt_setup_margin 5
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
# and a few ps of setup and hold. Register clock pins over 55 ps at SS get
# a clock buffer of their own.
set eco_electrical_margin 15
set eco_setup_margin 3
set eco_hold_margin 3
set eco_clock_slew 55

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
