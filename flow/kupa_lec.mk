# Physical flow of the chip kupa_lec

CHIP_BUILD ?= build/kupa_lec
CHIP_THREADS ?= 4
CHIP_RUNS ?= runs
CORE_BUILD ?= build/lec_core
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

C := $(CHIP_BUILD)
chip_level := flow/kupa_lec
chip_common := flow/common/kit.tcl $(chip_level)/settings.tcl
chip_stamp := bash flow/common/stamp.sh
chip_time := /usr/bin/time -f "flow: %e s"

# Views of the partition
# The partition's own abstract and GDS are used once they exist. Until then an abstract is written from its
# latest database, and a GDS of that abstract's pins stands in for its layout. Either can be named on the command
# line (CHIP_CORE_LEF=build/kupa_lec/core/lec_core.lef selects the provisional abstract).
CHIP_CORE_LEF ?= $(firstword $(wildcard $(CORE_BUILD)/views/lec_core_abstract.lef) $(C)/core/lec_core.lef)
CHIP_CORE_GDS ?= $(firstword $(wildcard $(CORE_BUILD)/final.gds) $(C)/core/lec_core.gds)
chip_core_lef := $(CHIP_CORE_LEF)
chip_core_gds := $(CHIP_CORE_GDS)
chip_core_odb = $(lastword $(wildcard $(CORE_BUILD)/4_pdn.odb $(CORE_BUILD)/5_2_detail_place.odb))
chip_env := FLOW_BUILD=$(C) CHIP_CORE_LEF=$(chip_core_lef) TMPDIR=/tmp
chip_openroad := $(chip_env) $(chip_time) $(OPENROAD) -exit -no_init -threads $(CHIP_THREADS)
chip_kit_klayout := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
chip_scripts := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
chip_streams := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
chip_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(chip_core_lef)

.PHONY: chip chip-abstract chip-floorplan chip-pdn chip-route chip-final chip-gds chip-image chip-clean chip-force

# Provisional abstract and GDS of the partition
$(C)/core/lec_core.stamp: chip-force
	@test -n "$(chip_core_odb)" || (echo "flow: ERROR no database of lec_core in $(CORE_BUILD)"; exit 1)
	@$(chip_stamp) $@ $(chip_core_odb) $(chip_level)/abstract.tcl

$(C)/core/lec_core.lef: $(C)/core/lec_core.stamp
	@mkdir -p $(C)/logs
	@echo "flow: provisional abstract of lec_core"
	FLOW_BUILD=$(C) CHIP_CORE_ODB=$(chip_core_odb) CHIP_CORE_LEF=$@ $(OPENROAD) -exit -no_init -threads 1 $(chip_level)/abstract.tcl \
	  > $(C)/logs/0_abstract.log 2>&1 || (tail -20 $(C)/logs/0_abstract.log; exit 1)
	@tail -1 $(C)/logs/0_abstract.log

$(C)/core/lec_core.gds: $(C)/core/lec_core.lef $(chip_level)/core_placeholder.py
	$(PYTHON_EXE) $(chip_level)/core_placeholder.py $< $@

# Floorplan and pad ring
$(C)/1_floorplan.stamp: chip-force $(C)/synth.v $(chip_core_lef)
	@$(chip_stamp) $@ $(C)/synth.v $(chip_core_lef) $(chip_level)/floorplan.tcl $(chip_common)

$(C)/1_floorplan.odb: $(C)/1_floorplan.stamp
	@mkdir -p $(C)/logs $(C)/reports
	@echo "flow: chip floorplan and pad ring"
	$(chip_openroad) $(chip_level)/floorplan.tcl > $(C)/logs/1_floorplan.log 2>&1 || (tail -20 $(C)/logs/1_floorplan.log; exit 1)
	@grep "^flow: partition" $(C)/logs/1_floorplan.log
	@tail -1 $(C)/logs/1_floorplan.log

# Power grid
$(C)/2_pdn.stamp: chip-force $(C)/1_floorplan.odb
	@$(chip_stamp) $@ $(C)/1_floorplan.odb $(chip_level)/pdn.tcl $(chip_common)

$(C)/2_pdn.odb: $(C)/2_pdn.stamp
	@echo "flow: chip power grid"
	$(chip_openroad) $(chip_level)/pdn.tcl > $(C)/logs/2_pdn.log 2>&1 || (tail -20 $(C)/logs/2_pdn.log; exit 1)
	@grep "pad straps" $(C)/logs/2_pdn.log
	@tail -1 $(C)/logs/2_pdn.log

# Signal routing
$(C)/3_route.stamp: chip-force $(C)/2_pdn.odb
	@$(chip_stamp) $@ $(C)/2_pdn.odb $(chip_level)/route.tcl $(chip_common)

$(C)/3_route.odb: $(C)/3_route.stamp
	@echo "flow: chip routing"
	$(chip_openroad) $(chip_level)/route.tcl > $(C)/logs/3_route.log 2>&1 || (tail -20 $(C)/logs/3_route.log; exit 1)
	@grep -E "^flow: (nets|violations|antenna)" $(C)/logs/3_route.log
	@tail -1 $(C)/logs/3_route.log

# Final database
$(C)/final.stamp: chip-force $(C)/3_route.odb
	@$(chip_stamp) $@ $(C)/3_route.odb $(chip_level)/final.tcl $(chip_common)

$(C)/final.odb: $(C)/final.stamp
	@echo "flow: chip final database"
	$(chip_openroad) $(chip_level)/final.tcl > $(C)/logs/4_final.log 2>&1 || (tail -20 $(C)/logs/4_final.log; exit 1)
	@tail -1 $(C)/logs/4_final.log

# Seal ring, fill and stream
$(C)/final.gds: $(C)/final.odb $(chip_streams) $(chip_core_gds) $(chip_level)/assemble.py
	@echo "flow: chip seal ring, fill and GDS"
	$(chip_kit_klayout) -r $(chip_scripts)/sealring.py -rd width=$$(cut -d' ' -f1 $(C)/final.die) \
	  -rd height=$$(cut -d' ' -f2 $(C)/final.die) -rd output=$(C)/sealring.gds > $(C)/logs/5_sealring.log 2>&1 \
	  || (tail -20 $(C)/logs/5_sealring.log; exit 1)
	$(chip_time) $(PYTHON_EXE) $(chip_level)/assemble.py --def $(C)/final.def --top kupa_lec --seal $(C)/sealring.gds \
	  $(addprefix --lef ,$(chip_lefs)) $(addprefix --gds ,$(chip_streams)) --block lec_core=$(chip_core_gds) \
	  --out $@ > $(C)/logs/5_gds.log 2>&1 \
	  || (tail -20 $(C)/logs/5_gds.log; exit 1)
	@grep "^assemble: \(fill\|wrote\)" $(C)/logs/5_gds.log

# Layout picture
$(CHIP_RUNS)/kupa_lec_layout.png: $(C)/final.gds $(chip_level)/layout_image.py
	@mkdir -p $(CHIP_RUNS)
	$(PYTHON_EXE) $(chip_level)/layout_image.py $< $@ 480

chip-abstract: $(chip_core_lef) $(chip_core_gds)
chip-floorplan: $(C)/1_floorplan.odb
chip-pdn: $(C)/2_pdn.odb
chip-route: $(C)/3_route.odb
chip-final: $(C)/final.odb
chip-gds: $(C)/final.gds
chip-image: $(CHIP_RUNS)/kupa_lec_layout.png
chip: chip-gds chip-image

chip-clean:
	rm -rf $(C)/core $(C)/logs $(C)/*.stamp $(C)/*.odb $(C)/final.* $(C)/sealring.gds
