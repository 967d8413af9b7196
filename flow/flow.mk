# Physical flow of lec_core

FLOW_DESIGN ?= lec_core
FLOW_JSON ?= designs/$(FLOW_DESIGN).json
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_THREADS ?= 8
FLOW_RUNS ?= runs
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

FLOW_PARENT ?=
FLOW_MACROS ?= RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

flow_level := flow/$(FLOW_DESIGN)
# A derived level runs some of its parent's stage scripts, so every stage stamp takes them in
flow_derived := $(if $(FLOW_PARENT),flow/common/derived.tcl $(sort $(wildcard flow/$(FLOW_PARENT)/*.tcl flow/$(FLOW_PARENT)/*.sh)))
flow_common := flow/common/kit.tcl $(flow_level)/settings.tcl $(flow_derived)
flow_port_diodes := $(firstword $(wildcard $(flow_level)/port_diodes.tcl) flow/$(FLOW_PARENT)/port_diodes.tcl)
flow_sdc := constraints/$(FLOW_DESIGN)_func.sdc constraints/$(FLOW_DESIGN)_shift.sdc
flow_rtl = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_JSON))
flow_env := FLOW_BUILD=$(FLOW_BUILD) FLOW_JSON=$(FLOW_JSON) TMPDIR=/tmp
flow_time := /usr/bin/time -f "flow: %e s"
flow_openroad := $(flow_env) $(flow_time) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)
flow_stamp := bash flow/common/stamp.sh
B := $(FLOW_BUILD)

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-check flow-ci flow-cts flow-global-route flow-route flow-eco flow-final flow-clean flow-force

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

# Scan stitching
$(B)/5_3_scan.stamp: flow-force $(B)/5_2_detail_place.odb
	@$(flow_stamp) $@ $(B)/5_2_detail_place.odb $(flow_level)/scan_stitch.tcl $(flow_common) $(flow_sdc)

$(B)/5_3_scan.odb: $(B)/5_3_scan.stamp
	@echo "flow: scan stitching"
	$(flow_openroad) $(flow_level)/scan_stitch.tcl > $(B)/logs/5_3_scan.log 2>&1 || (tail -20 $(B)/logs/5_3_scan.log; exit 1)
	@grep "^flow:" $(B)/logs/5_3_scan.log | tail -24

# Clock tree with repair in func
$(B)/6_1_cts.stamp: flow-force $(B)/5_3_scan.odb
	@$(flow_stamp) $@ $(B)/5_3_scan.odb $(flow_level)/cts.tcl $(flow_common) $(flow_sdc)

$(B)/6_1_cts.odb: $(B)/6_1_cts.stamp
	@echo "flow: clock tree"
	$(flow_openroad) $(flow_level)/cts.tcl > $(B)/logs/6_1_cts.log 2>&1 || (tail -20 $(B)/logs/6_1_cts.log; exit 1)
	@grep -E "^(flow:|worst slack|tns)" $(B)/logs/6_1_cts.log | tail -12

# Hold repair in shift
$(B)/6_2_shift_hold.stamp: flow-force $(B)/6_1_cts.odb
	@$(flow_stamp) $@ $(B)/6_1_cts.odb $(flow_level)/shift_hold.tcl $(flow_common) $(flow_sdc)

$(B)/6_2_shift_hold.odb: $(B)/6_2_shift_hold.stamp
	@echo "flow: hold repair in shift"
	$(flow_openroad) $(flow_level)/shift_hold.tcl > $(B)/logs/6_2_shift_hold.log 2>&1 || (tail -20 $(B)/logs/6_2_shift_hold.log; exit 1)
	@grep -E "^(flow:|worst slack|tns)" $(B)/logs/6_2_shift_hold.log | tail -8

# Global route with repair and antennas
$(B)/7_global_route.stamp: flow-force $(B)/6_2_shift_hold.odb
	@$(flow_stamp) $@ $(B)/6_2_shift_hold.odb $(flow_level)/route.tcl $(flow_port_diodes) \
	  $(wildcard $(flow_level)/macro_diodes.tcl) $(flow_common) $(flow_sdc)

$(B)/7_global_route.odb: $(B)/7_global_route.stamp
	@echo "flow: global route"
	$(flow_openroad) $(flow_level)/route.tcl > $(B)/logs/7_global_route.log 2>&1 || (tail -20 $(B)/logs/7_global_route.log; exit 1)
	@grep -E "^(flow:|worst slack|tns)|Total overflow|ANT-" $(B)/logs/7_global_route.log | tail -12

# Detailed route
$(B)/8_detail_route.stamp: flow-force $(B)/7_global_route.odb
	@$(flow_stamp) $@ $(B)/7_global_route.odb $(flow_level)/detail_route.tcl $(flow_common)

$(B)/8_detail_route.odb: $(B)/8_detail_route.stamp
	@echo "flow: detailed route"
	$(flow_openroad) $(flow_level)/detail_route.tcl > $(B)/logs/8_detail_route.log 2>&1 || (tail -20 $(B)/logs/8_detail_route.log; exit 1)
	@grep -E "^(flow:)|Total number of violations|ANT-" $(B)/logs/8_detail_route.log | tail -8

# Repair on the routed database
# Each round repairs on the parasitics extracted from the stage before it and routes again only what it changed.
# A round in func and one in shift are followed by closing rounds in func, which stop when they gain nothing.
define flow_eco_round
$(B)/$(2).stamp: flow-force $(B)/$(1).odb
	@$$(flow_stamp) $$@ $(B)/$(1).odb $$(flow_level)/eco.tcl $$(flow_level)/extract.tcl $$(flow_common) $$(flow_sdc)

$(B)/$(2).odb: $(B)/$(2).stamp
	@echo "flow: repair on the routes, round $(3)"
	EXTRACT_ODB=$(B)/$(1).odb EXTRACT_SPEF=$(B)/reports/eco_$(3).spef $$(flow_openroad) $$(flow_level)/extract.tcl \
	  > $(B)/logs/9_$(3)_extract.log 2>&1 || (tail -20 $(B)/logs/9_$(3)_extract.log; exit 1)
	ECO_ROUND=$(3) ECO_MODE=$(4) ECO_INPUT=$(B)/$(1).odb ECO_SPEF=$(B)/reports/eco_$(3).spef ECO_OUTPUT=$(B)/$(2).odb \
	  $$(flow_openroad) $$(flow_level)/eco.tcl > $(B)/logs/9_$(3)_eco.log 2>&1 || (tail -20 $(B)/logs/9_$(3)_eco.log; exit 1)
	@grep -E "^(flow:|worst slack)|Total number of violations|ANT-" $(B)/logs/9_$(3)_eco.log | tail -14
endef
$(eval $(call flow_eco_round,8_detail_route,9_1_eco,1,func))
$(eval $(call flow_eco_round,9_1_eco,9_2_eco,2,shift))

FLOW_CLOSING_ROUNDS ?= 5
# A level's targeted round after the closing rounds, if it has one, is in its fix.tcl.
$(B)/9_eco.stamp: flow-force $(B)/9_2_eco.odb
	@$(flow_stamp) $@ $(B)/9_2_eco.odb $(flow_level)/eco.tcl $(flow_level)/extract.tcl $(flow_level)/closing.sh \
	  $(wildcard $(flow_level)/fix.tcl) $(flow_common) $(flow_sdc)

$(B)/9_eco.odb: $(B)/9_eco.stamp
	@echo "flow: closing repair on the routes"
	FLOW_THREADS=$(FLOW_THREADS) $(flow_env) $(flow_time) bash $(flow_level)/closing.sh $(B) $(B)/9_2_eco.odb $@ \
	  $(FLOW_CLOSING_ROUNDS)

# Fill, final database, netlist and abstract
$(B)/final.stamp: flow-force $(B)/9_eco.odb
	@$(flow_stamp) $@ $(B)/9_eco.odb $(flow_level)/final.tcl $(flow_common)

$(B)/final.odb: $(B)/final.stamp
	@echo "flow: final"
	$(flow_openroad) $(flow_level)/final.tcl > $(B)/logs/10_final.log 2>&1 || (tail -20 $(B)/logs/10_final.log; exit 1)
	@grep "^flow:" $(B)/logs/10_final.log | tail -6

# GDS
# The DEF is streamed with the kit's cell and macro GDS by the flow's own KLayout script, whose technology file
# finds the LEFs relative to the DEF's folder.
flow_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
flow_gds_inputs = $(flow_platform)/gds/sg13g2_stdcell.gds $(foreach macro,$(FLOW_MACROS),$(flow_platform)/gds/$(macro).gds)
$(B)/final.gds: $(B)/final.odb
	@echo "flow: GDS"
	@mkdir -p $(B)/kit
	cp $(flow_platform)/lef/sg13g2_tech.lef $(B)/kit/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(flow_platform)/sg13g2.lyt \
	  --output $(B)/kit/klayout.lyt --lef-files $(B)/kit/klayout_tech.lef $(flow_platform)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(FLOW_MACROS),$(flow_platform)/lef/$(macro).lef) \
	  --reference-dir $(B) --map-files $(flow_platform)/sg13g2.map > $(B)/logs/9_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  $(flow_time) klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(B)/final.def -rd in_files="$(flow_gds_inputs)" \
	  -rd seal_file="" -rd out_file=$(B)/final.tmp.gds -rd tech_file=$(B)/kit/klayout.lyt \
	  -rd layer_map=$(flow_platform)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(B)/logs/9_gds.log 2>&1 \
	  || (tail -20 $(B)/logs/9_gds.log; exit 1)
	mv $(B)/final.tmp.gds $(B)/final.gds
	@grep -E "ERROR|flow:" $(B)/logs/9_gds.log | tail -4

# Timing views, one corner and mode a session
# The shift session reads the parasitics that the functional one extracted at its corner.
define flow_view
@echo "flow: $(1) timing view at $*"
VIEW_CORNER=$* VIEW_MODE=$(1) $(flow_openroad) $(flow_level)/views.tcl > $(B)/logs/11_views_$*_$(1).log 2>&1 || (tail -20 $(B)/logs/11_views_$*_$(1).log; exit 1)
@grep -E "^(flow:|worst slack)" $(B)/logs/11_views_$*_$(1).log
endef

$(B)/views/modes/$(FLOW_DESIGN)_%_func.lib: $(B)/final.odb $(flow_level)/views.tcl $(flow_sdc)
	$(call flow_view,func)

$(B)/views/modes/$(FLOW_DESIGN)_%_shift.lib: $(B)/views/modes/$(FLOW_DESIGN)_%_func.lib
	$(call flow_view,shift)

# Both modes in one view a corner
# The chip level reads one Liberty view a corner in every mode, so the shift view's TCLK arcs are added to the
# functional view, whose own arcs stay as they are.
$(B)/views/$(FLOW_DESIGN)_%.lib: $(B)/views/modes/$(FLOW_DESIGN)_%_func.lib $(B)/views/modes/$(FLOW_DESIGN)_%_shift.lib flow/common/merge_views.py
	$(PYTHON_EXE) flow/common/merge_views.py $@ $(filter %.lib,$^)

flow_mode_views := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(B)/views/modes/$(FLOW_DESIGN)_$(corner)_$(mode).lib))
.SECONDARY: $(flow_mode_views)

# Abstract for the chip level
# write_abstract_lef bloats the obstructions 0.63 um past the outline, over the edge pins, so they are clipped.
# It has no antenna areas either, so each pin gets those of the cells on its net in the final netlist.
flow_antenna_lefs = $(flow_platform)/lef/sg13g2_stdcell.lef $(foreach macro,$(FLOW_MACROS),$(flow_platform)/lef/$(macro).lef)
$(B)/views/$(FLOW_DESIGN)_abstract.lef: $(B)/final.odb flow/common/clip_lef.py flow/common/lef_antenna.py
	$(PYTHON_EXE) flow/common/clip_lef.py $(B)/views/$(FLOW_DESIGN).lef $@.clipped
	$(PYTHON_EXE) flow/common/lef_antenna.py $@.clipped $(B)/final.v $@ $(addprefix --lef ,$(flow_antenna_lefs))
	rm -f $@.clipped

flow_views = $(B)/views/$(FLOW_DESIGN)_abstract.lef $(B)/views/$(FLOW_DESIGN)_slow.lib $(B)/views/$(FLOW_DESIGN)_typ.lib $(B)/views/$(FLOW_DESIGN)_fast.lib

# Layout picture
$(FLOW_RUNS)/$(FLOW_DESIGN)_layout.png: $(B)/final.odb flow/common/layout_image.py
	@mkdir -p $(FLOW_RUNS)
	$(PYTHON_EXE) flow/common/layout_image.py $(B)/final.def $@ 800

# Checks of the placed design
# The two modes and the floorplan are checked side by side, within FLOW_THREADS in all.
flow_check_settings := $(firstword $(wildcard $(flow_level)/check_settings.tcl) $(flow_level)/settings.tcl)
check_threads := $(shell echo $$(( $(FLOW_THREADS) > 2 ? ($(FLOW_THREADS) - 1) / 2 : 1 )))
flow-check: $(B)/5_3_scan.odb
	@echo "flow: checking the func and shift constraints and the floorplan"
	@pids=""; \
	for mode in func shift; do \
	  FLOW_ODB=$(B)/5_3_scan.odb FLOW_SDC=constraints/$(FLOW_DESIGN)_$$mode.sdc FLOW_SETTINGS=$(flow_level)/settings.tcl \
	    $(flow_env) $(flow_time) \
	    $(OPENROAD) -exit -no_init -threads $(check_threads) flow/common/check_design.tcl > $(B)/logs/check_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	CHECK_ODB=$(B)/5_3_scan.odb CHECK_SETTINGS=$(flow_check_settings) FLOW_BUILD=$(B) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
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
flow-place: $(B)/5_3_scan.odb
flow-ci: flow-check
flow-cts: $(B)/6_2_shift_hold.odb
flow-global-route: $(B)/7_global_route.odb
flow-route: $(B)/8_detail_route.odb
flow-eco: $(B)/9_eco.odb
flow-final: $(B)/final.gds $(flow_views) $(FLOW_RUNS)/$(FLOW_DESIGN)_layout.png

flow-clean:
	rm -rf $(B)
