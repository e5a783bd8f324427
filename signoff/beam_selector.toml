include = ["signoff/beam_selector.limits.toml", "signoff/logic.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

# A trial layout in another flow folder is judged with -D results=...
[vars]
results = "build/flow/results/asap7/beam_selector/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes of the design specification, Clocks, resets and modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan chains are stitched after placement; the RTL holds only the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the scan scripts after synthesis; mission mode holds scan_en and test_mode low"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The specification's 2.5 mW for each row SRAM and 3 mW for each average SRAM, less what
# their Liberty views already give at the workload (1.26 and 0.22 mW in the first routed
# layout's power run)
macro_mw.fakeram7_64x256 = 1.24
macro_mw.fakeram_256x128 = 2.78

# Hand-off views: make handoff builds them and make handoff-commit copies them to views/
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/lib/*.lib"

# Runs of the top bench beyond the twelve that design.json holds: the reset runs, and a
# BIST restart with both clocks stopped
[[extra_bench]]
top = "beam_selector_tb"
files = ["tb/bench_faults.sv", "tb/beam_selector_tb.sv"]
plusargs = [
  "+test=reset_first +seed=2",
  "+test=reset_start +seed=5 +verilator+rand+reset+2",
  "+test=reset_config_crossing",
  "+test=reset_bist_crossing",
  "+test=bist_restart",
]
