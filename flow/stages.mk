# Physical stages

FUNC_SDC := constraints/func.sdc
REPAIR_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_LIB := flow/lib/setup.tcl flow/lib/macro_pins.tcl
STAMPS := $(BUILD)/stamps

FLOORPLAN_ODB := $(BUILD)/2_1_floorplan.odb
SCAN_ODB := $(BUILD)/2_2_scan.odb
PDN_ODB := $(BUILD)/2_3_pdn.odb
PLACED_ODB := $(BUILD)/3_place.odb
CTS_ODB := $(BUILD)/4_cts.odb
ROUTED_ODB := $(BUILD)/5_route.odb
ECO_ODB := $(BUILD)/5_eco.odb
FINAL_ODB := $(BUILD)/6_final.odb
FINAL_GDS := $(BUILD)/6_final.gds

# $(call run_stage,SCRIPT[,SDC]) runs flow/SCRIPT.tcl in OpenROAD on the stage's log
define run_stage
	@echo "$(1): openroad on $(THREADS) threads, log in $(BUILD)/$(1).log"
	@FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(or $(2),$(FUNC_SDC)) FLOW_THREADS=$(THREADS) \
	  openroad -no_splash -threads $(THREADS) -exit flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1).log; echo "$(1): failed"; exit 1; }
	@grep -h "FLW-0004" $(BUILD)/$(1).log
endef

# Each stage reruns when its script, the flow library, the constraints or the database before it change
$(eval $(call content_stamp,$(STAMPS)/floorplan.sha256,$(NETLIST) $(SDC_FILES) $(FLOW_LIB) flow/floorplan.tcl))
$(eval $(call content_stamp,$(STAMPS)/scan.sha256,$(FLOORPLAN_ODB) $(SDC_FILES) $(FLOW_LIB) flow/scan.tcl))
$(eval $(call content_stamp,$(STAMPS)/pdn.sha256,$(SCAN_ODB) $(SDC_FILES) $(FLOW_LIB) flow/pdn.tcl))
$(eval $(call content_stamp,$(STAMPS)/place.sha256,$(PDN_ODB) $(SDC_FILES) $(FLOW_LIB) flow/place.tcl))
$(eval $(call content_stamp,$(STAMPS)/cts.sha256,$(PLACED_ODB) $(SDC_FILES) $(FLOW_LIB) flow/cts.tcl))
$(eval $(call content_stamp,$(STAMPS)/route.sha256,$(CTS_ODB) $(SDC_FILES) $(FLOW_LIB) flow/route.tcl))
$(eval $(call content_stamp,$(STAMPS)/eco.sha256,$(ROUTED_ODB) $(SDC_FILES) $(FLOW_LIB) flow/eco.tcl))
$(eval $(call content_stamp,$(STAMPS)/finish.sha256,$(ECO_ODB) $(FLOW_LIB) flow/finish.tcl flow/gds.py))

# $(call soft_outputs,STAGE,EXTRACT) times the soft outputs of a stage one corner at a time
define soft_outputs
	@for corner in slow fast; do \
	  FLOW_BUILD=$(BUILD) SOFT_STAGE=$(1) SOFT_CORNER=$$corner SOFT_EXTRACT=$(2) \
	    openroad -no_splash -threads $(THREADS) -exit flow/soft_outputs.tcl 2>&1 | grep "^soft outputs"; \
	done
endef

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan)

# Scan flops are swapped in before the grid, since OpenROAD's own replacement crashes on this kit
$(SCAN_ODB): $(STAMPS)/scan.sha256
	$(call run_stage,scan)

$(PDN_ODB): $(STAMPS)/pdn.sha256
	$(call run_stage,pdn)

$(PLACED_ODB): $(STAMPS)/place.sha256
	$(call run_stage,place)
	@grep -h -E "FLW-00(30|4[01])|^(worst slack|tns)" $(BUILD)/place.log

# Clock trees and repair, with the scan enable left free so that shift paths get hold repair
$(CTS_ODB): $(STAMPS)/cts.sha256
	$(call run_stage,cts,$(REPAIR_SDC))
	@grep -h -E "FLW-00(30|59|6[1256])" $(BUILD)/cts.log
	$(call soft_outputs,4_cts,0)

$(ROUTED_ODB): $(STAMPS)/route.sha256
	$(call run_stage,route,$(REPAIR_SDC))
	@grep -h -E "FLW-00(30|7[03])|ANT-000|Total +[0-9]+ +[0-9]+" $(BUILD)/route.log

# Last repairs on the extracted routed database, in rounds of one OpenROAD
# session each: round 0 times the routed database and writes its edits, and
# each later round applies the edits before it and routes the touched nets
# again (see flow/eco.tcl). The rounds share one log.
$(ECO_ODB): $(STAMPS)/eco.sha256
	@rm -f $(BUILD)/eco_round*.tcl $(BUILD)/eco_round*.state $(BUILD)/eco.log $(ECO_ODB)
	@round=0; start=$$(date +%s); while true; do \
	  echo "eco: round $$round, openroad on $(THREADS) threads, log in $(BUILD)/eco.log"; \
	  FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(REPAIR_SDC) FLOW_THREADS=$(THREADS) ECO_ROUND=$$round ECO_START=$$start \
	    openroad -no_splash -threads $(THREADS) -exit flow/eco.tcl >> $(BUILD)/eco.log 2>&1 \
	    || { tail -n 30 $(BUILD)/eco.log; echo "eco: round $$round failed"; exit 1; }; \
	  round=$$((round + 1)); \
	  test -f $(BUILD)/eco_round$$round.tcl || break; \
	  test $$round -le 2 || { echo "eco: round $$round asked for, after the last"; exit 1; }; \
	done
	@test -s $(ECO_ODB) || { echo "eco: no $(ECO_ODB)"; exit 1; }
	@grep -h -E "FLW-0004|FLW-009|FLW-0031|FLW-01(0[35]|1[3568]|3[56])" $(BUILD)/eco.log
	$(call soft_outputs,5_eco,1)

# Fill cells, seal ring, metal fill and the GDS
$(FINAL_ODB) $(FINAL_GDS) &: $(STAMPS)/finish.sha256
	$(call run_stage,finish)

.PHONY: floorplan scan pdn place cts route eco final check-floorplan

floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB) $(FINAL_GDS)

# Hold the placed design and the flow's settings to the floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	@FLOW_BUILD=$(BUILD) CHECK_ODB=$(PLACED_ODB) CHECK_FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	  openroad -no_splash -threads 1 -exit flow/check_floorplan.tcl 2>&1 | grep -v "^\[INFO"

PROJECT_CHECKS += check-floorplan
