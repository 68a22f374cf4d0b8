ECO_BUILD ?= $(FLOW_ROOT)/build/biau_eco
ECO_KIT_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_RUN = cd $(FLOW_ROOT) && FLOW_BUILD=$(abspath $(ECO_BUILD))
# The first round's router routes every net again from its guides (flow/eco_detail.tcl): on this block the
# incremental router stopped three times on pins without access points (DRT-1231) of flops that the ECO had not
# touched (run r18e). ECO_KIT_REROUTE=0 routes only the nets that it changed. The second round routes only
# its changed nets; flow/route_eco.sh frees the nets of pins without access points and starts again.
ECO_KIT_REROUTE ?= 1

.PHONY: eco-final eco-check eco-test eco-signoff eco-table eco-views

# late kit update, by ECO on a copy of the closed block's final database
# The closed block is taken as it stands. Its files are named relative to the project's root, so that they
# match none of the stage rules and make never builds them again for the ECO.
ECO_START = build/biau/final.odb
ECO_FLOORPLAN = build/biau/floorplan.odb

$(ECO_BUILD)/start.odb: $(ECO_START)
	@mkdir -p $(@D)
	cp $< $@

# check_final.tcl sets the floorplan's cells against the final core
$(ECO_BUILD)/floorplan.odb: $(ECO_FLOORPLAN)
	@mkdir -p $(@D)
	cp $< $@

# extraction rules at the new capacitance, generated here and never committed
$(ECO_BUILD)/eco.rules: $(FLOW_ROOT)/eco/rules.tcl $(FLOW_ROOT)/eco/update.tcl $(ECO_KIT_RULES)
	@mkdir -p $(@D)
	tclsh $(FLOW_ROOT)/eco/rules.tcl $(ECO_KIT_RULES) $@
	tclsh $(FLOW_ROOT)/eco/check_rules.tcl $(ECO_KIT_RULES) $@

ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/eco/,kit_update.tcl kit_finish.tcl update.tcl extract.tcl shift_timing.tcl) \
	$(addprefix $(FLOW_ROOT)/flow/,eco_detail.tcl eco_skew.tcl eco_clock_clones.tcl route_eco.sh grid_vias.tcl)

# Two rounds (eco/kit_update.tcl): eco1 replaces the banned cells and repairs, routing every net again from its
# guides (ECO_KIT_REROUTE); eco repairs again on eco1's routed wires extracted at the new capacitance, with the
# clock left alone, and routes only the nets that it changed.
# kit_round IN OUT REROUTE
define kit_round
	$(ECO_RUN) ECO_IN=$(1) ECO_OUT=$(2) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(ECO_BUILD)/kit_update_$(2).log eco/kit_update.tcl
	if [ -f $(ECO_BUILD)/$(2)_route.todo ]; then \
		cd $(FLOW_ROOT) && ECO_DETAIL_REROUTE=$(3) flow/route_eco.sh $(abspath $(ECO_BUILD))/$(2)_placed.odb \
			$(abspath $(ECO_BUILD))/$(2)_routed.odb $(abspath $(ECO_BUILD))/$(2)_drc.rpt \
			$(abspath $(ECO_BUILD))/$(2)_free.txt $(abspath $(ECO_BUILD))/$(2)_router.rpt \
			$(abspath $(ECO_BUILD))/$(2)_detail.log $(FLOW_THREADS); \
	else \
		cp $(ECO_BUILD)/$(2)_placed.odb $(ECO_BUILD)/$(2)_routed.odb; \
	fi
	$(ECO_RUN) ECO_OUT=$(2) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(ECO_BUILD)/kit_finish_$(2).log eco/kit_finish.tcl
endef

# Each round is a target of its own, so that a run stopped in the second round starts again from the first
# round's database.
$(ECO_BUILD)/eco1.odb: $(ECO_BUILD)/start.odb $(ECO_BUILD)/eco.rules $(ECO_SCRIPTS) $(FLOW_COMMON) \
		$(FLOW_ROOT)/constraints/shift.sdc
	$(call kit_round,start,eco1,$(ECO_KIT_REROUTE))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco1.odb
	$(call kit_round,eco1,eco,0)

# filler, netlist, GDS and final.spef by the block's own last stage
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb $(FLOW_ROOT)/flow/final.tcl
	$(ECO_RUN) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(ECO_BUILD)/final.log flow/final.tcl

eco-final: $(ECO_BUILD)/final.odb

# rules check and replacement table, on good and bad inputs
eco-test:
	tests/eco/run.sh

# own checks on the ECO's final database, at the new capacitance
eco-check: $(ECO_BUILD)/final.odb $(ECO_BUILD)/floorplan.odb
	status=0; \
	$(MAKE) eco-test || status=1; \
	tclsh eco/check_rules.tcl $(ECO_KIT_RULES) $(ECO_BUILD)/eco.rules || status=1; \
	$(ECO_RUN) openroad -no_init -no_splash -exit eco/check_eco.tcl || status=1; \
	$(ECO_RUN) openroad -no_init -no_splash -exit flow/check_final.tcl || status=1; \
	exit $$status

# Every check runs, and the target fails at the end if any of them failed. The faults check reads the
# floorplan copy too.
eco-signoff: $(ECO_BUILD)/final.odb $(ECO_BUILD)/floorplan.odb
	status=0; \
	signoff run signoff/biau_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/biau_eco || status=1; \
	$(MAKE) eco-check || status=1; \
	exit $$status

# timing before and after the update, in one table (runs/eco_timing.rst)
eco-table: $(ECO_BUILD)/final.odb
	$(ECO_RUN) python3 eco/timing_table.py build/biau $(abspath $(ECO_BUILD)) runs/eco_timing.rst

# hand-off views of the ECO's final database, extracted with the update's rules, one session per corner
ECO_VIEWS ?= $(FLOW_ROOT)/build/views_eco
eco-views: $(ECO_BUILD)/final.odb $(ECO_BUILD)/eco.rules
	for corner in $(VIEW_CORNERS); do \
		$(ECO_RUN) FLOW_VIEWS=$(abspath $(ECO_VIEWS)) VIEW_RULES=$(abspath $(ECO_BUILD))/eco.rules VIEW_CORNER=$$corner \
			VIEW_MODE=func openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
			-log $(ECO_BUILD)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(ECO_RUN) FLOW_VIEWS=$(abspath $(ECO_VIEWS)) VIEW_CORNER=typical VIEW_MODE=shift openroad -no_init -no_splash -exit \
		-threads $(FLOW_THREADS) -log $(ECO_BUILD)/views_shift.log flow/views.tcl
