# usage: NETLIST=... TABLE=... openroad -no_init -exit scripts/scan_chains.tcl
#    or: DB=... WRITE_NETLIST=... TABLE=... openroad -no_init -exit scripts/scan_chains.tcl
#
# Traces every chain of a netlist from scan_in[i] to scan_out[i] and writes
# one line a chain: its number, its flops and the parity of its inversions.
# The shift simulation holds the chains to this table.

source flow/settings.tcl
suppress_message ORD 2011
set table $::env(TABLE)
file delete $table

# An earlier database stands in for the final netlist. Its netlist is
# written without taps and fill for the simulation.
if {[info exists ::env(DB)]} {
    read_db $::env(DB)
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(WRITE_NETLIST)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
}
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the inversions on the way
proc scan_loads {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_loads [output_net $inst] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend found {*}[scan_loads [output_net $inst] [expr {$inversions + 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}

set lines {}
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set visited [dict create]
    while {1} {
        set next [scan_loads $net 0]
        if {[llength $next] != 1} {
            error "chain $chain forks or breaks after $length flops at [$net getName]: [lmap entry $next {[lindex $entry 1] getName}]"
        }
        lassign [lindex $next 0] kind object stages
        incr inversions $stages
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$object getName]"
            }
            break
        }
        if {[dict exists $visited $object]} {
            error "chain $chain loops at [$object getName]"
        }
        dict set visited $object 1
        incr length
        # SDFH has only QN, so each flop inverts
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    lappend lines "$chain $length [expr {$inversions % 2}]"
    puts "chain $chain: $length flops, inversion parity [expr {$inversions % 2}]"
    incr on_chains $length
}

if {$on_chains != $flops} {
    error "$on_chains of $flops scan flops are on a chain"
}
set lengths [lmap line $lines {lindex $line 1}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "the chains are not balanced: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts "$flops scan flops on $scan_chains chains"
