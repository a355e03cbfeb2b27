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
# The standard-cell Liberty is the kit's copy (revision 0.1.4) at every corner, in place of the
# platform's older copy (0.1.3).
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
# Mapping reads the slow corner, where timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The units stay modules of their own, so that their cells keep the unit's name and the two
# lanes keep their own control registers. Nothing else is kept. The slang frontend names each
# module after its instance, so the list gives one name per unit instance.
export SYNTH_HIERARCHICAL = 1
ASRC_UNITS = in_port:u_in_port cfg_regs:u_cfg ratio_tracker:u_ratio sequencer:u_seq hist_in:u_hist \
	coef_unit:u_coef mac_lane:u_lane0 mac_lane:u_lane1 out_port:u_out_port
export SYNTH_KEEP_MODULES = $(foreach unit,$(ASRC_UNITS),$(word 1,$(subst :, ,$(unit)))$$asrc.$(word 2,$(subst :, ,$(unit))))
export SYNTH_MINIMUM_KEEP_SIZE = 10000000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# outline.mk holds DIE_AREA and CORE_AREA from floorplan.py, which also writes the macro,
# pin and blockage script.
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export ASRC_FLOORPLAN_JSON = $(FLOORPLAN_DIR)/floorplan.json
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
# The timing-driven placer's buffering stops on the unit regions (RSZ-2008, wire step options
# empty), so placement runs without it. The setup repair in post_resize.tcl follows instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
# A repair buffer that lands on a centre macro must reach a channel mouth, about 360 um away,
# because the channels are fenced.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export POST_RESIZE_TCL = flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = flow/post_detail_place.tcl

# Clock tree
# IHP's Liberty caps fanout at 8, and that binds the tree's leaves too. CTS_ARGS replaces the
# cluster and distance settings, so they are given again here as flags.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets
# pre_cts.tcl lays a trunk from the clock pin to a tap in each register region, with a buffer
# at most every ASRC_TRUNK_SPACING um. post_cts.tcl then puts ASRC_BALANCE_BUFFER cells in front
# of the early taps and gated trees.
export ASRC_TRUNK_BUFFER = sg13g2_buf_16
export ASRC_TRUNK_SPACING = 400
export ASRC_BALANCE_BUFFER = sg13g2_buf_8
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export ASRC_FLOW_SDC = flow/asrc_flow.sdc
# The stock repair runs before the port budgets follow the tree, so post_cts.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair leaves out rebuffering. On the accumulators it strung up to 56 buf_1 in series
# on a low bit that shares its driver with the carry chain, which then missed by 1.25 ns.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
export HOLD_SLACK_MARGIN = 0.05
# The stock metrics take minutes a stage here, and each stage writes its own timing reports.
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
# Antennas are repaired with a margin in post_global_route.tcl, not by the stock step.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Decap cells break M1.b on IHP, so the rows are filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Finishing
export USE_FILL = 0
