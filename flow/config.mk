# Design
export DESIGN_NAME = asrc
export DESIGN_NICKNAME = asrc
export PLATFORM = ihp-sg13g2
ASRC_RTL ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES = $(ASRC_RTL)
export SDC_FILE = flow/asrc_flow.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
# The outline and pins come from our own script, so the platform's pad views stay out.
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast
# Mapping reads the slow corner, where timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# outline.mk holds DIE_AREA and CORE_AREA from floorplan.py, which also writes the macro,
# pin and blockage script.
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = flow/cut_rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export POST_PDN_TCL = flow/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export POST_RESIZE_TCL = flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = flow/post_detail_place.tcl
export HOLD_SLACK_MARGIN = 0.03

# Clock tree
# IHP's Liberty caps fanout at 8, and that binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
