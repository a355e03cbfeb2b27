# Release 1.3: spare-cell islands added to release 1.2's layout
#
# The ECO starts from release 1.2's final database (the library ECO's 6_final.odb) and works in
# its own folder, laid out as the flow's own. The stages after it are the flow's: its final
# stage (fill included), views and fill timing run on that folder, on the kit's Liberty.

SPARE_WORK = build/asrc/spare_eco
SPARE_STAMPS = $(SPARE_WORK)/stamps
SPARE_PLAN = $(SPARE_WORK)/islands.json
SPARE_FLOW = OWN_CELL_LIBERTY=$(KIT_CELL_LIBERTY) $(MAKE) --no-print-directory FLOW_WORK=$(SPARE_WORK) \
	CELL_LIBERTY=$(KIT_CELL_LIBERTY)

.PHONY: spare-eco spare-eco-final spare-eco-views spare-eco-signoff check-spares release-1.3

ifneq ($(FLOW_WORK),$(SPARE_WORK))

$(SPARE_STAMPS)/spares.sum: lib-eco-final FORCE
	@mkdir -p $(SPARE_STAMPS)
	@sha256sum $(LIB_ECO_WORK)/results/6_final.odb $(FLOW_WORK)/floorplan/floorplan.json flow/spare_plan.py \
		flow/spare_eco.tcl flow/fastroute.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

# Islands, ties and routing on release 1.2's final database
$(SPARE_STAMPS)/spares.done: $(SPARE_STAMPS)/spares.sum
	rm -rf $(SPARE_WORK)/eco $(SPARE_WORK)/logs $(SPARE_WORK)/results
	mkdir -p $(SPARE_WORK)/eco $(SPARE_WORK)/logs $(SPARE_WORK)/results $(SPARE_WORK)/reports
	ln -sfn ../floorplan $(SPARE_WORK)/floorplan
	python3 flow/spare_plan.py --floorplan $(FLOW_WORK)/floorplan/floorplan.json --out $(SPARE_PLAN)
	SPARE_IN=$(LIB_ECO_WORK)/results/6_final.odb SPARE_OUT=$(SPARE_WORK)/eco/spares.odb SPARE_PLAN=$(SPARE_PLAN) \
		SPARE_WORK=$(SPARE_WORK)/eco FILL_CELLS="$(FILL_CELLS)" \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/spare_eco.tcl > $(SPARE_WORK)/logs/spare_eco.log 2>&1 \
		|| { tail -20 $(SPARE_WORK)/logs/spare_eco.log; exit 1; }
	grep -E 'FLW-130[34]|DRT-0199|Total wire length|Number of violations|violation' $(SPARE_WORK)/logs/spare_eco.log | tail -6
	touch $@

$(SPARE_STAMPS)/eco.sum: $(SPARE_STAMPS)/spares.done FORCE
	@sha256sum $(SPARE_WORK)/eco/spares.odb flow/spare_nets.tcl flow/lib_eco.tcl flow/fastroute.tcl flow/asrc_flow.sdc \
		$(LIB_ECO_SLOW_LIBS) $(LIB_ECO_TYP_LIBS) $(LIB_ECO_FAST_LIBS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

# Nets routed again until every net extracts whole, then the timing check
# The layout is extracted at the three corners by the library ECO's check, one session each,
# which must find it clean: the spares add no path, so nothing is repaired here.
SPARE_NET_ROUNDS ?= 3
SPARE_NETS = SPARE_WORK=$(SPARE_WORK)/eco FILL_CELLS="$(FILL_CELLS)" SPARE_LIBS="$(LIB_ECO_SLOW_LIBS)" \
	openroad -no_init -no_splash -exit
$(SPARE_STAMPS)/eco.done: $(SPARE_STAMPS)/eco.sum
	rm -f $(SPARE_WORK)/eco/nets_* $(SPARE_WORK)/eco/round_* $(SPARE_WORK)/logs/spare_nets_* $(SPARE_WORK)/logs/spare_check_*
	cp $(SPARE_WORK)/eco/spares.odb $(SPARE_WORK)/eco/round_0.odb
	round=0; while :; do \
		log=$(SPARE_WORK)/logs/spare_nets_find_$$round.log; \
		SPARE_STEP=find SPARE_IN=$(SPARE_WORK)/eco/round_$$round.odb SPARE_NETS=$(SPARE_WORK)/eco/nets_$$round.txt \
			$(SPARE_NETS) -threads 4 flow/spare_nets.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep 'FLW-1312' $$log || { tail -20 $$log; echo "FAIL: no net count from the extraction"; exit 1; }; \
		grep -q . $(SPARE_WORK)/eco/nets_$$round.txt || break; \
		if [ $$round -ge $(SPARE_NET_ROUNDS) ]; then echo "FAIL: nets with partial parasitics after $$round rounds"; exit 1; fi; \
		log=$(SPARE_WORK)/logs/spare_nets_route_$$round.log; \
		SPARE_STEP=route SPARE_IN=$(SPARE_WORK)/eco/round_$$round.odb SPARE_OUT=$(SPARE_WORK)/eco/round_$$((round + 1)).odb \
			SPARE_NETS=$(SPARE_WORK)/eco/nets_$$round.txt $(SPARE_NETS) -threads $(NUM_CORES) flow/spare_nets.tcl \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -E 'FLW-1314|Number of violations' $$log | tail -2; \
		round=$$((round + 1)); \
	done; \
	echo "spare ECO: $$round rounds of nets routed again"; \
	cp $(SPARE_WORK)/eco/round_$$round.odb $(SPARE_WORK)/eco/routed.odb
	status=0; pids=; for corner in slow typ fast; do \
		ECO_STEP=check ECO_CORNER=$$corner ECO_IN=$(SPARE_WORK)/eco/routed.odb ECO_WORK=$(SPARE_WORK)/eco \
			ECO_SLOW_LIBS="$(LIB_ECO_SLOW_LIBS)" ECO_TYP_LIBS="$(LIB_ECO_TYP_LIBS)" ECO_FAST_LIBS="$(LIB_ECO_FAST_LIBS)" \
			ECO_SDC=flow/asrc_flow.sdc openroad -no_init -no_splash -exit -threads 4 flow/lib_eco.tcl \
			> $(SPARE_WORK)/logs/spare_check_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0 || { echo "FAIL: a check session of the spare layout failed"; exit 1; }; \
	clean=0; for corner in slow typ fast; do \
		log=$(SPARE_WORK)/logs/spare_check_$$corner.log; \
		grep '^eco .* \(slack\|over\)' $$log || { tail -20 $$log; echo "FAIL: no figures from the check"; exit 1; }; \
		grep -q '^ECO clean' $$log && clean=$$((clean + 1)); \
	done; \
	test $$clean = 3 || { echo "FAIL: the spare layout misses at $$((3 - clean)) corners"; exit 1; }
	cp $(SPARE_WORK)/eco/routed.odb $(SPARE_WORK)/results/5_route.odb
	cp $(LIB_ECO_WORK)/results/6_final.sdc $(SPARE_WORK)/results/5_route.sdc
	touch $@

spare-eco: $(SPARE_STAMPS)/eco.done

# Final database, GDS and density fill, by the flow's final stage on the ECO's folder
spare-eco-final: $(SPARE_STAMPS)/eco.done
	$(SPARE_FLOW) -o $(SPARE_STAMPS)/eco.done $(SPARE_STAMPS)/final.done

# Islands against the plan, with the table for the integration notes
check-spares: spare-eco-final
	set -o pipefail; openroad -python -no_init -no_splash -exit scripts/check_spares.py \
		--odb $(SPARE_WORK)/results/6_final.odb --plan $(SPARE_PLAN) --table doc/spare_islands.rst \
		| tee $(SPARE_WORK)/reports/6_spares.txt

# Hand-off views of release 1.3, with the island table of the integration notes
spare-eco-views: check-spares
	$(SPARE_FLOW) -o $(SPARE_STAMPS)/final.done views LIBERTY_COPIES_FLAGS=--both-met

# Sign-off of the spare layout, the macro gaps and the own checks with the spare check
SPARE_SIGNOFF_OUT ?= build/signoff/asrc_spare
spare-eco-signoff: spare-eco-final
	status=0; \
	signoff run signoff/asrc_spare.toml -j $(JOBS) --out $(SPARE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	openroad -python -no_init -no_splash -exit flow/macro_gaps.py $(SPARE_WORK)/results/6_final.odb || status=1; \
	bash scripts/own_checks.sh --odb $(SPARE_WORK)/results/6_final.odb --gds $(SPARE_WORK)/results/6_final.gds \
		--liberty $(KIT_CELL_LIBERTY) --signoff $(SPARE_SIGNOFF_OUT) --spares $(SPARE_PLAN) --out build/own_spare \
		|| status=1; \
	exit $$status

# Release 1.3 run
# Every stage of releases 1.0 to 1.2 from an empty build folder, the spare ECO, its sign-off
# with --release and the own checks, then the views. Each step runs even when an earlier one
# failed.
release-1.3:
	@test ! -e $(FLOW_STAMPS)/synth.sum || { echo "FAIL: a release starts from an empty build folder"; exit 1; }
	mkdir -p $(FLOW_STAMPS) && date +'start %F %T' | tee $(FLOW_STAMPS)/release.times
	status=0; \
	$(MAKE) --no-print-directory spare-eco-signoff SIGNOFF_FLAGS=--release || status=1; \
	date +'signoff %F %T' >> $(FLOW_STAMPS)/release.times; \
	$(MAKE) --no-print-directory spare-eco-views || status=1; \
	date +'views %F %T' >> $(FLOW_STAMPS)/release.times; \
	for stage in synth floorplan place cts grt route eco final; do \
		test -e $(FLOW_STAMPS)/$$stage.done && date -r $(FLOW_STAMPS)/$$stage.done +"$$stage %F %T"; \
	done | sort -k2 | tee -a $(FLOW_STAMPS)/release.times; \
	for stage in eco final; do \
		test -e $(LIB_ECO_STAMPS)/$$stage.done && date -r $(LIB_ECO_STAMPS)/$$stage.done +"lib_$$stage %F %T"; \
	done | tee -a $(FLOW_STAMPS)/release.times; \
	for stage in spares eco final; do \
		test -e $(SPARE_STAMPS)/$$stage.done && date -r $(SPARE_STAMPS)/$$stage.done +"spare_$$stage %F %T"; \
	done | tee -a $(FLOW_STAMPS)/release.times; \
	exit $$status

endif
