source [file join [file dirname [info script]] common.tcl]

# mutant: dm_valid inverted as the enable of held_pair_q only;
# negative case: the same edit on held_s1_q, which the solver does not hold
set enabled {      held_pair_q <= dm_pair;
}
set moved {      held_s1_q <= dm_s1;
}
set steps 12
if {$case eq "negative"} {
  lassign [list $moved $enabled] enabled moved
  set steps 24
}
set mutant [mutate rtl/mud_demap.sv mud_demap_mutant [list \
  $enabled {} \
  "  always_ff @(posedge clk) begin\n    if (reset_q) begin\n      issuing_q" \
  "  always_ff @(posedge clk) begin\n    if (!dm_valid) begin\n$enabled    end\n  end\n\n  always_ff @(posedge clk) begin\n    if (reset_q) begin\n      issuing_q"]]

elaborate demap_pair [list $root/rtl/mud_multiplier.sv $root/rtl/mud_demap.sv $mutant $here/demap_pair.sv] {PAIR_HOLD=1}

check demap_held_pair_$case [concat -tempinduct -prove-asserts -set-assumes -maxsteps $steps [equal_state gold mutant]]
