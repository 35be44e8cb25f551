# Procida-SPR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Stage rules of both levels
include flow/flow.mk
include flow/top.mk

.PHONY: help cases test signoff clean

help:
	@echo "make test        CI checks: lock, design, bench, mutants, partition flow to global placement, early checks"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make signoff     build both levels to GDS, run signoff on each and the project's own checks"

# Generated bench cases
cases:
	python3 tests/gen_cases.py

# CI checks
# The sign-off checks of the sources run beside the partition flow, then the floorplan and early checks.
test:
	bash scripts/run_tests.sh

# Full sign-off
# Every step runs, and the target fails if any of them missed.
signoff:
	TOP_PAIR_VIEWS=$(TOP_PAIR_VIEWS) bash scripts/signoff_all.sh

clean:
	rm -rf build/*
