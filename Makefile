# Kupa-LEC build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
export TMPDIR ?= /tmp

.PHONY: all test bench mutants coverage cases model-check early ci signoff clean-signoff help

all: test

help:
	@echo "make test          bench, lock and design checks, mutants (the CI test command)"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make model-check   convergence check of the reference model"
	@echo "make place         lec_core through global placement"
	@echo "make early         signoff --early on both levels"
	@echo "make ci            everything CI runs"

$(BUILD):
	mkdir -p $(BUILD)

# Model and cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/check_convergence.py

# Function checks by signoff
test: | $(BUILD)
	signoff run signoff/kupa_lec.toml --only lock,design,bench,mutants

bench: | $(BUILD)
	signoff run signoff/kupa_lec.toml --only lock,design,bench

coverage: | $(BUILD)
	signoff run signoff/kupa_lec.toml --only coverage

include flow/flow.mk

ci: test place early floorplan-check
