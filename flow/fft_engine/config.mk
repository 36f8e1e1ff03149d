# fft_engine: the hardened FFT partition

TOP = fft_engine
RTL_FILES = $(sort $(wildcard rtl/fft_engine/*.v)) \
            rtl/lib/sram_512x32.v rtl/lib/sram_256x32.v rtl/lib/clock_gate.v
RTL_PARAMS = FFT_W=14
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
MACRO_HALO = 20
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
