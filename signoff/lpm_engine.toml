include = ["signoff/lpm_engine.limits.toml", "signoff/power_sources.toml", "signoff/sram_$ir.toml"]
name = "lpm_engine-$ir"
design = "design.json"
patience = 4

[vars]
ir = "func"                 # power mode, and the run's name
workload = "workload"       # bench run that gives the activity
window = "steady"           # FIGURE pair that bounds its window

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, test_frame = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after global placement"

# FLOORPLAN
[[goal]]
figure = "utilisation_pct"
min = 50
max = 54

# POWER
# The shift run sets all three [vars] entries to shift. The SRAM power of
# each mode comes from its own included file.
[power]
mode = "$ir"
workload = "test=$workload"
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"

# PORTS WITHOUT A LOCKED BUDGET
[[timing.port]]
name = ["test_frame"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
