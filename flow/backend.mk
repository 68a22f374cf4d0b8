FLOW_VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS = slow typical fast

.PHONY: cts global_route route eco final views

# openroad stages after placement
# The stage rules of flow.mk build each of these from its own script and the database before it.
$(FLOW_BUILD)/scan_chains.hash: $(FLOW_BUILD)/repair_timing.odb
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/scan_chains.odb
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/cts.odb $(FLOW_ROOT)/flow/eco_clock_clones.tcl
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.odb $(FLOW_ROOT)/flow/eco_clock.tcl $(FLOW_ROOT)/flow/eco_clock_clones.tcl $(FLOW_ROOT)/flow/eco_skew.tcl $(FLOW_ROOT)/eco/extract.tcl \
	$(FLOW_ROOT)/flow/eco_detail.tcl $(FLOW_ROOT)/flow/route_eco.sh $(FLOW_ROOT)/flow/eco_finish.tcl $(FLOW_ROOT)/flow/grid_vias.tcl
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/eco.odb

# The ECO stage runs in two rounds of three sessions each: repairs (flow/eco.tcl), detailed routing when the
# repairs changed any net (flow/route_eco.sh), and antennas, extraction and the report (flow/eco_finish.tcl).
# The first round (eco1) resizes slow clock nets' drivers or clones them and repairs timing on the route stage's database;
# the second (eco) leaves the clock alone and repairs timing again on the first round's routed, extracted
# database, routing only the nets that it changed. The first round times the clock nets that it adds without
# wires, and on r20 it alone ended at -4.6 ps after extraction where it had estimated +10.2 ps (run r20e).
# ECO_BLOCK_REROUTE=1 (the default) routes every net again from its guides in the first round once its repairs
# changed any, since the incremental router stopped three times on pins without access points on this block
# (run r18e); ECO_BLOCK_REROUTE=0 routes only the changed nets there too. The second round routes only the
# changed nets: flow/route_eco.sh frees the nets of pins without access points and starts again.
ECO_BLOCK_REROUTE ?= 1

# eco_round IN OUT CLOCK REROUTE
define eco_round
	cd $(FLOW_ROOT) && ECO_IN=$(1) ECO_OUT=$(2) ECO_CLOCK=$(3) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/$(2).log flow/eco.tcl
	if [ -f $(FLOW_BUILD)/$(2)_route.todo ]; then \
		cd $(FLOW_ROOT) && ECO_DETAIL_REROUTE=$(4) flow/route_eco.sh $(abspath $(FLOW_BUILD))/$(2)_placed.odb \
			$(abspath $(FLOW_BUILD))/$(2)_routed.odb $(abspath $(FLOW_BUILD))/$(2)_drc.rpt \
			$(abspath $(FLOW_BUILD))/$(2)_free.txt $(abspath $(FLOW_BUILD))/$(2)_router.rpt \
			$(abspath $(FLOW_BUILD))/$(2)_detail.log $(FLOW_THREADS); \
	else \
		cp $(FLOW_BUILD)/$(2)_placed.odb $(FLOW_BUILD)/$(2)_routed.odb; \
	fi
	cd $(FLOW_ROOT) && ECO_OUT=$(2) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/$(2)_finish.log flow/eco_finish.tcl
endef

# Each round is a target of its own, so that a run stopped in the second round starts again from the first
# round's database.
$(FLOW_BUILD)/eco1.odb: $(FLOW_BUILD)/eco.hash
	$(call eco_round,route,eco1,1,$(ECO_BLOCK_REROUTE))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco1.odb
	$(call eco_round,eco1,eco,0,0)

cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb

# hand-off views
# Each corner's timing model comes from its own session, and the typical session also writes the abstract,
# netlist, GDS and functional constraints. The shift constraints follow from the typical SPEF.
FLOW_VIEW = cd $(FLOW_ROOT) && FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_VIEWS=$(abspath $(FLOW_VIEWS))

$(FLOW_BUILD)/views.hash: $(FLOW_BUILD)/final.odb $(FLOW_ROOT)/constraints/shift.sdc

$(FLOW_VIEWS)/biau_%.lib: $(FLOW_BUILD)/views.hash
	@mkdir -p $(@D)
	$(FLOW_VIEW) VIEW_CORNER=$* VIEW_MODE=func openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/views_$*.log flow/views.tcl

$(FLOW_VIEWS)/biau_shift.sdc: $(FLOW_VIEWS)/biau_typical.lib
	$(FLOW_VIEW) VIEW_CORNER=typical VIEW_MODE=shift openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/views_shift.log flow/views.tcl

views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/biau_$(corner).lib) $(FLOW_VIEWS)/biau_shift.sdc
