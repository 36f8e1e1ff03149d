include = "signoff/oderzo.limits.toml"
design = "designs/oderzo.json"

[files]
synth = "build/oderzo/1_synth.v"
def = "build/oderzo/6_final.def"
gds = "build/oderzo/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# fft_engine's views: the routed partition's by default; an early run before
# routing points these at the abstract of its placed database.
[vars]
fft_lef = "build/fft_engine/views/fft_engine.lef"
fft_slow = "build/fft_engine/views/fft_engine.slow.lib"
fft_typ = "build/fft_engine/views/fft_engine.typ.lib"
fft_fast = "build/fft_engine/views/fft_engine.fast.lib"

[[macro]]
name = "fft_engine"
lef = "$fft_lef"
gds = "build/fft_engine/6_final.gds"
report = "build/signoff/fft_engine/report.json"
lib = { slow = "$fft_slow", typical = "$fft_typ", fast = "$fft_fast" }

# The pad ring's cells and bond pads, which the layout places
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
model = ["flow/checks/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# The pad cells' Liberty joins each corner's cells.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[sim]
models = ["tb/models/sg13g2_io_pads.v"]

[[mode]]
name = "func"
sdc = ["constraints/oderzo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oderzo.shift.sdc"]

[[inserted]]
hold = { SCAN_EN = 0 }
ports = ["SCAN_OUT*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[timing.macro_pin]]
name = ["u_pad_FE_EN/pad", "u_pad_MISO/pad", "u_pad_IRQ_N/pad", "u_pad_SCAN_OUT0/pad", "u_pad_SCAN_OUT1/pad", "u_pad_SCAN_OUT2/pad", "u_pad_SCAN_OUT3/pad"]
reason = "each output pad drives the specification's 10 pF board load, above the pad's Liberty max_capacitance of 2.10 pF at the slow corner and within its delay tables, which reach 15 pF"

# Static outputs and the outputs that a mode leaves idle settle within one
# period of CORE_CLK at the pin; SCAN_EN has the scan inputs' budget in shift.
[[timing.port]]
name = ["FE_EN", "IRQ_N", "SCAN_OUT"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["FE_EN", "IRQ_N", "MISO"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["SCAN_EN"]
modes = ["shift"]
input_ns = [0.0, 10.0]
