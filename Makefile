# Kupa-LEC build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
export TMPDIR ?= /tmp

.PHONY: all test test-select test-select-function test-select-proofs test-reframe test-64 test-64-function \
  test-64-proofs test-proofs sources function-history bench mutants mutant-equiv coverage cases cases-check model-check place floorplan-check chip-synth early ci help

all: test

help:
	@echo "make test          lock, design, bench, mutants and coverage of the newest release (the CI test command)"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make model-check   convergence check of the reference model"
	@echo "make place         lec_core through global placement"
	@echo "make early         signoff --early on both levels"
	@echo "make cases-check   compare tests/cases with the reference model"
	@echo "make ci            everything CI runs"

$(BUILD):
	mkdir -p $(BUILD)

# Model and cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --out tests/cases --check

model-check:
	$(PYTHON) model/check_convergence.py

# Function checks by signoff
# make test checks the newest release, 1.5, on its patched copy of the sources, with the fixed subset of its sweeps
# that its bench runs. The earlier releases' benches, mutants and proofs and the full sweeps run in make signoff, each
# release on its own sources. Each run has a folder of its own, since a run empties its folder.
SIGNOFF_FUNCTION_JOBS ?= 14
SELECT_FUNCTION_JOBS ?= $(SIGNOFF_FUNCTION_JOBS)
LEC64_FUNCTION_JOBS ?= $(SIGNOFF_FUNCTION_JOBS)

# Split the cores by the draws' run times, since Kupa-LEC-64's bench and draw run about a third longer than release
# 1.5's, and run the proofs, which take one core, beside them
test: | $(BUILD)
	$(PYTHON) model/gen_cases.py --out tests/cases --check
	$(MAKE) --no-print-directory -j 3 test-select-function test-64-function test-proofs SELECT_FUNCTION_JOBS=6 \
	  LEC64_FUNCTION_JOBS=8

test-select: test-select-function test-select-proofs

test-select-function: select-src | $(BUILD)
	signoff run signoff/kupa_lec_select.toml --only lock,design,bench,mutants,coverage -j $(SELECT_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec_select.function

test-select-proofs: select-src | $(BUILD)
	bash scripts/mutant_equiv.sh 1.5

test-reframe: | $(BUILD)
	signoff run signoff/kupa_lec_reframe.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec_reframe.function
	bash scripts/mutant_equiv.sh 1.4

# Kupa-LEC-64's function: its cases come from release 1.4's patched model at 512 taps
test-64: test-64-function test-64-proofs

test-64-function: select-src | $(BUILD)
	$(PYTHON) build/reframe/src/model/gen_cases.py --taps 512 --out tests/cases/taps512 --check
	signoff run signoff/kupa_lec64.toml --only lock,design,bench,mutants,coverage -j $(LEC64_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec64.function

test-64-proofs: select-src | $(BUILD)
	bash scripts/taps_equiv.sh
	bash scripts/mutant_equiv.sh 64

# Proofs of both parts, one after the other
test-proofs: test-select-proofs test-64-proofs
.NOTPARALLEL: test-proofs

# Patched copies of the sources of releases 1.1 to 1.5
sources: bypass-src spares-src overrun-src reframe-src select-src
	@echo "sources: PASS"

# Benches, mutants and proofs of releases 1.0 to 1.4, each on its own sources
function-history: | $(BUILD)
	signoff run signoff/kupa_lec.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec.function
	bash scripts/mutant_equiv.sh 1.0
	$(MAKE) --no-print-directory bypass-src
	bash scripts/mutant_equiv.sh 1.1
	signoff run signoff/kupa_lec_bypass.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec_bypass.function
	$(MAKE) --no-print-directory spares-src
	bash scripts/mutant_equiv.sh 1.2
	signoff run signoff/kupa_lec_spares.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec_spares.function
	$(MAKE) --no-print-directory overrun-src
	bash scripts/mutant_equiv.sh 1.3
	signoff run signoff/kupa_lec_overrun.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out build/signoff/kupa_lec_overrun.function
	$(MAKE) --no-print-directory overrun-bench-probe
	$(MAKE) --no-print-directory overrun-issue-probe
	$(MAKE) --no-print-directory reframe-src
	$(MAKE) --no-print-directory test-reframe
	@echo "function-history: PASS"

bench: | $(BUILD)
	signoff run signoff/kupa_lec.toml --only lock,design,bench --out build/signoff/kupa_lec.bench

coverage: | $(BUILD)
	signoff run signoff/kupa_lec.toml --only coverage --out build/signoff/kupa_lec.coverage

# Proofs of the equivalent chip mutants listed in mutants/mutants.csv, on each release's modules
mutant-equiv: | $(BUILD)
	bash scripts/mutant_equiv.sh 1.0
	$(MAKE) --no-print-directory bypass-src
	bash scripts/mutant_equiv.sh 1.1
	$(MAKE) --no-print-directory spares-src
	bash scripts/mutant_equiv.sh 1.2
	$(MAKE) --no-print-directory overrun-src
	bash scripts/mutant_equiv.sh 1.3
	$(MAKE) --no-print-directory reframe-src
	bash scripts/mutant_equiv.sh 1.4
	$(MAKE) --no-print-directory select-src
	bash scripts/mutant_equiv.sh 1.5
	bash scripts/mutant_equiv.sh 64

include flow/flow.mk
include flow/floorplan_image.mk

# Flow of lec_core through placement, with its checks
place: flow-place

floorplan-check: flow-check

# Chip-level netlist (pads around the partition)
build/kupa_lec/synth.v: design.json flow/kupa_lec/synth.tcl $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	@mkdir -p build/kupa_lec
	FLOW_BUILD=build/kupa_lec $(YOSYS) -c flow/kupa_lec/synth.tcl > build/kupa_lec/synth.log 2>&1 || (tail -20 build/kupa_lec/synth.log; exit 1)

chip-synth: build/kupa_lec/synth.v

# Constraints and taps of both levels before routing
early: flow-place build/kupa_lec/synth.v
	signoff run signoff/lec_core.toml --early build/lec_core/5_3_scan.odb -j 8 --out build/signoff/lec_core.early
	signoff run signoff/kupa_lec.toml --early build/kupa_lec/synth.v -j 8 --out build/signoff/kupa_lec.early

ci:
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory -j 2 floorplan-check lec64-check FLOW_THREADS=7
	$(MAKE) --no-print-directory -j 2 early early-64
	$(MAKE) --no-print-directory antenna-probe

# Physical flow of lec_core to GDS and views, and of the chip around it
lec_core: flow-final

include flow/kupa_lec.mk
include flow/lec64.mk
include scripts/checks.mk
include tb/sims.mk
include eco/eco.mk
include eco/select.mk

# Build of every release and full sign-off of the newest
# Each release is built from its committed files, releases 1.0 to 1.4 are compared with their recorded databases,
# and release 1.5 is signed off at both levels at the release bars, with the project's own checks.
# scripts/signoff_all.sh orders the steps, runs the independent ones side by side and writes the summary. The
# *-run targets sign off what is already built and never rebuild it; those of releases 1.0 and 1.1 rerun their
# sign-off.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff-lec_core-run:
	signoff run signoff/lec_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/lec_core

signoff-kupa_lec-run:
	signoff run signoff/kupa_lec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kupa_lec

signoff-lec_core-release:
	signoff run signoff/lec_core.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/lec_core.release

signoff-kupa_lec-release:
	signoff run signoff/kupa_lec.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/kupa_lec.release

signoff-lec_core: flow-final
	$(MAKE) --no-print-directory signoff-lec_core-run

signoff-kupa_lec: flow-final chip
	$(MAKE) --no-print-directory signoff-kupa_lec-run

signoff: | $(BUILD)
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh

# Databases of releases 1.0 to 1.3 against the checksums recorded at their release
release-checksums:
	grep -v '^#' signoff/release_checksums.sha256 | sha256sum --check --strict

# Hand-off views of both levels of each release
# The views must match what the last sign-off of each level read, so run each release's sign-off first. make signoff
# signs off release 1.5 only, and make handoff-select collects its views after it.
handoff-spares: spares-chip
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.2 --out $(BUILD)/handoff/1.2

handoff-overrun: overrun-chip
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.3 --out $(BUILD)/handoff/1.3

handoff-reframe: reframe-chip
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.4 --out $(BUILD)/handoff/1.4

handoff-select: select-chip
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.5 --out $(BUILD)/handoff/1.5

handoff: flow-final chip bypass-chip spares-chip overrun-chip reframe-chip select-chip
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.0 --out $(BUILD)/handoff/1.0
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.1 --out $(BUILD)/handoff/1.1
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.2 --out $(BUILD)/handoff/1.2
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.3 --out $(BUILD)/handoff/1.3
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.4 --out $(BUILD)/handoff/1.4
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --release 1.5 --out $(BUILD)/handoff/1.5

.PHONY: lec_core signoff signoff-lec_core signoff-kupa_lec signoff-lec_core-run signoff-kupa_lec-run signoff-lec_core-release \
  signoff-kupa_lec-release handoff handoff-spares handoff-overrun handoff-reframe handoff-select release-checksums
