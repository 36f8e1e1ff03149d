# oderzo: the chip, pad ring and core, with fft_engine as a hardened block

TOP = oderzo
RTL_FILES = $(sort $(wildcard rtl/core/*.v)) \
            rtl/lib/sram_1024x32.v rtl/lib/sram_1024x16.v rtl/lib/clock_gate.v \
            rtl/lib/clock_mux.v rtl/lib/sync2.v rtl/lib/reset_sync.v \
            rtl/fft_engine/fft_engine.v
RTL_PARAMS =
SYNTH_BLACKBOXES = fft_engine

SDC_FUNC = constraints/oderzo.func.sdc
SDC_SHIFT = constraints/oderzo.shift.sdc
SDC_SYNTH = constraints/oderzo.synth.sdc

# capture, code and coherent-sum memories, the partition, the pad cells and
# their bond pads
MACROS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist fft_engine \
         sg13g2_io bondpad_70x70
EXTRA_LIB_SLOW_sg13g2_io = $(IO_LIB_SLOW)
EXTRA_LIB_FAST_sg13g2_io = $(IO_LIB_FAST)
EXTRA_LIB_TYP_sg13g2_io = $(IO_LIB_TYP)

# fft_engine's views, the best that exists: those that the partition's own
# flow writes from its routed layout, else an abstract of its placed database,
# else a placeholder of the planned outline and pins, with the chip's FFT_W.
PARTITION_VIEWS = build/fft_engine/views
PARTITION_DB = build/fft_engine/3_place.odb
PARTITION_SDC = constraints/fft_engine.func.sdc
PARTITION_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION_LIBS_SLOW = $(foreach macro,$(PARTITION_MACROS),$(call macro_lib_slow,$(macro)))
PARTITION_LIBS_FAST = $(foreach macro,$(PARTITION_MACROS),$(call macro_lib_fast,$(macro)))
PARTITION_LIBS_TYP = $(foreach macro,$(PARTITION_MACROS),$(call macro_lib_typ,$(macro)))
ABSTRACT_BASE = build/oderzo/fft_engine_abstract
export PARTITION_DB PARTITION_SDC PARTITION_LIBS_SLOW PARTITION_LIBS_FAST PARTITION_LIBS_TYP ABSTRACT_BASE LIB_TYP

ifeq ($(words $(wildcard $(foreach view,lef slow.lib fast.lib typ.lib,$(PARTITION_VIEWS)/fft_engine.$(view)))),4)
EXTRA_LEF_fft_engine = $(PARTITION_VIEWS)/fft_engine.lef
EXTRA_LIB_SLOW_fft_engine = $(PARTITION_VIEWS)/fft_engine.slow.lib
EXTRA_LIB_FAST_fft_engine = $(PARTITION_VIEWS)/fft_engine.fast.lib
EXTRA_LIB_TYP_fft_engine = $(PARTITION_VIEWS)/fft_engine.typ.lib
else ifneq ($(wildcard $(PARTITION_DB)),)
EXTRA_LEF_fft_engine = $(ABSTRACT_BASE).lef
EXTRA_LIB_SLOW_fft_engine = $(ABSTRACT_BASE).lib
EXTRA_LIB_FAST_fft_engine = $(ABSTRACT_BASE)_fast.lib
EXTRA_LIB_TYP_fft_engine = $(ABSTRACT_BASE)_typ.lib
$(ABSTRACT_BASE).lef $(ABSTRACT_BASE).lib &: $(PARTITION_DB) $(PARTITION_SDC) flow/oderzo/partition_abstract.tcl
	@mkdir -p build/oderzo/logs
	ABSTRACT_CORNER=slow $(PNR_RUN) -log build/oderzo/logs/0_abstract.log flow/oderzo/partition_abstract.tcl > /dev/null
$(ABSTRACT_BASE)_%.lib: $(PARTITION_DB) $(PARTITION_SDC) flow/oderzo/partition_abstract.tcl
	@mkdir -p build/oderzo/logs
	ABSTRACT_CORNER=$* $(PNR_RUN) -log build/oderzo/logs/0_abstract_$*.log flow/oderzo/partition_abstract.tcl > /dev/null
else
CHIP_FFT_W = $(shell sed -n 's/^ *parameter FFT_W = \([0-9]*\).*/\1/p' rtl/core/oderzo_core.v)
EXTRA_LEF_fft_engine = $(ABSTRACT_BASE).lef
EXTRA_LIB_SLOW_fft_engine = $(ABSTRACT_BASE).lib
EXTRA_LIB_FAST_fft_engine = $(ABSTRACT_BASE).lib
EXTRA_LIB_TYP_fft_engine = $(ABSTRACT_BASE).lib
$(ABSTRACT_BASE).lef $(ABSTRACT_BASE).lib &: rtl/fft_engine/fft_engine.v flow/oderzo/placeholder_abstract.tcl
	@mkdir -p build/oderzo
	tclsh flow/oderzo/placeholder_abstract.tcl rtl/fft_engine/fft_engine.v $(CHIP_FFT_W) $(ABSTRACT_BASE).lef $(ABSTRACT_BASE).lib
endif
build/oderzo/1_synth.key: $(sort $(EXTRA_LEF_fft_engine) $(EXTRA_LIB_SLOW_fft_engine) \
	$(EXTRA_LIB_FAST_fft_engine) $(EXTRA_LIB_TYP_fft_engine))

FLOORPLAN_TCL = flow/oderzo/floorplan.tcl
GRID_TCL = flow/oderzo/grid.tcl

# floorplan targets; CAP0 and CAP1, and CODE0 and CODE1, face each other
CORE_UTILIZATION = 56
AREA_GROWTH = 15
# Outline frozen at RTL freeze: the routed cell area, without fill, of
# the routed layout of the chip's first whole sign-off run (oderzo_signoff_1), in um2
ROUTED_CELL_AREA = 527032
MACRO_HALO = 20
CHANNEL_MIN_HEIGHT = 60

# Four chains from the SCAN_IN pads to the SCAN_OUT pads, each through its
# segment in fft_engine. The pads drive the ports, so no port buffers.
SCAN_CHAINS = 4
SCAN_CLOCK_PORT = CORE_CLK
SCAN_ENABLE_PORT = SCAN_EN
SCAN_IN_PORT = SCAN_IN
SCAN_OUT_PORT = SCAN_OUT
PORT_BUFFERS = 0

# ports by edge, at their pads, checked after placement
PIN_SIDES = FE_*:W RST_N:E CAPTURE:E SCLK:E CS_N:E MOSI:E MISO:E IRQ_N:E \
            SCAN_IN*:S TEST_MODE:S CORE_CLK:S SCAN_EN:S SCAN_OUT*:N
# Each chain takes each clock's registers together: those of sclk, whose
# falling-edge flops lead, or of fe_clk, then its segment in fft_engine and the
# core_clk registers, ending on a core_clk register. The fe_clk and the sclk
# registers each fill one chain where they stand, and a lockup latch joins each
# change of clock.
SCAN_CLOCK_ORDER = fe_clk sclk core_clk

MIN_ROUTING_LAYER = Metal1
MAX_ROUTING_LAYER = Metal5
PLACE_DENSITY = 0.62
# Global placement's own repair rebuffered 7,000 nets here for 24% more area and
# no setup gain (run record "oderzo, placement without the placer's own
# repair"), so repair_design after it does the buffering.
PLACE_TIMING_REPAIR = 0

# Clock tree: clusters within the fanout limit of 8. fft_engine's clock pin
# is a sink that the tree clocks early by the latency in its timing model.
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 160
CTS_MAX_SKEW = 0.15

# SRAM clock pins on the register tree, this much ahead of their pin
# registers at the slow corner, so that the SRAMs' hold time (0.84 ns) is met
# by the clock instead of hold buffers on every input
SRAM_CLOCK_ADVANCE = 0.7

# repair aims; hold into the SRAMs needs the 0.1 ns
SETUP_SLACK_MARGIN = 0.05
HOLD_SLACK_MARGIN = 0.1

# global route room: Metal2 and Metal3 carry the pin access
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_MARGIN = 10
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The second-source front-end's decode goes in after the capture read
# registers, so make eco-room reports their slack and the free sites near them.
ECO_ROOM_REGISTERS = u_core.u_capture.cap0_q* u_core.u_capture.cap1_q*

# the partition's layout for the GDS merge
EXTRA_GDS_fft_engine = build/fft_engine/6_final.gds

# the chip's GDS gets the seal ring at the die's outline, and metal fill;
# no level above reads timing views of the chip
SEAL_RING = 1
LEVEL_VIEWS = 0
