# usage: tclsh scripts/cell_models.tcl OUTPUT.v
#
# The kit ships gate-level models for RVT only, with the same primitives
# repeated in several files. This writes one file with each primitive once
# and every cell in all three flavours. Flop outputs get a 10 ps delay, so
# that a flop behind clock buffers, which are zero-delay here, never samples
# data that another flop launched on the same edge. Timing checks are left
# out, and the delayed copies of the inputs that they drive become plain
# wires.

set output [lindex $argv 0]
set directory $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set files [lsort [glob $directory/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $files] != 5} {
    error "expected five RVT model files in $directory, found [llength $files]"
}

set primitives [dict create]
set modules {}
foreach file $files {
    set channel [open $file]
    set block ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^(primitive|module) (\w+)} $line -> kind name]} {
            set block $line\n
        } elseif {$block ne ""} {
            append block $line\n
            if {[regexp {^end(primitive|module)} $line]} {
                if {$kind eq "module"} {
                    lappend modules $block
                } elseif {![dict exists $primitives $name]} {
                    dict set primitives $name $block
                }
                set block ""
            }
        }
    }
    close $channel
}

set channel [open $output w]
puts $channel "`timescale 1ns/1ps"
dict for {name block} $primitives {
    puts $channel $block
}
set count 0
foreach tag {R L SL} {
    foreach block $modules {
        set block [string map [list _ASAP7_75t_R _ASAP7_75t_$tag] $block]
        regexp {^module \w+ \(([^)]*)\)} $block -> ports
        set assigns ""
        foreach port [split [string map {" " ""} $ports] ,] {
            if {[regexp "\\mdelayed_$port\\M" $block]} {
                append assigns "\tassign delayed_$port = $port;\n"
            }
        }
        regsub {\n\s*specify\s.*endspecify\n} $block \n$assigns block
        if {[string match "*altos_dff*" $block]} {
            regsub -all -line {^(\s*)buf \((QN?),} $block {\1buf #0.01 (\2,} block
        }
        puts $channel $block
        incr count
    }
}
close $channel
puts "$output: [dict size $primitives] primitives, $count cells"
