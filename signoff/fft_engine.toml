include = "signoff/fft_engine.limits.toml"
design = "designs/fft_engine.json"

[files]
synth = "build/fft_engine/1_synth.v"
def = "build/fft_engine/6_final.def"
gds = "build/fft_engine/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fft_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_engine.shift.sdc"]

# Partition port budgets, derived in the specification: 3.0 ns of the period
# outside the partition on every input and output, counted from the mean
# clock arrival at the registers.
[[timing.port]]
name = ["*"]
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the chip's TEST_MODE reaches the partition for its port list only; scan inside fft_engine uses scan_en alone"
