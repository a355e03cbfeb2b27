# Physical flow of asrc through global placement
#
# Each stage reruns when the content of its inputs changes. A stage's .sum file holds a hash
# of its inputs and is rewritten only when that hash changes, so its date moves only then.

FLOW_WORK ?= build/asrc
FLOW_CONFIG ?= flow/config.mk
NUM_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results
FLOW_LOGS = $(FLOW_WORK)/logs
FLOW_REPORTS = $(FLOW_WORK)/reports
FLOW_STAMPS = $(FLOW_WORK)/stamps
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_LOGS) REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(FLOW_WORK)/objects FLOORPLAN_DIR=$(FLOW_WORK)/floorplan NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)
ASRC_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export ASRC_RTL

FLOW_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLOW_LEFS = $(foreach sram,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(sram).lef)
FLOW_SLOW_LIBS = $(FLOW_LIBERTY) $(foreach sram,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLOW_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

SYNTH_INPUTS = $(ASRC_RTL) $(FLOW_CONFIG)
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v flow/asrc_flow.sdc flow/asrc_func.sdc flow/floorplan.py \
	flow/make_tracks.tcl flow/fastroute.tcl flow/cut_rows.tcl flow/pdn.tcl flow/post_floorplan.tcl \
	flow/post_pdn.tcl flow/flow_checks.tcl flow/scan_replace.tcl $(FLOW_CONFIG)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	flow/post_global_place.tcl flow/scan_stitch.tcl flow/post_resize.tcl flow/post_detail_place.tcl flow/flow_checks.tcl $(FLOW_CONFIG)

# Content stamps
define content_sum
	@mkdir -p $(FLOW_STAMPS)
	@{ echo "$(ASRC_RTL) $(FLOW_ARGS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# A constraint that matches nothing only warns in OpenSTA, so the logs are searched for it.
define unmatched_constraints
	@if grep -H -E '\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(1); then \
		echo "FAIL: a constraint matches nothing"; exit 1; fi
endef

.PHONY: synth floorplan place check-floorplan FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done

$(FLOW_STAMPS)/synth.sum: FORCE
	$(call content_sum,$(SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_STAMPS)/synth.done FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sum: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call content_sum,$(PLACE_INPUTS))

# Synthesis
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	@test -n "$(ASRC_RTL)" || { echo "FAIL: no RTL in rtl/"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call unmatched_constraints,$(FLOW_LOGS)/1_*.log)
	python3 flow/cell_count.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --liberty $(FLOW_LIBERTY) \
		> $(FLOW_REPORTS)/synth_cell_count.txt
	cat $(FLOW_REPORTS)/synth_cell_count.txt
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	touch $@

# Floorplan, scan swap and power grid
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sum
	mkdir -p $(FLOW_WORK)/floorplan
	python3 flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --out $(FLOW_WORK)/floorplan \
		--liberty $(FLOW_LIBERTY) --lef $(FLOW_LEFS) > $(FLOW_WORK)/floorplan/outline.txt
	cat $(FLOW_WORK)/floorplan/outline.txt
	$(ORFS) clean_floorplan
	cp flow/asrc_flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	$(call unmatched_constraints,$(FLOW_LOGS)/2_*.log)
	touch $@

# Global placement, scan stitching, repair and legalization
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-place
	$(call unmatched_constraints,$(FLOW_LOGS)/3_*.log)
	for mode in func shift; do for corner in slow fast; do \
		libs="$(FLOW_SLOW_LIBS)"; test $$corner = slow || libs="$(FLOW_FAST_LIBS)"; \
		FLOW_RESULTS=$(FLOW_RESULTS) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIBS="$$libs" \
			openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/place_report.tcl \
			> $(FLOW_REPORTS)/3_timing_$${mode}_$$corner.txt || exit 1; \
		grep -E '^(mode|worst|total)' $(FLOW_REPORTS)/3_timing_$${mode}_$$corner.txt; \
	done; done
	openroad -python -no_init -no_splash -exit flow/layout_picture.py $(PLACED_ODB) $(FLOW_REPORTS)/3_place
	touch $@

check-floorplan: $(FLOW_STAMPS)/place.done
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb \
		--config $(FLOW_CONFIG) --macros $(FLOW_WORK)/floorplan/floorplan.tcl \
		--routing flow/fastroute.tcl --grid flow/pdn.tcl
