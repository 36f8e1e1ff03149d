# IHP SG13G2 kit files read by the flow. The layout views are those of the kit's
# flow platform, which sign-off reads too; SRAMs that the platform lacks come
# from the kit's own SRAM library.

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
IO_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
IO_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# wire parasitics and extraction rules of the platform
SET_RC = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# views of each macro master named in MACROS: platform, kit, or the level's own
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(SRAM)/$(1)))
macro_lef = $(or $(call macro_view,lef/$(1).lef),$(EXTRA_LEF_$(1)))
macro_lib_slow = $(or $(call macro_view,lib/$(1)_slow_1p08V_125C.lib),$(EXTRA_LIB_SLOW_$(1)))
macro_lib_fast = $(or $(call macro_view,lib/$(1)_fast_1p32V_m55C.lib),$(EXTRA_LIB_FAST_$(1)))
macro_lib_typ = $(or $(call macro_view,lib/$(1)_typ_1p20V_25C.lib),$(EXTRA_LIB_TYP_$(1)))

# layout of cells and macros for the GDS merge, and the stream layer map
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
macro_gds = $(or $(call macro_view,gds/$(1).gds),$(EXTRA_GDS_$(1)))

# the kit's KLayout set-up, and its seal ring and metal fill scripts
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING_SCRIPT = $(KIT_KLAYOUT)/tech/scripts/sealring.py
METAL_FILL_SCRIPT = $(KIT_KLAYOUT)/tech/scripts/filler.py
