source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build_dir/10_leakage.odb

# Register names as the RTL gives them. Synthesis packs the two elements of
# each lane's two-element register arrays into one word, so the flops of
# element 1 are named as bits W and up of element 0, W being an element's
# width in bits (rtl/mud_lane.sv: operand_h_q [2][2] of 13 bits,
# operand_x_q [2][2] of 17, partial_low_q [2][4] of 23, partial_high_q
# [2][4] of 21, acc_i_q and acc_q_q [2] of 31). The RTL proof paired those
# flops on the synthesized netlist but not after the back end: on r18's
# tree database 1,192 flops and 1,551 RTL registers had no partner and
# 1,090 registers differed; with these names it passed (7 of 7 items), and
# equiv with the synthesized netlist passed as well.
set element_widths {operand_h_q 26 operand_x_q 34 partial_low_q 92 partial_high_q 84 acc_i_q 31 acc_q_q 31}
proc rtl_name {name} {
    set plain [string map [list \\ ""] $name]
    if {![regexp {^(g_lane\[\d\]\.u_lane\.)([a-z_]+)\[(\d)\]\[(\d+)\](.*)$} $plain -> prefix array element bit rest]
        || ![dict exists $::element_widths $array]} {
        return ""
    }
    set width [dict get $::element_widths $array]
    if {$element ne "0" || $bit >= 2 * $width} {
        error "final: $plain does not fit the packing of $array, two elements of $width bits"
    }
    if {$bit < $width} {
        return ""
    }
    set new "$prefix$array\[1\]\[[expr {$bit - $width}]\]$rest"
    if {[string first \\ $name] >= 0} {
        set new [string map [list \[ \\\[ \] \\\]] $new]
    }
    return $new
}
set block [ord::get_db_block]
set renamed_insts 0
foreach inst [$block getInsts] {
    set new [rtl_name [$inst getName]]
    if {$new ne ""} {
        $inst rename $new
        incr renamed_insts
    }
}
set renamed_nets 0
foreach net [$block getNets] {
    set new [rtl_name [$net getName]]
    if {$new ne ""} {
        $net rename $new
        incr renamed_nets
    }
}
puts "final: $renamed_insts flops and $renamed_nets nets named as the RTL's element 1"
if {$renamed_insts == 0} {
    error "final: no flop of the lanes' packed arrays found"
}

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/final.odb
write_def $build_dir/final.def

# GDS: the kit's cell layouts as instances, SRAMs as black boxes
set cell_layouts {}
foreach flavour $flavours {
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_[flavour_tag $flavour]_220121a.gds
}
exec klayout -zz -r flow/stream.py \
    -rd design=$build_dir/final.def -rd gds=$build_dir/final.gds -rd top=$design \
    -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[concat $tech_lef $cell_lefs $macro_lefs] \
    -rd cells=$cell_layouts -rd empty=([join $macro_masters |]) >@ stdout 2>@ stderr
