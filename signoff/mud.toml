include = "signoff/mud.limits.toml"
design = "design.json"

# the flat netlist has some 178,000 cells, and gate simulation and the decks
# take several times a small block's time
patience = 3

[files]
synth = "build/mud/1_synth.v"
odb = "build/mud/final.odb"
gds = "build/mud/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is stitched after placement; functional mode holds the enables low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

[power]
workload = "case=workload,max_cycles_per_re=261"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# throughput run past the twelve in design.json
[[extra_bench]]
top = "mud_tb"
files = ["tb/mud_tb.sv"]
plusargs = ["+case=config_first +max_cycles_per_re=261"]

# job queue and term job runs past the twelve in design.json
[[extra_bench]]
top = "mud_tb"
files = ["tb/mud_tb.sv"]
plusargs = ["+case=full_queue +output_hold=1000"]

[[extra_bench]]
top = "mud_tb"
files = ["tb/mud_tb.sv"]
plusargs = ["+case=config_twice"]

# the reset synchronizer's first stage; test mode bypasses it with the raw rst_n
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.reset_meta"]
modes = ["func"]
reason = "rst_n is asynchronous and enters a two-flop synchronizer, whose output resets the logic synchronously"

# hand-off views; doc/integration.rst names the run that made the committed copies
[[rebuilt]]
committed = "views/mud_top.lef"
built = "build/mud/final.lef"

[[rebuilt]]
committed = "views/mud_top_ss.lib"
built = "build/mud/final_ss.lib"

[[rebuilt]]
committed = "views/mud_top_ff.lib"
built = "build/mud/final_ff.lib"

[[rebuilt]]
committed = "views/mud_top_func.sdc"
built = "build/mud/final_func.sdc"

[[rebuilt]]
committed = "views/mud_top_shift.sdc"
built = "build/mud/final_shift.sdc"
