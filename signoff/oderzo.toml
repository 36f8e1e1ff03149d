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

[[macro]]
name = "sg13g2_IOPadIn"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

[[macro]]
name = "sg13g2_IOPadVss"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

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
