set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests mutants]

if {[info exists env(MUTANT_BUILD)]} {
  set build $env(MUTANT_BUILD)
} else {
  set build [file join $root build mutants]
}
file mkdir $build

if {[info exists env(MUTANT_CASE)]} {
  set case $env(MUTANT_CASE)
} else {
  set case mutant
}

# copy of an rtl file with the module renamed and each edit applied once
proc mutate {source module edits} {
  global root build
  set handle [open [file join $root $source]]
  set text [read $handle]
  close $handle
  set name [lindex [split [file tail $source] .] 0]
  lappend edits "module $name " "module $module "
  foreach {old new} $edits {
    set at [string first $old $text]
    if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
      error "edit does not match exactly once in $source: $old"
    }
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  }
  set target [file join $build $module.sv]
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  return $target
}

proc elaborate {top files parameters} {
  set options {}
  foreach parameter $parameters {
    lappend options -G $parameter
  }
  yosys read_slang -D SYNTHESIS {*}$options {*}$files --top $top
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys chformal -lower
}

# -set-at arguments that start the mutant in the state of the original,
# because both copies power up in one unknown state
proc equal_state {gold gate} {
  global build
  set list [file join $build state.txt]
  yosys select -write $list t:\$dff %x:+\[Q\] t:\$dff %d w:$gold.* %i
  set handle [open $list]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set pairs {}
  foreach name $names {
    set wire [string range $name [expr {[string first / $name] + 1}] end]
    set other $gate[string range $wire [string length $gold] end]
    lappend pairs -set-at 1 $wire $other
  }
  return $pairs
}

# outcome: proved, counterexample or undecided
proc check {label arguments} {
  global build
  set log [file join $build $label.log]
  set start [clock seconds]
  catch {yosys tee -q -o $log sat {*}$arguments}
  set seconds [expr {[clock seconds] - $start}]
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {[string match "*Induction step proven: SUCCESS!*" $text] || [string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    set outcome proved
  } elseif {[string match "*model found for base case: FAIL!*" $text] || [string match "*SAT proof finished - model found: FAIL!*" $text]} {
    set outcome counterexample
  } else {
    set outcome undecided
  }
  puts "RESULT $label $outcome $seconds s"
  return $outcome
}
