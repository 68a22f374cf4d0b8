SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/biau.toml
SIGNOFF_OUT := build/signoff
# SIGNOFF_FLAGS=--release applies the release bars to the sign-off runs of make signoff (both configurations)
SIGNOFF_FLAGS ?=

include flow/flow.mk
-include flow/backend.mk
include eco/eco.mk

.PHONY: ci function early model signoff clean xprop check-floorplan check-final scan-shift

# checks run on every landing
# The function checks and the flow run side by side. The flow builds in a folder of its own with the quick
# global placement, so that its database never stands in for the real flow's.
CI_BUILD := $(CURDIR)/build/ci

ci:
	$(MAKE) -j2 function ci-flow FLOW_BUILD=$(CI_BUILD) FLOW_PLACE_QUICK=1
	$(MAKE) early FLOW_BUILD=$(CI_BUILD)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(FLOW_BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb --out $(SIGNOFF_OUT)/early

# floorplan and scan targets on the placed database as it stands
check-floorplan:
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# four-state check of the control outputs after reset
xprop:
	tests/xprop/run.sh

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model check

# own checks on the routed database
check-final: $(FLOW_BUILD)/final.odb
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) openroad -no_init -no_splash -exit flow/check_final.tcl

scan-shift: $(FLOW_BUILD)/final.odb
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) tests/scan/run.sh

# whole sign-off from a clean checkout
# Every check runs, and the target fails at the end if any of them failed.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/biau || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
