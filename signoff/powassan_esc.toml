include = ["signoff/powassan_esc.limits.toml", "flow/powassan_esc/power_sources.toml"]
design = "designs/powassan_esc.json"
patience = 4

[files]
synth = "build/powassan_esc/synth/powassan_esc.v"
def = "build/powassan_esc/final/powassan_esc.def"
gds = "build/powassan_esc/final/powassan_esc.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/powassan_esc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/powassan_esc.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "esc_engine"
lef = "build/esc_engine/views/esc_engine.lef"
gds = "build/esc_engine/final/esc_engine.gds"
lib = { slow = "build/esc_engine/views/esc_engine_slow.lib", fast = "build/esc_engine/views/esc_engine_fast.lib", typical = "build/esc_engine/views/esc_engine_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
