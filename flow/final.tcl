source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build_dir/10_leakage.odb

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
