# Kupa-LEC-64 checks beside signoff

CHECKS64_CORE ?= build/lec_core64
CHECKS64_CHIP ?= build/kupa_lec64
CHECKS64_SIGNOFF_CORE ?= build/signoff/lec_core64
CHECKS64_SIGNOFF_CHIP ?= build/signoff/kupa_lec64
CHECKS64_SETTINGS := flow/lec_core64/check_settings.tcl
CHECKS64_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PYTHON ?= python3

.PHONY: flat-timing-64 ir-em-64 utilization-64 floorplan-check-64 scan-shift-64 four-state-64 idle-power-64 \
  idle-power-cts-64 spares-check-64 spares-check-64-probe

# Flat timing of both levels through the pads, from the sign-off runs' netlists and parasitics
flat-timing-64:
	@mkdir -p $(CHECKS_BUILD)
	FLAT_CHIP=kupa_lec64 FLAT_CORE=lec_core64 FLAT_MACROS="$(CHECKS64_MACROS)" FLAT_CHIP_RUN=$(CHECKS64_SIGNOFF_CHIP) \
	  FLAT_CORE_RUN=$(CHECKS64_SIGNOFF_CORE) FLAT_OUT=$(CHECKS_BUILD)/flat_timing_64 FLAT_JOBS=$(CHECKS_JOBS) TMPDIR=/tmp \
	  $(STA) -no_init -exit scripts/flat_timing.tcl

# Static drop shares and supply current density, from the sign-off runs' ir files
ir-em-64:
	@mkdir -p $(CHECKS_BUILD)
	TMPDIR=/tmp $(PYTHON_EXE) scripts/ir_em.py lec_core64 kupa_lec64 --out $(CHECKS_BUILD)/ir_em_64 \
	  --run lec_core64=$(CHECKS64_SIGNOFF_CORE) --run kupa_lec64=$(CHECKS64_SIGNOFF_CHIP)

# Standard-cell utilization of lec_core64, placed and final
utilization-64:
	UTIL_SETTINGS=flow/lec_core64/settings.tcl UTIL_PLACED=$(CHECKS64_CORE)/5_2_detail_place.odb \
	  UTIL_FINAL=$(CHECKS64_CORE)/final.odb TMPDIR=/tmp $(OPENROAD) -exit -no_init -threads 1 scripts/utilization.tcl

# Floorplan and chains of a stage database, by default the placed one that CI checks
# CHECKS64_STAGE=final checks the final database, with no allowance for cells to come.
CHECKS64_STAGE ?= 5_3_scan
floorplan-check-64:
	@mkdir -p $(CHECKS64_CORE)/logs
	CHECK_ODB=$(CHECKS64_CORE)/$(CHECKS64_STAGE).odb CHECK_SETTINGS=$(CHECKS64_SETTINGS) FLOW_BUILD=$(CHECKS64_CORE) \
	  TMPDIR=/tmp $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(CHECKS64_CORE)/logs/check_floorplan_$(CHECKS64_STAGE).log 2>&1; status=$$?; \
	  grep "^check_floorplan:" $(CHECKS64_CORE)/logs/check_floorplan_$(CHECKS64_STAGE).log; exit $$status

# Shift a pattern through every chain of the final netlist, with the spare flip-flops held off the chains
scan-shift-64:
	TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py $(CHECKS64_CORE)/final.v --part kupa_lec64 --off-chain spare_ \
	  --out build/sim/scan_shift_64

# Control outputs after reset, the chip netlist around the final partition netlist
four-state-64:
	TMPDIR=/tmp $(PYTHON) scripts/four_state.py --part kupa_lec64 --chip $(CHECKS64_CHIP)/synth.v \
	  --core $(CHECKS64_CORE)/final.v --out build/sim/four_state_64

# Idle against full-load power of the sign-off netlist with its extracted parasitics
idle-power-64:
	TMPDIR=/tmp $(PYTHON) scripts/idle_power.py --part kupa_lec64 --netlist $(CHECKS64_SIGNOFF_CORE)/layout/final.v \
	  --spef $(CHECKS64_SIGNOFF_CORE)/parasitics/typ_1p20V_25C.spef --out build/sim/idle_power_64

# Early idle figure on the clock-tree database, with the specification's 13% trigger for a review of the hub's gating
# Wires are estimated from placement, so the figure is an estimate.
idle-power-cts-64:
	TMPDIR=/tmp $(PYTHON) scripts/idle_power.py --part kupa_lec64 --odb $(CHECKS64_CORE)/6_1_cts.odb --trigger 13 \
	  --out build/sim/idle_power_cts_64

# Spare groups and their reach
SPARES64_ODB ?= $(CHECKS64_CORE)/final.odb
spares64_run = SPARES_SETTINGS=$(CHECKS64_SETTINGS) SPARES_ODB=$(SPARES64_ODB) TMPDIR=/tmp \
  $(OPENROAD) -exit -no_init -threads 1 scripts/spare_check.tcl

spares-check-64:
	@mkdir -p $(CHECKS64_CORE)/logs
	$(spares64_run) > $(CHECKS64_CORE)/logs/spare_check.log 2>&1; status=$$?; \
	  grep "^spare_check:" $(CHECKS64_CORE)/logs/spare_check.log; exit $$status

# The spare check on a copy with one group's cells removed, which must fail
SPARES64_PROBE_GROUP ?= 0
spares-check-64-probe:
	@mkdir -p $(CHECKS64_CORE)/logs
	SPARES_REMOVE=$(SPARES64_PROBE_GROUP) $(spares64_run) > $(CHECKS64_CORE)/logs/spare_check_probe.log 2>&1; \
	  status=$$?; grep "^spare_check:" $(CHECKS64_CORE)/logs/spare_check_probe.log; \
	  if [[ $$status -ne 0 ]] && grep -q "^spare_check: no sg13g2_tiehi spare_$(SPARES64_PROBE_GROUP)_high$$" \
	    $(CHECKS64_CORE)/logs/spare_check_probe.log; then echo "spares-check-64-probe: PASS"; \
	  else echo "spares-check-64-probe: FAIL the check did not fail on group $(SPARES64_PROBE_GROUP) removed"; exit 1; fi
