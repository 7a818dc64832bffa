yosys -import
source flow/kit.tcl
file mkdir $build_dir/reports

set rtl_files [lsort [glob rtl/*.sv]]
set clock_period 1000
set clock_gate_cell ICGx1_ASAP7_75t_$primary
set clock_gate_min_flops 4
set abc_driver BUFx2_ASAP7_75t_$primary
set abc_load 3.9

# cells and macros as black boxes
set ss_libs [cell_libraries SS]
foreach lib [concat $ss_libs $macro_libs] {
    read_liberty -lib $lib
}

# design
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# Each unit keeps its own reset register, the flop that its reset port
# feeds, as seven of the eleven do in the RTL. Flat synthesis merged those of
# the egress, the term unit, the demapper and the ingress into the solver's,
# and the RTL proof then found no partner for them nor for any register that
# they reset.
yosys proc
opt_clean
select -assert-count 11 w:reset %a {%co1:+[D]} {t:$dff} %i
setattr -set keep 1 w:reset %a {%co1:+[D]} {t:$dff} %i

# Register arrays outside the lanes are made flops, one per word, before any
# memory pass. The memory passes packed neighbouring words into one
# (slot_jobs, the solver's v, w and shift arrays) and dropped constant bits
# from the middle of a word (vm_pp_q), so the flops no longer had the names
# of the RTL's registers and the proof paired them with the wrong ones.
memory_collect
memory_map {t:$mem*} $design/*.u_lane.* %d

# The sequencer's issue index is the low part of the symbol read address.
# Merged, the two were left without a partner in the flat RTL proof.
setattr -set keep 1 w:u_seq.issue_index_q w:u_seq.sym_rd_addr_q %u {%ci1:+[Q]} {t:$*dff*} %i

# State machines keep the RTL's encoding and their synchronous reset
# (-nofsm). Recoded to one-hot, a state bit took its reset only through the
# transition logic, which a four-state simulation of the netlist cannot
# resolve from an unknown start (make xcheck: the term unit's operation
# register stayed unknown through reset). No register is merged into a
# register array's read port (-nordff), because memory_map brought such
# registers back as unnamed copies, clocked from the address's sources.
set synth_args [list -top $design -flatten -booth -noabc -nofsm -nordff]

# Every lane keeps its own registers, so that no flop drives lanes placed in
# separate quadrants. memory_map makes the flops of a register array without
# the RTL's keep, and flat synthesis had merged the deltas of lanes 0, 2 and 3
# into those of lane 1, so the lanes' flops are marked again after it. Resets
# and enables are folded in before the first merge, because opt_dff leaves a
# kept register's reset in its logic once the lanes' equal muxes are shared.
set lane_registers [list {t:$*dff*} $design/*.u_lane.* %i]
opt_expr
opt_clean
opt_dff {*}$lane_registers
setattr -set keep 1 {*}$lane_registers

# wreduce removes the top bits of a flop that repeat its sign, keep or not,
# and fill_word_q's top three bits are the same sign bit, so its flops are
# made single bits first. The RTL proof found no partner for the two removed.
simplemap w:*.u_lane.fill_word_q {%ci1:+[Q]} {t:$*dff*} %i
synth {*}$synth_args -run :fine
opt -fast -full
memory_map
setattr -set keep 1 {*}$lane_registers
synth {*}$synth_args -extra-map +/choices/han-carlson.v -run fine:

# Every gate that carries a synchronous reset, at a flop input or in a
# clock gate's enable, is mapped apart from the rest of the logic. Mapped
# with it, ABC folded the reset into reconvergent terms of the flop's own
# output, AOI21(q, 1, NOR2(q, 0)) in the egress, which a four-state
# simulation of the netlist cannot resolve from an unknown start.
select -set logic_before_reset_split t:*

# clockgate leaves out a register whose reset acts regardless of its enable
# ($_SDFFE_). Its reset is folded into the enable instead, so that the gate
# opens for the reset too, and the per-bit copies of that OR are merged.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_PP?_} x -cell {$_SDFFCE_PP?P_} x
opt_merge
opt_clean

# clock gates with the test enable tied low until scan insertion
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# register names for equivalence
# opt -purge writes some flops again as new cells under private names, so
# they are named a second time after it.
yosys rename -wire {t:$_*DFF*}
opt -purge
yosys rename -wire {t:$_*DFF*}

# reset gates
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x
select -set reset_gates {t:$_*_} {t:$_*DFF*_} %d @logic_before_reset_split %d

# flops and logic
set seq_lib [lsearch -inline $ss_libs *SEQ_[lindex $flavours 0]_*]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
set lib_args {}
foreach lib $ss_libs {
    lappend lib_args -liberty $lib
}
# logic, then the reset gates on their own
set abc_args [list -script flow/abc.script {*}$lib_args {*}$dont_use_args -D $clock_period -constr $build_dir/abc.constr]
abc {*}$abc_args {t:*} @reset_gates %d
abc {*}$abc_args @reset_gates

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# reports and netlist
select -assert-none {t:*DFF*} {c:$*} %i
tee -o $build_dir/reports/synth_check.rpt check -assert -mapped
tee -o $build_dir/reports/synth_stat.rpt stat {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
