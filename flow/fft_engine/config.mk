# fft_engine: the hardened FFT partition

TOP = fft_engine
RTL_FILES = $(sort $(wildcard rtl/fft_engine/*.v)) \
            rtl/lib/sram_512x32.v rtl/lib/sram_256x32.v rtl/lib/clock_gate.v
RTL_PARAMS = FFT_W=13
SYNTH_BLACKBOXES =

SDC_FUNC = constraints/fft_engine.func.sdc
SDC_SHIFT = constraints/fft_engine.shift.sdc

# four data banks and the twiddle table
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

FLOORPLAN_TCL = flow/fft_engine/floorplan.tcl
GRID_TCL = flow/fft_engine/grid.tcl

# floorplan targets: the utilization holds for the routed cell area, which the
# port buffers, tie cells, repair and clock tree raise by AREA_GROWTH percent
# over the scan netlist
CORE_UTILIZATION = 56
AREA_GROWTH = 15
# Outline frozen at RTL freeze: the routed cell area, without fill, of
# the routed layout that fft_engine's first whole sign-off run judged, in um2
ROUTED_CELL_AREA = 153505
MACRO_HALO = 20
# spare clusters: the grid at 190 um covers the four SRAM channels with 12
SPARE_MARGIN = 10
CHANNEL_MIN_HEIGHT = 250

# four chain segments, scan_in[k] to scan_out[k]
SCAN_CHAINS = 4
SCAN_CLOCK_PORT = clk
SCAN_ENABLE_PORT = scan_en

# ports by edge, checked after placement
PIN_SIDES = ld_*:W rd_*:S fo_*:S fft_*:S tw_*:S scan_*:S clk:S rst_n:S test_mode:S

MIN_ROUTING_LAYER = Metal1
MAX_ROUTING_LAYER = Metal5
PLACE_DENSITY = 0.62

# clock tree: clusters within the fanout limit of 8, root buffers every 160 um
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 160
CTS_MAX_SKEW = 0.15

# SRAM clock pins on the register tree, this much ahead of their pin
# registers at the slow corner: the SRAMs' hold time (0.84 ns) is met by the
# clock instead of hold buffers on every input
SRAM_CLOCK_ADVANCE = 0.7

# Repair aims; hold into the SRAMs needs the 0.1 ns. Setup repair aims at
# 2.0 ns: at 0.05 ns the repair kept or undid its optional sizing passes
# depending on small changes elsewhere, and the signed-off slack fell between
# 1.32 and 2.03 ns on one netlist (run record fft_engine_setup_1).
SETUP_SLACK_MARGIN = 2.0
HOLD_SLACK_MARGIN = 0.1

# global route room: Metal2 and Metal3 carry the pin access, so they keep the
# most; antenna repair keeps 10% below the rule's ratios
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_MARGIN = 10
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
