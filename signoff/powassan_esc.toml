include = ["signoff/powassan_esc.limits.toml", "flow/powassan_esc/power_sources.toml"]
design = "designs/powassan_esc.json"
patience = 4

[vars]
build = "build/powassan_esc"
engine = "build/esc_engine"

[files]
synth = "$build/synth/powassan_esc.v"
def = "$build/final/powassan_esc.def"
gds = "$build/final/powassan_esc.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/powassan_esc.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/powassan_esc.sdc"]
vars = { CORE_PERIOD = "1000" }

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "esc_engine"
lef = "$engine/views/esc_engine.lef"
gds = "$engine/final/esc_engine.gds"
lib = { slow = "$engine/views/esc_engine_slow.lib", fast = "$engine/views/esc_engine_fast.lib", typical = "$engine/views/esc_engine_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[[allow]]
what = "constant_output"
names = ["north_data[0]"]
reason = "the result record's spare bit, always 0 (interface, Result record)"

# Crossings between clk and ring_clk, and the asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_south.u_reset_sync.first"]
reason = "the core reset is asynchronous and enters its two-stage synchronizer in the south band (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_south.u_ring_reset_sync.first"]
reason = "the ring reset is asynchronous and enters its two-stage synchronizer in the south band"

[[crossing]]
scheme = "synchroniser"
from = ["u_north.load_master", "u_south.bound_acknowledge", "u_south.bound_request", "u_station0.drained_out", "u_topk.drained"]
gated_by = ["u_p3e.ring_out_rst_n"]
reason = "load enable into clk, the BOUND write's request and acknowledge, and the drained status into ring_clk, each through a two-stage synchronizer; the north node's synchronizer is cleared by the ring reset that P3E passes on"

[[crossing]]
scheme = "other"
from = ["u_south.bound_value_ring", "u_south.bound_block_ring"]
to = ["u_station0.bound_value_out", "u_station0.bound_block_out"]
reason = "station 0 passes the BOUND write on to station 1 every cycle and flags it valid one cycle after the synchronized request; the ring-domain registers hold still from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_south.bound_value_ring", "u_south.bound_block_ring"]
reason = "the BOUND value and its block are held in ring-domain registers while the request is raised, and station 0 takes them only after the synchronized request rises"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, untimed in the functional mode, where scan_en holds every scan multiplexer on its functional input; timed in scan shift"

[sim]
models = ["tb/cells/ICGx1_ASAP7_75t_R.v"]
