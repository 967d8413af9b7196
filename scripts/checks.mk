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

# Strict antenna check of the GDS of lec_core release 1.5 and lec_core64
# The kit's deck, edited at run time, counts a diode or driver only from the layer that joins it to the gate, with
# the metal inside the SRAMs. A ratio up to 220 stands.
ANTENNA_THREADS ?= 4
.PHONY: antenna-select antenna-64 antenna-probe
antenna-select:
	TMPDIR=/tmp $(PYTHON_EXE) scripts/antenna_strict.py build/lec_core_select/final.gds lec_core \
	  --out $(CHECKS_BUILD)/antenna_select --threads $(ANTENNA_THREADS)

antenna-64:
	TMPDIR=/tmp $(PYTHON_EXE) scripts/antenna_strict.py build/lec_core64/final.gds lec_core64 \
	  --out $(CHECKS_BUILD)/antenna_64 --threads $(ANTENNA_THREADS)

# The same on a written GDS, where the gate that only Metal3 joins to its driver must fail and the other pass
antenna-probe:
	@mkdir -p $(CHECKS_BUILD)
	TMPDIR=/tmp $(PYTHON_EXE) scripts/antenna_strict.py --probe --out $(CHECKS_BUILD)/antenna_probe --threads 2 \
	  > $(CHECKS_BUILD)/antenna_probe.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/antenna_probe.log; \
	  if [[ $$status -ne 0 ]] && grep -q "^antenna_strict: 1 gates marked, 1 over" $(CHECKS_BUILD)/antenna_probe.log && \
	    grep -q "^antenna_strict: over Ant.b_Metal3 ratio 769.9 in antenna_probe at polygon: (0.435,0;" \
	      $(CHECKS_BUILD)/antenna_probe.log; then \
	    echo "antenna-probe: PASS"; else echo "antenna-probe: FAIL the check did not fail on the probe's gate alone"; \
	    exit 1; fi
