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

# CROSSINGS
# Test modes bypass the reset synchronizers, and the tester drives both
# resets as synchronous inputs there.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets on the frame"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_output_reset.u_stage_1", "u_core_output_reset.u_stage_2", "u_core_reset.u_stage_1", "u_core_reset.u_stage_2"]
modes = ["func"]
reason = "asserted at once, released through two stages on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_stage_1", "u_ring_reset.u_stage_2"]
modes = ["func"]
reason = "asserted at once, released through two stages on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_register", "u_ring.ring_down_register", "u_update.ack_register", "u_update.core_down_register", "u_update.echo_register"]
gated_by = ["u_core_reset.u_stage_2", "u_ring_reset.u_stage_2"]
reason = "four-phase level handshake and reset status between ring and core, each through two stages; each level is gated by its own domain's asserted reset so that it reaches the other domain with the reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_stage_2", "u_ring_reset.u_stage_2"]
reason = "each domain's synchronized reset gates the handshake levels that it sends, so that the other domain sees the reset at once even while the resetting domain's clock is stopped; it reaches the other domain only through those levels' two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_table", "u_ring.command_prefix", "u_ring.command_pointer", "u_ring.command_opcode", "u_ring.command_level", "u_ring.command_address", "u_ring.command_data"]
to = ["u_update.table_number", "u_update.prefix", "u_update.pointer", "u_update.opcode", "u_update.level", "u_update.address", "u_update.data"]
reason = "command fields held by the ring until the acknowledge returns, loaded by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_update.bist_complete", "u_update.count", "u_update.fail", "u_update.readback_flags", "u_update.readback_word", "u_update.result"]
to = ["u_ring.status_copy", "u_ring.flags_copy", "u_ring.readback_copy"]
reason = "status and read-back change only while the core runs a command or is in reset; the ring copies them at the synchronized acknowledge or on leaving recovery, and answers from the copy only after three ring cycles without core_down seen, so a copy torn by a core reset is never answered and is loaded again after the clear"

# PORTS WITHOUT A LOCKED BUDGET
[[timing.port]]
name = ["test_frame"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
