# usage: DB=routed.odb SPEF=out.spef openroad -no_init -exit flow/extract.tcl
#
# Extracts a routed database's parasitics in a session of its own.
# extract_parasitics drops the router's patches (the small rectangles that
# bring a via pad up to its layer's minimum area) from the database in
# memory, so a stage that writes its database must not extract in its own
# session: r11's ECO did, and its final database lost 276,088 patches.

source flow/settings.tcl
set_thread_count $threads
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
