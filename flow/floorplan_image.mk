# Floorplan picture of lec_core

FLOW_BUILD ?= build/lec_core
FLOORPLAN_IMAGE ?= runs/lec_core_floorplan.png
PYTHON_EXE ?= python3

.PHONY: floorplan-image

# Draw the final DEF with the macro and pin plans of the settings
floorplan-image: $(FLOW_BUILD)/final.def flow/common/floorplan_image.py flow/lec_core/settings.tcl
	@mkdir -p $(dir $(FLOORPLAN_IMAGE))
	$(PYTHON_EXE) flow/common/floorplan_image.py $(FLOW_BUILD)/final.def $(FLOORPLAN_IMAGE) \
	  --settings flow/lec_core/settings.tcl
