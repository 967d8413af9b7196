# Physical flow of lec_core

FLOW_DESIGN ?= lec_core
FLOW_JSON ?= designs/$(FLOW_DESIGN).json
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_THREADS ?= 8
FLOW_RUNS ?= runs
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

flow_level := flow/$(FLOW_DESIGN)
flow_common := flow/common/kit.tcl $(flow_level)/settings.tcl
flow_sdc := constraints/$(FLOW_DESIGN)_func.sdc constraints/$(FLOW_DESIGN)_shift.sdc
flow_rtl = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_JSON))
flow_env := FLOW_BUILD=$(FLOW_BUILD) FLOW_JSON=$(FLOW_JSON) TMPDIR=/tmp
flow_time := /usr/bin/time -f "flow: %e s"
flow_openroad := $(flow_env) $(flow_time) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)
flow_stamp := bash flow/common/stamp.sh
B := $(FLOW_BUILD)

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-check flow-ci flow-route flow-clean flow-force

# Synthesis
$(B)/1_synth.stamp: flow-force
	@$(flow_stamp) $@ $(FLOW_JSON) $(flow_rtl) $(flow_level)/synth.tcl flow/common/abc_map.script $(flow_common)

$(B)/1_synth.v: $(B)/1_synth.stamp
	@mkdir -p $(B)/logs $(B)/reports
	@echo "flow: synthesis"
	$(flow_env) $(flow_time) $(YOSYS) -c $(flow_level)/synth.tcl > $(B)/logs/1_synth.log 2>&1 || (tail -20 $(B)/logs/1_synth.log; exit 1)
	@tail -1 $(B)/logs/1_synth.log
	@grep -A3 "Chip area for top" $(B)/reports/synth_stat.txt | head -1

# Scan flop replacement
$(B)/2_scan.stamp: flow-force $(B)/1_synth.v
	@$(flow_stamp) $@ $(B)/1_synth.v $(flow_level)/scan.tcl $(flow_common)

$(B)/2_scan.odb: $(B)/2_scan.stamp
	@echo "flow: scan flop replacement"
	$(flow_openroad) $(flow_level)/scan.tcl > $(B)/logs/2_scan.log 2>&1 || (tail -20 $(B)/logs/2_scan.log; exit 1)
	@tail -1 $(B)/logs/2_scan.log

# Floorplan
$(B)/3_floorplan.stamp: flow-force $(B)/2_scan.odb
	@$(flow_stamp) $@ $(B)/2_scan.odb $(flow_level)/floorplan.tcl $(flow_common) $(flow_sdc)

$(B)/3_floorplan.odb: $(B)/3_floorplan.stamp
	@echo "flow: floorplan"
	$(flow_openroad) $(flow_level)/floorplan.tcl > $(B)/logs/3_floorplan.log 2>&1 || (tail -20 $(B)/logs/3_floorplan.log; exit 1)
	@tail -1 $(B)/logs/3_floorplan.log
	@grep "^flow:" $(B)/logs/3_floorplan.log | head -5

# Power grid
$(B)/4_pdn.stamp: flow-force $(B)/3_floorplan.odb
	@$(flow_stamp) $@ $(B)/3_floorplan.odb $(flow_level)/pdn.tcl $(flow_common)

$(B)/4_pdn.odb: $(B)/4_pdn.stamp
	@echo "flow: power grid"
	$(flow_openroad) $(flow_level)/pdn.tcl > $(B)/logs/4_pdn.log 2>&1 || (tail -20 $(B)/logs/4_pdn.log; exit 1)
	@tail -1 $(B)/logs/4_pdn.log

# Global placement and scan stitching
$(B)/5_1_global_place.stamp: flow-force $(B)/4_pdn.odb
	@$(flow_stamp) $@ $(B)/4_pdn.odb $(flow_level)/global_place.tcl $(flow_common) $(flow_sdc)

$(B)/5_1_global_place.odb: $(B)/5_1_global_place.stamp
	@echo "flow: global placement"
	$(flow_openroad) $(flow_level)/global_place.tcl > $(B)/logs/5_1_global_place.log 2>&1 || (tail -20 $(B)/logs/5_1_global_place.log; exit 1)
	@tail -1 $(B)/logs/5_1_global_place.log

# Repair and detailed placement
$(B)/5_2_detail_place.stamp: flow-force $(B)/5_1_global_place.odb
	@$(flow_stamp) $@ $(B)/5_1_global_place.odb $(flow_level)/detail_place.tcl $(flow_common) $(flow_sdc)

$(B)/5_2_detail_place.odb: $(B)/5_2_detail_place.stamp
	@echo "flow: detailed placement"
	$(flow_openroad) $(flow_level)/detail_place.tcl > $(B)/logs/5_2_detail_place.log 2>&1 || (tail -20 $(B)/logs/5_2_detail_place.log; exit 1)
	@tail -1 $(B)/logs/5_2_detail_place.log
	@grep -E "^(worst slack|tns|Design area)" $(B)/logs/5_2_detail_place.log || true

# Global route
$(B)/6_global_route.stamp: flow-force $(B)/5_2_detail_place.odb
	@$(flow_stamp) $@ $(B)/5_2_detail_place.odb $(flow_level)/route.tcl $(flow_common) $(flow_sdc)

$(B)/6_global_route.odb: $(B)/6_global_route.stamp
	@echo "flow: global route"
	$(flow_openroad) $(flow_level)/route.tcl > $(B)/logs/6_global_route.log 2>&1 || (tail -20 $(B)/logs/6_global_route.log; exit 1)
	@tail -1 $(B)/logs/6_global_route.log
	@grep -E "Total|overflow|^worst slack|^tns" $(B)/logs/6_global_route.log | tail -8

# Layout picture
$(FLOW_RUNS)/$(FLOW_DESIGN)_placed.png: $(B)/6_global_route.odb flow/common/layout_image.py
	@mkdir -p $(FLOW_RUNS)
	$(PYTHON_EXE) flow/common/layout_image.py $(B)/6_global_route.def $@ 800

# Checks of the placed design
# The two modes and the floorplan are checked side by side, within FLOW_THREADS in all.
check_threads := $(shell echo $$(( $(FLOW_THREADS) > 2 ? ($(FLOW_THREADS) - 1) / 2 : 1 )))
flow-check: $(B)/5_2_detail_place.odb
	@echo "flow: checking the func and shift constraints and the floorplan"
	@pids=""; \
	for mode in func shift; do \
	  FLOW_ODB=$(B)/5_2_detail_place.odb FLOW_SDC=constraints/$(FLOW_DESIGN)_$$mode.sdc $(flow_env) $(flow_time) \
	    $(OPENROAD) -exit -no_init -threads $(check_threads) flow/common/check_design.tcl > $(B)/logs/check_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	CHECK_ODB=$(B)/5_2_detail_place.odb $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(B)/logs/check_floorplan.log 2>&1; \
	status=$$?; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do grep "^check_design:" $(B)/logs/check_$$mode.log || status=1; done; \
	grep "^check_floorplan:" $(B)/logs/check_floorplan.log || status=1; \
	if [ $$status -ne 0 ]; then echo "flow: FAIL, see $(B)/logs/check_*.log"; exit 1; fi; \
	echo "flow: checks PASS"

flow-synth: $(B)/1_synth.v
flow-floorplan: $(B)/3_floorplan.odb
flow-pdn: $(B)/4_pdn.odb
flow-place: $(B)/5_2_detail_place.odb
flow-ci: flow-check
flow-route: $(B)/6_global_route.odb $(FLOW_RUNS)/$(FLOW_DESIGN)_placed.png

flow-clean:
	rm -rf $(B)
