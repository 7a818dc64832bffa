source [file join [file dirname [info script]] common.tcl]

# mutant: reset value of level_valid_q inverted;
# negative case: reset value of selected_valid_q inverted
set register level_valid_q
if {$case eq "negative"} {
  set register selected_valid_q
}
set mutant [mutate rtl/mud_demap.sv mud_demap_mutant [list "      $register <= 1'b0;\n" "      $register <= 1'b1;\n"]]

elaborate demap_pair [list $root/rtl/mud_multiplier.sv $root/rtl/mud_demap.sv $mutant $here/demap_pair.sv] {PAIR_HOLD=0}

check demap_level_valid_$case [concat -tempinduct -prove-asserts -set-assumes -maxsteps 20 [equal_state gold mutant]]
