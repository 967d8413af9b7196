# Project checks beside signoff

CHECKS_BUILD ?= build/checks
CHECKS_SIGNOFF ?= build/signoff
CHECKS_CORE ?= build/lec_core
CHECKS_JOBS ?= 2
STA ?= sta
OPENROAD ?= openroad
PYTHON_EXE ?= python3

.PHONY: flat-timing ir-em utilization

# Flat timing of both levels through the pads, from the sign-off runs' netlists and parasitics
flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	FLAT_CHIP_RUN=$(CHECKS_SIGNOFF)/kupa_lec FLAT_CORE_RUN=$(CHECKS_SIGNOFF)/lec_core FLAT_OUT=$(CHECKS_BUILD)/flat_timing \
	  FLAT_JOBS=$(CHECKS_JOBS) TMPDIR=/tmp $(STA) -no_init -exit scripts/flat_timing.tcl

# Static drop shares and supply current density, from the sign-off runs' ir files
# A chip run without the partition's load is analysed afresh at the partition's sign-off power.
ir-em:
	@mkdir -p $(CHECKS_BUILD)
	TMPDIR=/tmp $(PYTHON_EXE) scripts/ir_em.py lec_core kupa_lec --out $(CHECKS_BUILD)/ir_em \
	  --run lec_core=$(CHECKS_SIGNOFF)/lec_core --run kupa_lec=$(CHECKS_SIGNOFF)/kupa_lec

# Standard-cell utilization of lec_core, placed and final
utilization:
	UTIL_PLACED=$(CHECKS_CORE)/5_2_detail_place.odb UTIL_FINAL=$(CHECKS_CORE)/final.odb TMPDIR=/tmp \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/utilization.tcl
