NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME NUM_CORES

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

OUT ?= build/flow

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL ?= $(call rtl_files,designs/lane.json)
SPE_RTL ?= $(call rtl_files,design.json)

OPENROAD_VERSION := $(word 1,$(shell openroad -version 2>/dev/null | tail -1))
YOSYS_VERSION := $(word 2,$(shell yosys -V 2>/dev/null))
# the top's stages run at a thread count of their own, held in the stamps
SPE_THREADS ?= 12
threads = $(if $(filter spe,$(1)),$(SPE_THREADS),$(NUM_CORES))
TOOLS = openroad=$(OPENROAD_VERSION) yosys=$(YOSYS_VERSION) threads=$(call threads,$(1))
LIBRARY := flow/lib/platform.tcl flow/lib/setup.tcl flow/lib/stamp.sh

.PHONY: all flow lane spe cts ci-flow check-floorplan early clean-flow test FORCE
all: flow
flow: lane spe

# Every result has a stamp beside it that holds the content hashes of its inputs,
# among them the result before it; the stamp is rewritten only when a hash
# changes, so a result is rebuilt on a change of content, not of date, and an
# unchanged result stops the rebuild there. The stages read only the functional
# constraints, so the shift mode's, which only sign-off reads, are left out.

# $(1) level, $(2) RTL files, $(3) views of hardened blocks
define synthesis
$(OUT)/$(1)/1_synth.v.stamp: FORCE $(3)
	@mkdir -p $$(@D)
	@flow/lib/stamp.sh $$@ $(2) $(3) flow/lib/synth.tcl $(LIBRARY) flow/$(1)/setup.tcl $(call TOOLS,$(1))
$(OUT)/$(1)/1_synth.v: $(OUT)/$(1)/1_synth.v.stamp
	@echo "synthesis $(1)"
	BLOCK=$(1) OUT=$(OUT)/$(1) RTL_FILES="$(2)" yosys -c flow/lib/synth.tcl > $(OUT)/$(1)/1_synth.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/1_synth.log; exit 1; }
	grep -m1 -E " cells$$$$" $(OUT)/$(1)/1_synth.stat
endef

# $(1) level, $(2) result, $(3) script, $(4) previous result, $(5) further inputs, $(6) settings;
# further inputs that the flow builds are prerequisites too, so that a parallel
# make finishes them first
define stage
$(OUT)/$(1)/$(2).stamp: FORCE $(OUT)/$(1)/$(4) $(filter $(OUT)/%,$(5))
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/$(4) $(3) $(5) $(6) \
	  $(LIBRARY) flow/$(1)/setup.tcl constraints/$(1)_common.sdc constraints/$(1)_func.sdc /opt/signoff/sdc.tcl $(call TOOLS,$(1))
$(OUT)/$(1)/$(2): $(OUT)/$(1)/$(2).stamp
	@echo "$(2) $(1)"
	BLOCK=$(1) OUT=$(OUT)/$(1) NUM_CORES=$(call threads,$(1)) $(6) \
	  openroad -threads $(call threads,$(1)) -no_init -exit $(3) > $(OUT)/$(1)/$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" $(OUT)/$(1)/$(2).log | head; exit 1; }
endef

# $(1) level, $(2) RTL files, $(3) views of hardened blocks for synthesis, $(4) for the layout
define level
$(call synthesis,$(1),$(2),$(3))
$(call stage,$(1),2_floorplan.odb,flow/lib/floorplan.tcl,1_synth.v,flow/lib/scan.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl $(4))
$(call stage,$(1),3_1_global.odb,flow/lib/global_place.tcl,2_floorplan.odb,flow/lib/scan.tcl $(4))
$(call stage,$(1),3_2_resized.odb,flow/lib/resize.tcl,3_1_global.odb,flow/$(1)/eco.tcl $(4))
$(call stage,$(1),3_place.odb,flow/lib/detail_place.tcl,3_2_resized.odb,$(4))
$(call stage,$(1),3_place.rpt,flow/lib/report.tcl,3_place.odb,$(4))

$(call stage,$(1),4_cts.odb,flow/lib/cts.tcl,3_place.odb,flow/$(1)/clock.tcl $(4))

$(OUT)/$(1)/3_place.png: $(OUT)/$(1)/3_place.rpt flow/lib/image.py
	klayout -zz -r flow/lib/image.py -rd boxes=$(OUT)/$(1)/3_place.boxes -rd png=$$@
endef

$(eval $(call level,lane,$(LANE_RTL)))
# The top reads the lane by its views, not its RTL. Synthesis needs only its
# ports, so the placed lane's views serve there; the layout takes the hand-off
# views of the routed lane.
LANE_PLACED_VIEWS := $(OUT)/lane/lane.lef $(OUT)/lane/lane_slow.lib $(OUT)/lane/lane_fast.lib
LANE_VIEWS := $(OUT)/lane/final/lane.lef $(OUT)/lane/final/lane_slow.lib $(OUT)/lane/final/lane_fast.lib
$(eval $(call level,spe,$(filter-out rtl/lane/%,$(SPE_RTL)),$(LANE_PLACED_VIEWS),$(LANE_VIEWS)))

# the lane's abstract and its timing views, one corner a session
$(eval $(call stage,lane,lane.lef,flow/lib/abstract.tcl,3_place.odb))
$(eval $(call stage,lane,lane_slow.lib,flow/lib/timing_model.tcl,3_place.odb,constraints/lane_views.sdc,CORNER=slow))
$(eval $(call stage,lane,lane_fast.lib,flow/lib/timing_model.tcl,3_place.odb,constraints/lane_views.sdc,CORNER=fast))
$(eval $(call stage,lane,lane_typical.lib,flow/lib/timing_model.tcl,3_place.odb,constraints/lane_views.sdc,CORNER=typical))

lane: $(OUT)/lane/3_place.png $(OUT)/lane/lane.lef $(OUT)/lane/lane_slow.lib $(OUT)/lane/lane_fast.lib $(OUT)/lane/lane_typical.lib
spe: $(OUT)/spe/3_place.png $(OUT)/lane/final/lane_typical.lib $(OUT)/lane/6_final.gds

# the clock tree, judged apart from the placement flow for now
cts: $(OUT)/lane/4_cts.odb

ci-flow:
	scripts/ci_flow.sh

# the continuous-integration run: function sign-off, unit benches, array test, flow through placement
test:
	tests/ci.sh

# the floorplan targets on each placed level, and the scan chains on each final
# database, since the top's flops with an asynchronous clear join their chain in
# its last routed repair
check-floorplan: lane spe $(OUT)/lane/6_final.odb $(OUT)/spe/6_final.odb
	for level in lane spe; do \
	  BLOCK=$$level OUT=$(OUT)/$$level SCAN_DATABASE=$(OUT)/$$level/6_final.odb openroad -threads $(NUM_CORES) -no_init -exit scripts/check_floorplan.tcl \
	    > $(OUT)/$$level/check_floorplan.log 2>&1 || { grep -E "FAIL|Error" $(OUT)/$$level/check_floorplan.log; exit 1; }; \
	  tail -1 $(OUT)/$$level/check_floorplan.log; \
	done

# constraints and taps of both levels before routing
early: lane spe
	signoff run signoff/lane.toml -j $(NUM_CORES) --early $(OUT)/lane/3_place.odb --out build/signoff_lane_early
	signoff run signoff/spe.toml -j $(NUM_CORES) --early $(OUT)/spe/3_place.odb --out build/signoff_spe_early

clean-flow:
	rm -rf $(OUT)/lane $(OUT)/spe

# the project's own checks on both levels' final results, after both sign-off runs
SIGNOFF_CHECKS_OUT ?= build/signoff_checks
.PHONY: signoff
signoff: lane-final spe-final lane-signoff spe-signoff
	FLOW_OUT=$(OUT) CHECKS_OUT=$(SIGNOFF_CHECKS_OUT) THREADS=$(NUM_CORES) scripts/signoff_checks.sh
	tests/checks/run.sh $(OUT)/lane/3_place.odb $(OUT)/lane/2_floorplan.odb

include flow/backend.mk

# the two results and the hand-off views
-include tests/results.mk
-include flow/handoff.mk
