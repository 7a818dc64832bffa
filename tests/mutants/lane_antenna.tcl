source [file join [file dirname [info script]] common.tcl]

# mutant: output bit 2 of command_antenna_q inverted at every use;
# negative case: inverted at the channel read address only
set edits [list \
  "  logic \[2:0\]          command_antenna_q;\n" \
  "  logic \[2:0\]          command_antenna_q;\n  logic \[2:0\]          command_antenna;\n  assign command_antenna = {~command_antenna_q\[2\], command_antenna_q\[1:0\]};\n" \
  "command_pair_q, command_antenna_q\}" "command_pair_q, command_antenna\}"]
if {$case ne "negative"} {
  lappend edits \
    "command_sub_q, command_antenna_q\}" "command_sub_q, command_antenna\}" \
    "read_antenna_q <= command_antenna_q;" "read_antenna_q <= command_antenna;"
}
set mutant [mutate rtl/mud_lane.sv mud_lane_mutant $edits]

set files [list $root/models/fakeram_256x64.sv $root/models/fakeregfile_64x64.sv $root/rtl/mud_sram_chan.sv $root/rtl/mud_sram_resid.sv $root/rtl/mud_lane.sv $mutant $here/lane_pair.sv]
elaborate lane_pair $files {}

check lane_antenna_$case [concat -tempinduct -prove-asserts -set-assumes -maxsteps 12 [equal_state gold mutant]]
