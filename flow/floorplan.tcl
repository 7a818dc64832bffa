source flow/load.tcl

# netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
estimate_wires
read_constraints constraints/func.sdc
set_dont_use $dont_use

# outline
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]

# macros are found by master, and a lane's pair by the lane number in the
# instance name
proc find_macros {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc lane_of {inst} {
    if {![regexp {lane\D*(\d)} [$inst getName] -> lane]} {
        error "no lane number in macro [$inst getName]"
    }
    return $lane
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# x on the site grid, y with the left-edge pins on M4 tracks
proc place {inst x y orientation} {
    set site_width 0.054
    set track 0.048
    set x [expr {$::core_left + round(($x - $::core_left) / $site_width) * $site_width}]
    set y [expr {round($y / $track) * $track}]
    if {$y < $::core_bottom} {
        set y [expr {$y + $track}]
    }
    lassign [macro_size $inst] width height
    if {$y + $height > $::core_top} {
        set y [expr {$y - $track}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# lanes: 0 and 1 on the north edge, 2 and 3 on the south, the residual
# SRAM inside, pins towards the vertical center line
set lanes {}
foreach inst [find_macros fakeram_256x64] {
    dict set lanes [lane_of $inst] channel $inst
}
foreach inst [find_macros fakeregfile_64x64] {
    dict set lanes [lane_of $inst] residual $inst
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
    error "expected the SRAMs of lanes 0 to 3, found lanes [dict keys $lanes]"
}
dict for {lane pair} $lanes {
    lassign [macro_size [dict get $pair channel]] channel_width channel_height
    lassign [macro_size [dict get $pair residual]] residual_width residual_height
    set west [expr {$lane % 2 == 0}]
    set north [expr {$lane < 2}]
    if {$west} {
        set residual_x [expr {$center_x - $lane_offset - $residual_width}]
        set channel_x [expr {$residual_x - $lane_gap - $channel_width}]
        set orientation MY
    } else {
        set residual_x [expr {$center_x + $lane_offset}]
        set channel_x [expr {$residual_x + $residual_width + $lane_gap}]
        set orientation R0
    }
    if {$north} {
        set channel_y [expr {$core_top - $channel_height}]
        set residual_y [expr {$core_top - $residual_height}]
    } else {
        set channel_y $core_bottom
        set residual_y $core_bottom
    }
    place [dict get $pair channel] $channel_x $channel_y $orientation
    place [dict get $pair residual] $residual_x $residual_y $orientation
}

# terms SRAM at the middle of the north edge
set terms [find_macros fakeram7_128x64]
lassign [macro_size $terms] width height
place $terms [expr {$center_x - $width / 2}] [expr {$core_top - $height}] R0

# symbol SRAM east of the ingress strip, pins facing east
set symbols [find_macros fakeram_256x128]
lassign [macro_size $symbols] width height
place $symbols [expr {$core_left + $ingress_strip}] [expr {$center_y - $height / 2}] MY

set macros [concat [find_macros fakeram_256x64] [find_macros fakeregfile_64x64] $terms $symbols]
if {[llength $macros] != 10} {
    error "expected 10 macros, placed [llength $macros]"
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# soft blockages in the channels between macros, side by side or stacked
set channel [expr {round($channel_width * $dbu)}]
foreach a $macros {
    set p [$a getBBox]
    foreach b $macros {
        set q [$b getBBox]
        set gap_x [expr {[$q xMin] - [$p xMax]}]
        set gap_y [expr {[$q yMin] - [$p yMax]}]
        set low_y [expr {max([$p yMin], [$q yMin])}]
        set high_y [expr {min([$p yMax], [$q yMax])}]
        set low_x [expr {max([$p xMin], [$q xMin])}]
        set high_x [expr {min([$p xMax], [$q xMax])}]
        if {$gap_x > 0 && $gap_x < $channel && $high_y > $low_y} {
            create_blockage -region [list [um [$p xMax]] [um $low_y] [um [$q xMin]] [um $high_y]] -soft
        }
        if {$gap_y > 0 && $gap_y < $channel && $high_x > $low_x} {
            create_blockage -region [list [um $low_x] [um [$p yMax]] [um $high_x] [um [$q yMin]]] -soft
        }
    }
}

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: ingress at the middle of the west edge, egress at the middle of
# the east edge, clock at the southwest corner, the rest on the south edge
proc bus {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
proc span {middle length} {
    return [format "%.3f-%.3f" [expr {$middle - $length / 2}] [expr {$middle + $length / 2}]]
}
set ingress [concat [bus s_axis_tdata*] s_axis_tvalid s_axis_tlast s_axis_tready]
set egress [concat [bus m_axis_tdata*] m_axis_tvalid m_axis_tlast m_axis_tready]
set_io_pin_constraint -pin_names $ingress -region left:[span [expr {$die_height / 2}] 50] -group -order
set_io_pin_constraint -pin_names $egress -region right:[span [expr {$die_height / 2}] 50] -group -order
set_io_pin_constraint -pin_names [bus scan_in*] -region bottom:[span [expr {$die_width * 0.3}] 40] -group -order
set_io_pin_constraint -pin_names [bus scan_out*] -region bottom:[span [expr {$die_width * 0.7}] 40] -group -order
set_io_pin_constraint -pin_names {rst_n packet_error} -region bottom:[span [expr {$die_width * 0.1}] 8]
set_io_pin_constraint -pin_names {scan_en test_mode} -region bottom:[span [expr {$die_width * 0.5}] 8]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_left + 1.0}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.48

# macros inside the core, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach a $macros {
    set box [$a getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$a getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$a getName] is off the manufacturing grid"
    }
    foreach b $macros {
        set other [$b getBBox]
        if {$a ne $b && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macros [$a getName] and [$b getName] overlap"
        }
    }
}
check_constraints

write_db $build_dir/2_floorplan.odb
