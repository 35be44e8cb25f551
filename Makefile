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
	@echo "make worst-paths the worst-path excerpts and pictures of both levels from their last sign-off runs"
	@echo "make formal      the proofs that the surviving top mutants change no port"
	@echo "make formal-fail-test  the same proofs on mutants that change a port, which must fail"
	@echo "make formal-compact    the proof that the router list's compaction network equals the gather of the RTL freeze"
	@echo "make memory-pin-slew  the worst slew on the memories' address and mask pins at both corners, from the routed top"
	@echo "make gds-antenna the antenna ratios of both levels' GDS, read flat with every macro's metal, gates and diffusion"
	@echo "make handoff     the hand-off views of both levels from their final databases, read back and checked"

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

# Worst-path excerpts and pictures of both levels from their last whole sign-off runs
# Generated into runs/ by scripts/worst_paths.py, flow/common/worst_path_cells.tcl and scripts/worst_path_svg.py.
# worst-paths-top takes the top's alone from another sign-off folder, named with its run, as in
# make worst-paths-top TOP_SIGNOFF_DIR=build/signoff/spr_top_lt TOP_SIGNOFF_RUN="signoff run --only timing,layout of run top-18".
TOP_SIGNOFF_DIR ?= build/signoff/spr_top
TOP_SIGNOFF_RUN ?= whole sign-off run (signoff run signoff/spr_top.toml)
.PHONY: worst-paths worst-paths-top
worst-paths: worst-paths-top
	python3 scripts/worst_paths.py "Worst paths of the partition from its whole sign-off run (signoff run signoff/spr_pair.toml), copied from the timing reports by scripts/worst_paths.py: func mode, worst setup path at ss_100C_1v60 and worst hold path at ff_n40C_1v95." \
	  build/signoff/spr_pair/timing/func/ss_100C_1v60/setup.rpt build/signoff/spr_pair/timing/func/ff_n40C_1v95/hold.rpt > runs/spr_pair_worst_paths.txt
	PICTURE_ODB=build/spr_pair/9_final.odb PICTURE_PATHS=runs/spr_pair_worst_paths.txt openroad -no_splash -exit flow/common/worst_path_cells.tcl \
	  | python3 scripts/worst_path_svg.py "Worst paths of spr_pair from its whole sign-off run" runs/spr_pair_worst_paths.svg
worst-paths-top:
	python3 scripts/worst_paths.py "Worst paths of the top from its $(TOP_SIGNOFF_RUN), copied from the timing reports by scripts/worst_paths.py: func mode, worst setup and worst hold path at ss_100C_1v60." \
	  $(TOP_SIGNOFF_DIR)/timing/func/ss_100C_1v60/setup.rpt $(TOP_SIGNOFF_DIR)/timing/func/ss_100C_1v60/hold.rpt > runs/spr_top_worst_paths.txt
	PICTURE_ODB=build/spr_top/7_final.odb PICTURE_PATHS=runs/spr_top_worst_paths.txt openroad -no_splash -exit flow/common/worst_path_cells.tcl \
	  | python3 scripts/worst_path_svg.py "Worst paths of spr_top from its $(TOP_SIGNOFF_RUN)" runs/spr_top_worst_paths.svg

# Hand-off tables for the chip integration team
# Name the run that made the databases, as in RUN="top-12 at commit 0123abc". Both read the final netlists and parasitics of both levels, the partition's from PARTITION_DIR (build/spr_pair unless set). Each target fails after writing its tables when a figure misses its limit or budget.
.PHONY: clock-table budgets-table
clock-table:
	@[ -n "$(RUN)" ] || { echo "clock-table: name the run, as in make clock-table RUN=\"top-12 at commit 0123abc\"" >&2; exit 2; }
	bash scripts/clock_arrival.sh build/checks/clock_table "$(RUN)" doc/clock_arrival.rst

budgets-table:
	@[ -n "$(RUN)" ] || { echo "budgets-table: name the run, as in make budgets-table RUN=\"top-12 at commit 0123abc\"" >&2; exit 2; }
	python3 scripts/port_budgets.py "$(RUN)" --doc doc/budgets.rst --out build/checks/port_budgets

# Memory address and mask pin slews
# The worst slew on every SRAM's addr0, addr1 and wmask0 pins at both corners, from the routed top read flat,
# against the limit in the sign-off copy of the memory view. A report: sign-off's electrical check judges the limit.
.PHONY: memory-pin-slew
memory-pin-slew:
	bash scripts/memory_pin_slew.sh build/checks/memory_pin_slew

# Layout antenna check of both levels
# Reads each level's GDS flat, macros included, which the sign-off antenna check cannot see into
# (scripts/gds_antenna.drc). It names no stage rule, so it never rebuilds a level.
.PHONY: gds-antenna gds-antenna-test
gds-antenna:
	bash scripts/gds_antenna.sh build/spr_pair/9_final.gds spr_pair build/checks/gds_antenna_spr_pair
	bash scripts/gds_antenna.sh build/spr_top/7_final.gds spr_top build/checks/gds_antenna_spr_top

# The same check on test layouts that must fail or pass
gds-antenna-test:
	bash scripts/test_gds_antenna.sh

# Hand-off views of both levels
# The target names no stage rule, so it never rebuilds a level. HANDOFF_TOP_DIR and HANDOFF_PAIR_DIR name other level folders.
HANDOFF_TOP_DIR ?= build/spr_top
HANDOFF_PAIR_DIR ?= build/spr_pair
.PHONY: handoff
handoff:
	HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_PAIR_DIR=$(HANDOFF_PAIR_DIR) bash scripts/handoff.sh build/handoff

# Mutant proofs
# Each proof compares a surviving top mutant with the design from reset, outside CI.
.PHONY: formal formal-fail-test
formal:
	bash formal/prove.sh stereo_count group_window

# The proofs of mutants that change a port must end in a counterexample
formal-fail-test:
	bash formal/prove.sh --expect-fail stereo_count_bare group_input

# Compaction proofs
# The router list's compaction network against the gather of the RTL freeze, for both of its widths.
.PHONY: formal-compact formal-compact-fail-test
formal-compact:
	bash formal/compact_equiv.sh

# A network that closes its gaps in the wrong order must end in a counterexample
formal-compact-fail-test:
	bash formal/compact_equiv.sh --expect-fail
