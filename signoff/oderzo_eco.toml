# The front-end format change on the signed-off chip (eco/fe_format.patch)
include = "signoff/oderzo.limits.toml"

# Sign-off reads a design's files from the project's root, so the patched
# copy's description is rewritten by make eco-design with its RTL, bench and
# specification paths under build/eco/src. The bench's case files stay in
# tests/cases, which the patch leaves alone.
design = "build/eco/oderzo_eco.json"

# the patched synthesis is the reference for the changed layout
[files]
synth = "build/eco/1_synth.v"
def = "build/oderzo_eco/6_final.def"
gds = "build/oderzo_eco/6_final.gds"

# Macros, simulation models, modes, scan, allowances, port budgets and
# crossings below are the frozen chip's, copied unchanged from
# signoff/oderzo.toml. Keep the two files alike.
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
lib = { slow = "flow/oderzo/bondpad_70x70.lib", typical = "flow/oderzo/bondpad_70x70.lib", fast = "flow/oderzo/bondpad_70x70.lib" }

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
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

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

[sim]
models = ["tb/models/sg13g2_io_pads.v"]

[[mode]]
name = "func"
sdc = ["constraints/oderzo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oderzo.shift.sdc"]

[[inserted]]
hold = { SCAN_EN = 0, "u_core.u_fft/scan_in[0]" = 0, "u_core.u_fft/scan_in[1]" = 0, "u_core.u_fft/scan_in[2]" = 0, "u_core.u_fft/scan_in[3]" = 0 }
ports = ["SCAN_OUT*"]
stage = "layout"
reason = "scan chains are stitched after placement: the RTL ties the scan outputs low and joins fft_engine's scan inputs to the scan input ports, which the stitching rewires; fft_engine reads its scan inputs only with scan_en high"

# The chains' lockup latches, one where a chain passes from the registers of
# fe_clk or sclk to those of core_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain's lockup latch holds the bit through the high phase of the launching clock, so that the next clock tree takes it a cycle later whatever its skew"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["CAPTURE"]
to = ["u_core.u_capture_sync.stage1"]
reason = "the CAPTURE pin is asynchronous and enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fe_sampler.fe_alive"]
to = ["u_core.u_capture.u_ready_sync.stage1"]
reason = "the fe_clk domain's out-of-reset flag rises once after reset and reaches core_clk as fe_ready through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fe_sampler.word_toggle"]
to = ["u_core.u_capture.u_toggle_sync.stage1"]
reason = "the capture word's toggle changes once for every packed word and reaches core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle"]
to = ["u_core.u_spi.u_req_sync.stage1"]
reason = "the SPI request toggle changes once for every write word or read address and reaches core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.ack_toggle"]
to = ["u_core.u_spi.u_ack_sync.stage1"]
reason = "the read acknowledge toggle changes once for every read word and reaches sclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fe_sampler.word"]
to = ["u_core.u_capture.cap_din"]
reason = "the packed word is held for eight FE_CLK cycles after its toggle changes, and core_clk takes it only in the cycle in which the synchronized toggle shows the change"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_write", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_data"]
to = ["u_core.u_spi.host_write", "u_core.u_spi.host_addr", "u_core.u_spi.host_wdata"]
reason = "the holding register is written together with the request toggle and held until the next word, and core_clk takes it only when the synchronized toggle shows the change"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.host_rdata"]
to = ["u_core.u_spi.rd_buffer"]
reason = "the read data settles one core_clk cycle before the acknowledge toggle changes and holds until the next request, and sclk takes it only when the synchronized toggle shows the change"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["CS_N"]
to = ["u_core.u_spi.phase", "u_core.u_spi.bit_count", "u_core.u_spi.rx_shift", "u_core.u_spi.frame_write", "u_core.u_spi.word_addr", "u_core.u_spi.tx_shift"]
reason = "CS_N reaches only the asynchronous reset of the SPI frame logic. SCLK runs only inside a frame, so no synchronizer could release that reset, and its release is bounded to 25 ns so that it lands before the first SCLK rise. CS_N may rise right after the SCLK rise that takes a write's last bit, and the clear of the frame flops then reaches the holding register and request toggle, which that same edge loads from them. They are not listed here, because a path to them passes a reset-to-output arc, which this check does not trace. That rising edge keeps its hold check in the constraints, and make cs-n-hold-eco times it on this layout with the reset-to-output arcs on, at the slow and fast corners on its final netlist and parasitics"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["RST_N"]
to = ["u_core.u_spi.phase", "u_core.u_spi.bit_count", "u_core.u_spi.rx_shift", "u_core.u_spi.frame_write", "u_core.u_spi.word_addr", "u_core.u_spi.tx_shift", "u_core.u_spi.req_toggle", "u_core.u_spi.hold_write", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_data", "u_core.u_spi.ack_seen", "u_core.u_spi.rd_buffer", "u_core.u_spi.u_ack_sync.stage1", "u_core.u_spi.u_ack_sync.stage2"]
reason = "the sclk registers take RST_N without a synchronizer because SCLK runs only inside a frame and the first CS_N fall comes at least 100 ns after RST_N rises, so they leave reset while their clock is stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["RST_N"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_fe_reset.stage1", "u_core.u_fe_reset.stage2"]
reason = "RST_N asserts at once and is released through the reset synchronizers in core_clk and fe_clk"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["RST_N"]
reason = "test mode bypasses the reset synchronizers so that RST_N controls every register for scan, and the tester holds it steady through shift and capture"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["FE_I", "FE_Q", "MOSI"]
reason = "in test mode the fe_clk and sclk registers run on CORE_CLK, and the tester holds the front-end and SPI data inputs steady through a scan test"

# Scan shift paths, used only with SCAN_EN high
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["SCAN_IN"]
to = ["u_core.u_fft.scan_in"]
reason = "a scan input that starts a chain in fft_engine is read only with SCAN_EN high, in test mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_lockup_*"]
to = ["u_core.u_fft.scan_in"]
reason = "a chain that starts on fe_clk or sclk registers passes through its lockup latch into fft_engine's segment, a shift path read only with SCAN_EN high, when every register runs on CORE_CLK"

# Layout against the signed-off database
[frozen]
start = "build/oderzo/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_23058_", "_23072_", "_23114_", "_23118_",
  "_33330_", "_33331_", "_33333_"
]
reason = "the change gives the resampler's word registers and one read-back bit new input cones, and removes the gates of their old cones that nothing reads any more. The names are those of the change on the chip laid out with its core ring wires 5 um apart (reports/5_eco.changes.rpt), and must be renewed when the change is rebuilt on another start"

# The change must stay under 2% of the start's placed cells, fill aside. The
# start's count is the final count less the added cells plus the removed ones.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 2.0
