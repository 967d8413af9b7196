# Kupa-LEC-64: flow of lec_core64 and its chip

LEC64_FLOW := FLOW_DESIGN=lec_core64 FLOW_PARENT=lec_core \
  FLOW_MACROS="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

.PHONY: lec64-synth lec64-place lec64-check lec64-cts lec64-route lec64-final lec64-views

lec64-synth:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-synth

lec64-place:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-place

lec64-check:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-check

lec64-cts:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-cts

lec64-route:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-route

lec64-final:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-final

lec64-global-route:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-global-route

lec64-eco:
	$(MAKE) --no-print-directory $(LEC64_FLOW) flow-eco

# Picture of a stage, e.g. make lec64-picture LEC64_STAGE=5_3_scan
LEC64_STAGE ?= 5_3_scan
lec64-picture:
	STAGE_ODB=build/lec_core64/$(LEC64_STAGE).odb STAGE_DEF=build/lec_core64/$(LEC64_STAGE).def \
	  openroad -exit -no_init -threads 1 flow/common/stage_def.tcl > /dev/null
	$(PYTHON_EXE) flow/common/layout_image.py build/lec_core64/$(LEC64_STAGE).def runs/lec64/lec_core64_$(LEC64_STAGE).png 800
