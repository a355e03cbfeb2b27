# Release 1.1: the release 1.0 layout closed on the kit's standard-cell Liberty (0.1.4)
#
# The ECO starts from release 1.0's 6_final.odb and works in its own folder, which is laid out
# as the flow's own (eco/, results/, logs/, reports/, stamps/). The stages after it are the
# flow's: its final stage (fill included), views and fill timing run on that folder, with
# CELL_LIBERTY naming the kit's copy.

LIB_ECO_WORK = build/asrc/lib_eco
LIB_ECO_STAMPS = $(LIB_ECO_WORK)/stamps
KIT_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
FLOW_SRAM_TYP_LIBS = $(foreach sram,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
LIB_ECO_SLOW_LIBS = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter $(FLOW_SRAM_DIR)/%,$(FLOW_SLOW_LIBS))
LIB_ECO_TYP_LIBS = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib $(FLOW_SRAM_TYP_LIBS)
LIB_ECO_FAST_LIBS = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter $(FLOW_SRAM_DIR)/%,$(FLOW_FAST_LIBS))
# The flow's later stages on the ECO's folder. Their stamps there are made by the ECO, so
# make is told not to rebuild what lies before them.
# The floorplan folder is release 1.0's, linked into the ECO's folder.
LIB_ECO_FLOW = OWN_CELL_LIBERTY=$(KIT_CELL_LIBERTY) $(MAKE) --no-print-directory FLOW_WORK=$(LIB_ECO_WORK) \
	CELL_LIBERTY=$(KIT_CELL_LIBERTY)

.PHONY: lib-eco lib-eco-final lib-eco-views lib-eco-signoff release-1.1 release-1.2

# The flow's own make on the ECO's folder has stamps of the same names, and it reads none of
# the rules below.
ifneq ($(FLOW_WORK),$(LIB_ECO_WORK))

$(LIB_ECO_STAMPS)/eco.sum: $(FLOW_STAMPS)/final.done FORCE
	@mkdir -p $(LIB_ECO_STAMPS)
	@{ echo "$(LIB_ECO_SLOW_LIBS) $(LIB_ECO_TYP_LIBS) $(LIB_ECO_FAST_LIBS)"; \
		sha256sum $(FLOW_RESULTS)/6_final.odb $(LIB_ECO_SLOW_LIBS) $(LIB_ECO_TYP_LIBS) $(LIB_ECO_FAST_LIBS) \
		flow/lib_eco.tcl flow/fastroute.tcl flow/asrc_flow.sdc; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

# ECO rounds on release 1.0's final database
# Each round checks the extracted layout at the three corners, one session each, and unless
# all three are clean, repairs it and routes the touched nets again. After LIB_ECO_ROUNDS
# repairs the last layout is kept, and its misses are printed, so that sign-off gives every
# check a figure. The result is the routed database of the ECO's folder.
LIB_ECO_ROUNDS ?= 3
LIB_ECO_RUN = ECO_SLOW_LIBS="$(LIB_ECO_SLOW_LIBS)" ECO_TYP_LIBS="$(LIB_ECO_TYP_LIBS)" ECO_FAST_LIBS="$(LIB_ECO_FAST_LIBS)" \
	ECO_WORK=$(LIB_ECO_WORK)/eco ECO_SDC=flow/asrc_flow.sdc FILL_CELLS="$(FILL_CELLS)" \
	openroad -no_init -no_splash -exit
$(LIB_ECO_STAMPS)/eco.done: $(LIB_ECO_STAMPS)/eco.sum
	rm -rf $(LIB_ECO_WORK)/eco $(LIB_ECO_WORK)/logs $(LIB_ECO_WORK)/results
	mkdir -p $(LIB_ECO_WORK)/eco $(LIB_ECO_WORK)/logs $(LIB_ECO_WORK)/results
	ln -sfn ../floorplan $(LIB_ECO_WORK)/floorplan
	cp $(FLOW_RESULTS)/6_final.odb $(LIB_ECO_WORK)/eco/round_0.odb
	round=0; while :; do \
		status=0; pids=; for corner in slow typ fast; do \
			ECO_STEP=check ECO_CORNER=$$corner ECO_IN=$(LIB_ECO_WORK)/eco/round_$$round.odb $(LIB_ECO_RUN) -threads 4 flow/lib_eco.tcl \
				> $(LIB_ECO_WORK)/logs/eco_check_$${round}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; for pid in $$pids; do wait $$pid || status=1; done; \
		clean=0; for corner in slow typ fast; do \
			log=$(LIB_ECO_WORK)/logs/eco_check_$${round}_$$corner.log; \
			grep '^eco .* \(slack\|over\)' $$log || { tail -20 $$log; echo "FAIL: no figures from the ECO check"; exit 1; }; \
			grep -q '^ECO clean' $$log && clean=$$((clean + 1)); \
		done; \
		test $$status = 0 || { echo "FAIL: an ECO check session failed"; exit 1; }; \
		test $$clean = 3 && break; \
		if [ $$round -ge $(LIB_ECO_ROUNDS) ]; then echo "ECO: misses remain after $$round rounds"; break; fi; \
		log=$(LIB_ECO_WORK)/logs/eco_repair_$$round.log; \
		ECO_STEP=repair ECO_IN=$(LIB_ECO_WORK)/eco/round_$$round.odb ECO_OUT=$(LIB_ECO_WORK)/eco/round_$$((round + 1)).odb \
			$(LIB_ECO_RUN) -threads $(NUM_CORES) flow/lib_eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -E 'FLW-120[123]|RSZ-00(32|38|41|43|51)|Number of violations' $$log | tail -8; \
		round=$$((round + 1)); \
	done; \
	echo "ECO: $$round repair rounds"; \
	cp $(LIB_ECO_WORK)/eco/round_$$round.odb $(LIB_ECO_WORK)/results/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(LIB_ECO_WORK)/results/5_route.sdc
	touch $@

lib-eco: $(LIB_ECO_STAMPS)/eco.done

# Final database, GDS and density fill, by the flow's final stage on the ECO's folder
lib-eco-final: $(LIB_ECO_STAMPS)/eco.done
	$(LIB_ECO_FLOW) -o $(LIB_ECO_STAMPS)/eco.done $(LIB_ECO_STAMPS)/final.done

# Hand-off views of release 1.1, written with the kit's Liberty
lib-eco-views: lib-eco-final
	$(LIB_ECO_FLOW) -o $(LIB_ECO_STAMPS)/final.done views LIBERTY_COPIES_FLAGS=--both-met

# Sign-off of the ECO layout on the kit's Liberty, the macro gaps and the own checks
LIB_ECO_SIGNOFF_OUT ?= build/signoff/asrc_lib
lib-eco-signoff: lib-eco-final
	status=0; \
	signoff run signoff/asrc_lib.toml -j $(JOBS) --out $(LIB_ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	openroad -python -no_init -no_splash -exit flow/macro_gaps.py $(LIB_ECO_WORK)/results/6_final.odb || status=1; \
	bash scripts/own_checks.sh --odb $(LIB_ECO_WORK)/results/6_final.odb --gds $(LIB_ECO_WORK)/results/6_final.gds \
		--liberty $(KIT_CELL_LIBERTY) --signoff $(LIB_ECO_SIGNOFF_OUT) --out build/own_lib || status=1; \
	exit $$status

# Release 1.1 and 1.2 runs
# Every stage of release 1.0 from an empty build folder, the ECO, its sign-off with --release
# and the own checks, then the views. Each step runs even when an earlier one failed.
# Release 1.2 is the layout of release 1.1 with hold models beside the setup models, and
# input arcs written without the chip's driver, so both runs are the same.
release-1.1 release-1.2:
	@test ! -e $(FLOW_STAMPS)/synth.sum || { echo "FAIL: a release starts from an empty build folder"; exit 1; }
	mkdir -p $(FLOW_STAMPS) && date +'start %F %T' | tee $(FLOW_STAMPS)/release.times
	status=0; \
	$(MAKE) --no-print-directory lib-eco-signoff SIGNOFF_FLAGS=--release || status=1; \
	date +'signoff %F %T' >> $(FLOW_STAMPS)/release.times; \
	$(MAKE) --no-print-directory lib-eco-views || status=1; \
	date +'views %F %T' >> $(FLOW_STAMPS)/release.times; \
	for stage in synth floorplan place cts grt route eco final; do \
		test -e $(FLOW_STAMPS)/$$stage.done && date -r $(FLOW_STAMPS)/$$stage.done +"$$stage %F %T"; \
	done | sort -k2 | tee -a $(FLOW_STAMPS)/release.times; \
	for stage in eco final; do \
		test -e $(LIB_ECO_STAMPS)/$$stage.done && date -r $(LIB_ECO_STAMPS)/$$stage.done +"lib_$$stage %F %T"; \
	done | tee -a $(FLOW_STAMPS)/release.times; \
	exit $$status

endif
