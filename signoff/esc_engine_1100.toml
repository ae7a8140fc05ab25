include = "signoff/esc_engine_1100.limits.toml"
design = "designs/esc_engine_1100.json"

[vars]
build = "build/esc_engine_1100"

[files]
synth = "$build/synth/esc_engine.v"
def = "$build/final/esc_engine.def"
gds = "$build/final/esc_engine.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/esc_engine.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/esc_engine.sdc"]
vars = { CORE_PERIOD = "909" }

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# Port budgets of the engine, derived in the engine's constraints
[[timing.port]]
name = "exit_result_*"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "exit_*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "hand_*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [-0.08, 0.6]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [-0.08, 0.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.14, 0.55]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [-0.14, 0.55]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

# The ring ports and chain 1 keep their functional least delays in scan shift
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [-0.08, 2.5]

[[timing.port]]
name = "scan_in[1]"
modes = ["shift"]
input_ns = [-0.08, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [-0.14, 2.5]

[[timing.port]]
name = "scan_out[1]"
modes = ["shift"]
output_ns = [-0.14, 2.5]

# Ring-to-core hand-off of a memory row
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.request"]
reason = "four-phase request and acknowledge of the row hand-off, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.row_leaf", "u_ring.row_memory", "u_ring.write_row", "u_ring.g_word[*].stored"]
reason = "the row, its address and its memory select are held in ring-domain registers while the request is raised, and the core writes them only in the cycle after the synchronized request rises"

[sim]
models = ["tb/cells/ICGx1_ASAP7_75t_R.v"]
