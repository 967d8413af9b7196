# Physical flow of the chip kupa_lec64

CHIP64_BUILD ?= build/kupa_lec64
CHIP64_THREADS ?= 4
CHIP64_RUNS ?= runs
CHIP64_JSON ?= designs/kupa_lec64.json
CORE64_BUILD ?= build/lec_core64
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# Name every variable apart from flow/kupa_lec.mk's
# Both files are read into one make run, where a recipe expands its variables only when it runs, so a shared name
# would send Kupa-LEC's stages into this build.
C64 := $(CHIP64_BUILD)
chip64_level := flow/kupa_lec64
chip64_parent := flow/kupa_lec
chip64_common := flow/common/kit.tcl flow/common/derived.tcl $(chip64_level)/settings.tcl $(chip64_parent)/settings.tcl
chip64_stamp := bash flow/common/stamp.sh
chip64_time := /usr/bin/time -f "flow: %e s"

# Synthesis of the pad ring
# The partition is read as a black box, so only its ports reach the chip's netlist.
chip64_rtl = $(if $(wildcard $(CHIP64_JSON)),$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHIP64_JSON)))

$(C64)/synth.stamp: chip64-force
	@test -f $(CHIP64_JSON) || (echo "flow: ERROR no file list $(CHIP64_JSON)"; exit 1)
	@$(chip64_stamp) $@ $(CHIP64_JSON) $(chip64_rtl) $(chip64_level)/synth.tcl $(chip64_parent)/synth.tcl \
	  flow/common/derived.tcl

$(C64)/synth.v: $(C64)/synth.stamp
	@mkdir -p $(C64)
	@echo "flow: synthesis of kupa_lec64"
	FLOW_BUILD=$(C64) FLOW_JSON=$(CHIP64_JSON) $(chip64_time) $(YOSYS) -c $(chip64_level)/synth.tcl > $(C64)/synth.log 2>&1 \
	  || (tail -20 $(C64)/synth.log; exit 1)
	@tail -1 $(C64)/synth.log

# Views of the partition
# The partition's own abstract and GDS are used once they exist. Until then an abstract is written from its
# latest database, and a GDS of that abstract's pins stands in for its layout. Either can be named on the command
# line (CHIP64_CORE_LEF=build/kupa_lec64/core/lec_core64.lef selects the provisional abstract).
CHIP64_CORE_LEF ?= $(firstword $(wildcard $(CORE64_BUILD)/views/lec_core64_abstract.lef) $(C64)/core/lec_core64.lef)
CHIP64_CORE_GDS ?= $(firstword $(wildcard $(CORE64_BUILD)/final.gds) $(C64)/core/lec_core64.gds)

# Find the partition's latest database
# The newer of the two is taken, since a rerun of the partition leaves the later stage's old database in place.
chip64_core_odbs = $(wildcard $(CORE64_BUILD)/4_pdn.odb $(CORE64_BUILD)/5_2_detail_place.odb)
chip64_core_odb = $(if $(chip64_core_odbs),$(firstword $(shell ls -t $(chip64_core_odbs))))

chip64_env := FLOW_BUILD=$(C64) CHIP_CORE_LEF=$(CHIP64_CORE_LEF) TMPDIR=/tmp
chip64_openroad := $(chip64_env) $(chip64_time) $(OPENROAD) -exit -no_init -threads $(CHIP64_THREADS)
chip64_kit_klayout := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
chip64_scripts := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
chip64_streams := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
chip64_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(CHIP64_CORE_LEF)

.PHONY: chip64 chip64-synth chip64-abstract chip64-floorplan chip64-pdn chip64-route chip64-final chip64-gds \
  chip64-image chip64-bond chip64-clean chip64-force

# Provisional abstract and GDS of the partition
$(C64)/core/lec_core64.stamp: chip64-force
	@test -n "$(chip64_core_odb)" || (echo "flow: ERROR no database of lec_core64 in $(CORE64_BUILD)"; exit 1)
	@$(chip64_stamp) $@ $(chip64_core_odb) $(chip64_level)/abstract.tcl $(chip64_parent)/abstract.tcl

$(C64)/core/lec_core64.lef: $(C64)/core/lec_core64.stamp
	@mkdir -p $(C64)/logs
	@echo "flow: provisional abstract of lec_core64"
	FLOW_BUILD=$(C64) CHIP_CORE_ODB=$(chip64_core_odb) CHIP_CORE_LEF=$@ $(OPENROAD) -exit -no_init -threads 1 \
	  $(chip64_level)/abstract.tcl > $(C64)/logs/0_abstract.log 2>&1 || (tail -20 $(C64)/logs/0_abstract.log; exit 1)
	@tail -1 $(C64)/logs/0_abstract.log

$(C64)/core/lec_core64.gds: $(C64)/core/lec_core64.lef $(chip64_level)/core_placeholder.py
	$(PYTHON_EXE) $(chip64_level)/core_placeholder.py $< $@

# Floorplan and pad ring
$(C64)/1_floorplan.stamp: chip64-force $(C64)/synth.v $(CHIP64_CORE_LEF)
	@$(chip64_stamp) $@ $(C64)/synth.v $(CHIP64_CORE_LEF) $(chip64_level)/floorplan.tcl $(chip64_parent)/floorplan.tcl \
	  $(chip64_common)

$(C64)/1_floorplan.odb: $(C64)/1_floorplan.stamp
	@mkdir -p $(C64)/logs $(C64)/reports
	@echo "flow: chip floorplan and pad ring"
	$(chip64_openroad) $(chip64_level)/floorplan.tcl > $(C64)/logs/1_floorplan.log 2>&1 \
	  || (tail -20 $(C64)/logs/1_floorplan.log; exit 1)
	@grep "^flow: partition" $(C64)/logs/1_floorplan.log
	@tail -1 $(C64)/logs/1_floorplan.log

# Power grid
$(C64)/2_pdn.stamp: chip64-force $(C64)/1_floorplan.odb
	@$(chip64_stamp) $@ $(C64)/1_floorplan.odb $(chip64_level)/pdn.tcl $(chip64_parent)/pdn.tcl $(chip64_common)

$(C64)/2_pdn.odb: $(C64)/2_pdn.stamp
	@echo "flow: chip power grid"
	$(chip64_openroad) $(chip64_level)/pdn.tcl > $(C64)/logs/2_pdn.log 2>&1 || (tail -20 $(C64)/logs/2_pdn.log; exit 1)
	@grep "pad straps" $(C64)/logs/2_pdn.log
	@tail -1 $(C64)/logs/2_pdn.log

# Signal routing
$(C64)/3_route.stamp: chip64-force $(C64)/2_pdn.odb
	@$(chip64_stamp) $@ $(C64)/2_pdn.odb $(chip64_level)/route.tcl $(chip64_parent)/route.tcl $(chip64_common)

$(C64)/3_route.odb: $(C64)/3_route.stamp
	@echo "flow: chip routing"
	$(chip64_openroad) $(chip64_level)/route.tcl > $(C64)/logs/3_route.log 2>&1 || (tail -20 $(C64)/logs/3_route.log; exit 1)
	@grep -E "^flow: (nets|violations|antenna)" $(C64)/logs/3_route.log
	@tail -1 $(C64)/logs/3_route.log

# Final database
$(C64)/final.stamp: chip64-force $(C64)/3_route.odb
	@$(chip64_stamp) $@ $(C64)/3_route.odb $(chip64_level)/final.tcl $(chip64_parent)/final.tcl $(chip64_common)

$(C64)/final.odb: $(C64)/final.stamp
	@echo "flow: chip final database"
	$(chip64_openroad) $(chip64_level)/final.tcl > $(C64)/logs/4_final.log 2>&1 || (tail -20 $(C64)/logs/4_final.log; exit 1)
	@tail -1 $(C64)/logs/4_final.log

# Seal ring, fill and stream
# Kupa-LEC's assembly script serves unchanged, since it takes the top and the partition by name.
$(C64)/final.gds: $(C64)/final.odb $(chip64_streams) $(CHIP64_CORE_GDS) $(chip64_parent)/assemble.py
	@echo "flow: chip seal ring, fill and GDS"
	$(chip64_kit_klayout) -r $(chip64_scripts)/sealring.py -rd width=$$(cut -d' ' -f1 $(C64)/final.die) \
	  -rd height=$$(cut -d' ' -f2 $(C64)/final.die) -rd output=$(C64)/sealring.gds > $(C64)/logs/5_sealring.log 2>&1 \
	  || (tail -20 $(C64)/logs/5_sealring.log; exit 1)
	$(chip64_time) $(PYTHON_EXE) $(chip64_parent)/assemble.py --def $(C64)/final.def --top kupa_lec64 \
	  --seal $(C64)/sealring.gds $(addprefix --lef ,$(chip64_lefs)) $(addprefix --gds ,$(chip64_streams)) \
	  --block lec_core64=$(CHIP64_CORE_GDS) --out $@ > $(C64)/logs/5_gds.log 2>&1 \
	  || (tail -20 $(C64)/logs/5_gds.log; exit 1)
	@grep "^assemble: \(fill\|wrote\)" $(C64)/logs/5_gds.log

# Layout picture
$(CHIP64_RUNS)/kupa_lec64_layout.png: $(C64)/final.gds $(chip64_parent)/layout_image.py
	@mkdir -p $(CHIP64_RUNS)
	$(PYTHON_EXE) $(chip64_parent)/layout_image.py $< $@ 480

# Bond check on the 7 x 7 mm frame
# It also rewrites the derivative's generated block at the end of the pad document.
chip64-bond: $(C64)/final.odb
	$(PYTHON_EXE) scripts/bond_diagram.py --chip kupa_lec64 --def $(C64)/final.def \
	  --png $(CHIP64_RUNS)/kupa_lec64_bond.png

chip64-synth: $(C64)/synth.v
chip64-abstract: $(CHIP64_CORE_LEF) $(CHIP64_CORE_GDS)
chip64-floorplan: $(C64)/1_floorplan.odb
chip64-pdn: $(C64)/2_pdn.odb
chip64-route: $(C64)/3_route.odb
chip64-final: $(C64)/final.odb
chip64-gds: $(C64)/final.gds
chip64-image: $(CHIP64_RUNS)/kupa_lec64_layout.png
chip64: chip64-gds chip64-image

chip64-clean:
	rm -rf $(C64)/core $(C64)/logs $(C64)/*.stamp $(C64)/*.odb $(C64)/final.* $(C64)/sealring.gds
