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

# Draw release 1.2's final DEF with its spare groups on their grid
# The DEF is made by spares-lec_core.
SPARES_FLOW_BUILD ?= build/lec_core_spares
SPARES_FLOORPLAN_IMAGE ?= runs/spares/lec_core_floorplan_spares.png

.PHONY: floorplan-image-spares

floorplan-image-spares: $(SPARES_FLOW_BUILD)/final.def flow/common/floorplan_image.py flow/lec_core/settings.tcl \
  eco/spares_settings.tcl
	@mkdir -p $(dir $(SPARES_FLOORPLAN_IMAGE))
	$(PYTHON_EXE) flow/common/floorplan_image.py $(SPARES_FLOW_BUILD)/final.def $(SPARES_FLOORPLAN_IMAGE) \
	  --settings flow/lec_core/settings.tcl --spares eco/spares_settings.tcl
