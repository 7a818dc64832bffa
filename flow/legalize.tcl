source flow/kit.tcl
set_thread_count $threads
read_db $build_dir/5_gpl.odb

# The early sign-off judges the tap rule only on cells that lie on a row,
# so CI gives it a copy of the global placement that is legalized and
# otherwise unchanged. The flow goes on from 5_gpl.odb itself.
detailed_placement
check_placement -verbose
write_db $build_dir/5_gpl_legal.odb
