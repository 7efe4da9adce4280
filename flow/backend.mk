# Routing, fill, the final database, its GDS and the hand-off views, with the
# same content stamps as the stages before. Routing runs take their own
# thread count, held in the stamps, so that a rerun routes alike.
BACKEND_THREADS ?= 8
backend_threads = $(if $(filter spe,$(1)),$(SPE_THREADS),$(BACKEND_THREADS))
BACKEND_TOOLS = openroad=$(OPENROAD_VERSION) threads=$(call backend_threads,$(1))
BACKEND_INPUTS = $(LIBRARY) flow/$(1)/setup.tcl constraints/$(1)_common.sdc constraints/$(1)_func.sdc /opt/signoff/sdc.tcl $(call BACKEND_TOOLS,$(1))

# $(1) level, $(2) result, $(3) script, $(4) previous result, $(5) further inputs, $(6) settings
define backend_stage
$(OUT)/$(1)/$(2).stamp: FORCE $(OUT)/$(1)/$(4) $(filter $(OUT)/%,$(5))
	@mkdir -p $$(@D)
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/$(4) $(3) $(5) $(6) $(call BACKEND_INPUTS,$(1))
$(OUT)/$(1)/$(2): $(OUT)/$(1)/$(2).stamp
	@echo "$(2) $(1)"
	BLOCK=$(1) OUT=$(OUT)/$(1) NUM_CORES=$(call backend_threads,$(1)) $(6) \
	  openroad -threads $(call backend_threads,$(1)) -no_init -exit $(3) > $(OUT)/$(1)/$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" $(OUT)/$(1)/$(2).log | head; exit 1; }
endef

# $(1) level, $(2) views of hardened blocks, $(3) further inputs of the GDS, $(4) its stream settings;
# a level's own flow/LEVEL/global_route.tcl takes the place of the common one, and
# its own flow/LEVEL/route_eco.tcl and route_eco_second.tcl repair the routed
# database in two rounds, each followed by route_local.tcl, which routes only
# the nets that the repair changed, route_vt.tcl swaps threshold voltages,
# route_eco_local.tcl and route_local.tcl repair once more in the same way,
# route_eco_whole.tcl repairs a last time and unroutes every net,
# route_whole.tcl routes the whole design again, route_vt.tcl swaps
# threshold voltages on that routing, and route_eco_final.tcl strengthens the
# drivers of the last slew misses, whose nets route_local.tcl routes, and
# route_eco_scan.tcl puts the flops with an asynchronous clear on their scan
# chains, whose changed nets route_local_checked.tcl routes, checking them and
# the last local routing's nets for markers, before the finish
define backend
$(call backend_stage,$(1),5_1_grt.odb,$(or $(wildcard flow/$(1)/global_route.tcl),flow/lib/global_route.tcl),4_cts.odb,$(2) \
  $(if $(wildcard flow/$(1)/global_route.tcl),flow/lib/global_route.tcl))
$(call backend_stage,$(1),5_2_route.odb,flow/lib/detail_route.tcl,5_1_grt.odb,$(2))
$(if $(wildcard flow/$(1)/route_eco.tcl),
$(call backend_stage,$(1),5_3_eco.odb,flow/$(1)/route_eco.tcl,5_2_route.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/extract.tcl)
$(call backend_stage,$(1),5_3_local.odb,flow/$(1)/route_local.tcl,5_3_eco.odb,$(2) flow/$(1)/routed_repair.tcl,LOCAL_IN=5_3_eco.odb LOCAL_OUT=5_3_local)
$(call backend_stage,$(1),5_4_eco.odb,flow/$(1)/route_eco_second.tcl,5_3_local.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/extract.tcl)
$(call backend_stage,$(1),5_4_local.odb,flow/$(1)/route_local.tcl,5_4_eco.odb,$(2) flow/$(1)/routed_repair.tcl,LOCAL_IN=5_4_eco.odb LOCAL_OUT=5_4_local)
$(call backend_stage,$(1),5_5_vt.odb,flow/$(1)/route_vt.tcl,5_4_local.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/extract.tcl)
$(call backend_stage,$(1),5_6_eco.odb,flow/$(1)/route_eco_local.tcl,5_5_vt.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/extract.tcl)
$(call backend_stage,$(1),5_7_local.odb,flow/$(1)/route_local.tcl,5_6_eco.odb,$(2) flow/$(1)/routed_repair.tcl)
$(call backend_stage,$(1),5_8_eco.odb,flow/$(1)/route_eco_whole.tcl,5_7_local.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/extract.tcl)
$(call backend_stage,$(1),5_8_route.odb,flow/$(1)/route_whole.tcl,5_8_eco.odb,$(2))
$(call backend_stage,$(1),5_9_vt.odb,flow/$(1)/route_vt.tcl,5_8_route.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/extract.tcl,VT_IN=5_8_route.odb VT_OUT=5_9_vt)
$(call backend_stage,$(1),5_10_eco.odb,flow/$(1)/route_eco_final.tcl,5_9_vt.odb,$(2) flow/$(1)/routed_repair.tcl)
$(call backend_stage,$(1),5_10_local.odb,flow/$(1)/route_local.tcl,5_10_eco.odb,$(2) flow/$(1)/routed_repair.tcl,LOCAL_IN=5_10_eco.odb LOCAL_OUT=5_10_local)
$(call backend_stage,$(1),5_11_scan.odb,flow/$(1)/route_eco_scan.tcl,5_10_local.odb,$(2) flow/$(1)/routed_repair.tcl flow/lib/scan.tcl flow/lib/scan_clear.tcl)
$(OUT)/$(1)/5_10_local.routed: $(OUT)/$(1)/5_10_local.odb ;
$(call backend_stage,$(1),5_11_local.odb,flow/$(1)/route_local_checked.tcl,5_11_scan.odb,$(2) flow/$(1)/routed_repair.tcl flow/$(1)/route_local_session.tcl flow/$(1)/marker_check.tcl $(OUT)/$(1)/5_10_local.routed,LOCAL_IN=5_11_scan.odb LOCAL_OUT=5_11_local CHECK_LISTS=5_10_local.routed)
$(call backend_stage,$(1),6_final.odb,flow/lib/finish.tcl,5_11_local.odb,$(2),ROUTED=5_11_local.odb),
$(call backend_stage,$(1),6_final.odb,flow/lib/finish.tcl,5_2_route.odb,$(2)))
$(call backend_stage,$(1),6_final.rpt,flow/lib/final_report.tcl,6_final.odb,$(2))

# the abstract and the netlist come with the final database
$(OUT)/$(1)/final/$(1).lef $(OUT)/$(1)/final/$(1).v: $(OUT)/$(1)/6_final.odb ;

$(OUT)/$(1)/6_final.gds.stamp: FORCE $(OUT)/$(1)/6_final.odb $(filter $(OUT)/%,$(3))
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/6_final.odb $(OUT)/$(1)/6_final.def flow/lib/stream.py flow/lib/platform.tcl $(3)
$(OUT)/$(1)/6_final.gds: $(OUT)/$(1)/6_final.gds.stamp
	@echo "6_final.gds $(1)"
	klayout -zz -r flow/lib/stream.py -rd design=$(1) -rd routed=$(OUT)/$(1)/6_final.def -rd gds=$$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 $(4) > $(OUT)/$(1)/6_final.gds.log 2>&1 \
	  || { grep -E "ERROR|Error" $(OUT)/$(1)/6_final.gds.log | head; exit 1; }

$(OUT)/$(1)/6_final.png.stamp: FORCE $(OUT)/$(1)/6_final.gds
	@flow/lib/stamp.sh $$@ $(OUT)/$(1)/6_final.gds flow/lib/picture.py
$(OUT)/$(1)/6_final.png: $(OUT)/$(1)/6_final.png.stamp
	klayout -zz -r flow/lib/picture.py -rd gds=$(OUT)/$(1)/6_final.gds -rd png=$$@ > $(OUT)/$(1)/6_final.png.log 2>&1
endef

# the hand-off timing views, one corner a session, from $(2), constraints
# without a driving cell
define views
$(call backend_stage,$(1),final/$(1)_slow.lib,flow/lib/views.tcl,6_final.odb,$(2),CORNER=slow VIEWS_SDC=$(2))
$(call backend_stage,$(1),final/$(1)_fast.lib,flow/lib/views.tcl,6_final.odb,$(2),CORNER=fast VIEWS_SDC=$(2))
$(call backend_stage,$(1),final/$(1)_typical.lib,flow/lib/views.tcl,6_final.odb,$(2),CORNER=typical VIEWS_SDC=$(2))
endef

$(eval $(call backend,lane))
$(eval $(call views,lane,constraints/lane_views.sdc))
# the top's GDS takes the lane's own under each tile and leaves the kit's SRAMs empty
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SPE_STREAM := -rd macros="$(OUT)/lane/final/lane.lef $(SRAM_LEFS)" -rd blocks=$(OUT)/lane/6_final.gds \
  -rd abstract="fakeram_256x128 fakeram7_64x256"
$(eval $(call backend,spe,$(LANE_VIEWS),$(OUT)/lane/final/lane.lef $(OUT)/lane/6_final.gds,$(SPE_STREAM)))
$(eval $(call views,spe,constraints/views/spe.sdc))

.PHONY: lane-route lane-final lane-signoff
lane-route: $(OUT)/lane/5_2_route.odb
lane-final: $(OUT)/lane/6_final.gds $(OUT)/lane/6_final.rpt $(OUT)/lane/6_final.png \
  $(OUT)/lane/final/lane_slow.lib $(OUT)/lane/final/lane_fast.lib $(OUT)/lane/final/lane_typical.lib

lane-signoff: lane-final
	signoff run signoff/lane.toml -j $(BACKEND_THREADS) --out build/signoff_lane

.PHONY: spe-cts spe-route spe-final spe-signoff
spe-cts: $(OUT)/spe/4_cts.odb
spe-route: $(OUT)/spe/5_2_route.odb
spe-final: $(OUT)/spe/6_final.gds $(OUT)/spe/6_final.rpt $(OUT)/spe/6_final.png \
  $(OUT)/spe/final/spe_slow.lib $(OUT)/spe/final/spe_fast.lib $(OUT)/spe/final/spe_typical.lib

spe-signoff: spe-final lane-signoff
	signoff run signoff/spe.toml -j $(BACKEND_THREADS) --out build/signoff_spe
