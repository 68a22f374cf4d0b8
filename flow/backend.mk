FLOW_VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS = slow typical fast

.PHONY: cts global_route route eco final views

# openroad stages after placement
# The stage rules of flow.mk build each of these from its own script and the database before it.
$(FLOW_BUILD)/scan_chains.hash: $(FLOW_BUILD)/repair_timing.odb
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/scan_chains.odb
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/cts.odb $(FLOW_ROOT)/flow/eco_clock.tcl
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.odb $(FLOW_ROOT)/flow/eco_clock.tcl $(FLOW_ROOT)/flow/eco_skew.tcl $(FLOW_ROOT)/eco/extract.tcl \
	$(FLOW_ROOT)/flow/eco_detail.tcl $(FLOW_ROOT)/flow/route_eco.sh $(FLOW_ROOT)/flow/eco_finish.tcl $(FLOW_ROOT)/flow/grid_vias.tcl
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/eco.odb

# The ECO stage runs in three sessions: repairs (flow/eco.tcl), detailed routing when the repairs changed any
# net (flow/route_eco.sh), and antennas, extraction and the report (flow/eco_finish.tcl).
FLOW_SESSION = cd $(FLOW_ROOT) && FLOW_BUILD=$(abspath $(FLOW_BUILD)) openroad -no_init -no_splash -exit \
	-threads $(FLOW_THREADS)

# ECO_BLOCK_REROUTE=1 (the default) routes every net again from its guides once the repairs changed any, since
# the incremental router stopped three times on pins without access points on this block (run r18e);
# ECO_BLOCK_REROUTE=0 routes only the changed nets.
ECO_BLOCK_REROUTE ?= 1

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash
	$(FLOW_SESSION) -log $(FLOW_BUILD)/eco.log flow/eco.tcl
	if [ -f $(FLOW_BUILD)/eco_route.todo ]; then \
		cd $(FLOW_ROOT) && ECO_DETAIL_REROUTE=$(ECO_BLOCK_REROUTE) flow/route_eco.sh $(abspath $(FLOW_BUILD))/eco_placed.odb $(abspath $(FLOW_BUILD))/eco_routed.odb \
			$(abspath $(FLOW_BUILD))/eco_drc.rpt $(abspath $(FLOW_BUILD))/eco_free.txt \
			$(abspath $(FLOW_BUILD))/eco_router.rpt $(abspath $(FLOW_BUILD))/eco_detail.log $(FLOW_THREADS); \
	else \
		cp $(FLOW_BUILD)/eco_placed.odb $(FLOW_BUILD)/eco_routed.odb; \
	fi
	$(FLOW_SESSION) -log $(FLOW_BUILD)/eco_finish.log flow/eco_finish.tcl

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
