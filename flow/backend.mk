# Routing, fill, the final database, its GDS and the hand-off views, with the
# same content stamps as the stages before. Routing runs take their own
# thread count, held in the stamps, so that a rerun routes alike.
BACKEND_THREADS ?= 8
BACKEND_TOOLS := openroad=$(OPENROAD_VERSION) threads=$(BACKEND_THREADS)
BACKEND_INPUTS = $(LIBRARY) flow/$(1)/setup.tcl $(wildcard constraints/$(1)_*.sdc) /opt/signoff/sdc.tcl $(BACKEND_TOOLS)

# $(1) level, $(2) result, $(3) script, $(4) previous result, $(5) further inputs, $(6) settings
define backend_stage
$(OUT)/$(1)/$(2).stamp: FORCE $(OUT)/$(1)/$(4)
	@mkdir -p $$(@D)
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/$(4) $(3) $(5) $(6) $(call BACKEND_INPUTS,$(1))
$(OUT)/$(1)/$(2): $(OUT)/$(1)/$(2).stamp
	@echo "$(2) $(1)"
	BLOCK=$(1) OUT=$(OUT)/$(1) NUM_CORES=$(BACKEND_THREADS) $(6) \
	  openroad -threads $(BACKEND_THREADS) -no_init -exit $(3) > $(OUT)/$(1)/$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" $(OUT)/$(1)/$(2).log | head; exit 1; }
endef

# $(1) level
define backend
$(call backend_stage,$(1),5_1_grt.odb,flow/lib/global_route.tcl,4_cts.odb)
$(call backend_stage,$(1),5_2_route.odb,flow/lib/detail_route.tcl,5_1_grt.odb)
$(call backend_stage,$(1),6_final.odb,flow/lib/finish.tcl,5_2_route.odb)
$(call backend_stage,$(1),6_final.rpt,flow/lib/final_report.tcl,6_final.odb)
$(call backend_stage,$(1),final/$(1)_slow.lib,flow/lib/views.tcl,6_final.odb,constraints/$(1)_views.sdc,CORNER=slow)
$(call backend_stage,$(1),final/$(1)_fast.lib,flow/lib/views.tcl,6_final.odb,constraints/$(1)_views.sdc,CORNER=fast)

$(OUT)/$(1)/6_final.gds.stamp: FORCE $(OUT)/$(1)/6_final.odb
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/6_final.odb $(OUT)/$(1)/6_final.def flow/lib/stream.py flow/lib/platform.tcl
$(OUT)/$(1)/6_final.gds: $(OUT)/$(1)/6_final.gds.stamp
	@echo "6_final.gds $(1)"
	klayout -zz -r flow/lib/stream.py -rd design=$(1) -rd routed=$(OUT)/$(1)/6_final.def -rd gds=$$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(OUT)/$(1)/6_final.gds.log 2>&1 \
	  || { grep -E "ERROR|Error" $(OUT)/$(1)/6_final.gds.log | head; exit 1; }

$(OUT)/$(1)/6_final.png.stamp: FORCE $(OUT)/$(1)/6_final.gds
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/6_final.gds flow/lib/picture.py
$(OUT)/$(1)/6_final.png: $(OUT)/$(1)/6_final.png.stamp
	klayout -zz -r flow/lib/picture.py -rd gds=$(OUT)/$(1)/6_final.gds -rd png=$$@ > $(OUT)/$(1)/6_final.png.log 2>&1
endef

$(eval $(call backend,lane))

.PHONY: lane-route lane-final lane-signoff
lane-route: $(OUT)/lane/5_2_route.odb
lane-final: $(OUT)/lane/6_final.gds $(OUT)/lane/6_final.rpt $(OUT)/lane/6_final.png \
  $(OUT)/lane/final/lane_slow.lib $(OUT)/lane/final/lane_fast.lib

lane-signoff: lane-final
	signoff run signoff/lane.toml -j $(BACKEND_THREADS) --out build/signoff_lane
