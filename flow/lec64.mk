# Kupa-LEC-64: flow of lec_core64 and its chip

# The first full pass keeps one closing round, the measure after it included. The build at the frozen outline ran at
# 7 threads, and the placer and routers repeat a run exactly only at the same count, so the count is fixed.
LEC64_FLOW := FLOW_DESIGN=lec_core64 FLOW_PARENT=lec_core FLOW_CLOSING_ROUNDS=1 FLOW_THREADS=7 \
  FLOW_MACROS="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

include flow/kupa_lec64.mk
include scripts/checks64.mk

.PHONY: early-64 lec64-signoff signoff-lec_core64-run signoff-kupa_lec64-run lec64-synth lec64-place lec64-check lec64-cts lec64-route lec64-final lec64-views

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

# Constraints and taps of both levels before routing
early-64: lec64-place chip64-synth
	signoff run signoff/lec_core64.toml --early build/lec_core64/5_3_scan.odb -j 4 --out build/signoff/lec_core64.early
	signoff run signoff/kupa_lec64.toml --early build/kupa_lec64/synth.v -j 4 --out build/signoff/kupa_lec64.early

# Sign-off of Kupa-LEC-64
signoff-lec_core64-run:
	signoff run signoff/lec_core64.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/lec_core64

signoff-kupa_lec64-run:
	signoff run signoff/kupa_lec64.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kupa_lec64

# The derivative's own chain: both levels to GDS, their sign-off and the project's checks
# Each step runs even when an earlier one fails, and the target fails if any did.
lec64-signoff:
	@status=0; \
	for target in lec64-final chip64 chip64-bond signoff-lec_core64-run signoff-kupa_lec64-run scan-shift-64 \
	  four-state-64 utilization-64 floorplan-check-64 spares-check-64 spares-check-64-probe idle-power-cts-64 \
	  idle-power-64 flat-timing-64 ir-em-64; do \
	  $(MAKE) --no-print-directory $$target CHECKS64_STAGE=final || { echo "lec64-signoff: $$target FAIL"; status=1; }; \
	done; \
	exit $$status
