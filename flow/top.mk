# Top level flow

TOP_BUILD ?= build/spr_top
TOP_CONFIG := flow/spr_top/config.mk
TOP_STAMP := flow/common/stamp.sh
TOP_PAIR_VIEWS ?= build/spr_pair/views
SRAM_VIEW_FILES := build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
# The sign-off copy keeps the kit's slew limits; the flow's stamps do not read it.
SRAM_SIGNOFF_LIB := build/views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# Run the flow's make with the top configuration
# The caller's make flags stay out, so that its variables cannot leak into the flow's.
top_orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) PAIR_VIEWS=$(abspath $(TOP_PAIR_VIEWS)) TOP_BUILD=$(abspath $(TOP_BUILD))

# Run one top stage script with the flow's settings
top_stage = QT_QPA_PLATFORM=offscreen $(call top_orfs) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/flow/spr_top/$(2).tcl

.PHONY: sram-views spr_top-synth spr_top-floorplan spr_top-place spr_top-cts spr_top-groute spr_top-droute spr_top-eco
.PHONY: spr_top-final spr_top-gds spr_top-check spr_top-picture top-stamp-force

sram-views: $(SRAM_VIEW_FILES) $(SRAM_SIGNOFF_LIB)
spr_top-synth: $(TOP_BUILD)/1_synth.v
spr_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
spr_top-place: $(TOP_BUILD)/3_place.odb
spr_top-cts: $(TOP_BUILD)/4_cts.odb
spr_top-groute: $(TOP_BUILD)/5_groute.odb
spr_top-droute: $(TOP_BUILD)/6_droute.odb
spr_top-eco: $(TOP_BUILD)/6_eco.odb
spr_top-final: $(TOP_BUILD)/7_final.odb
spr_top-gds: $(TOP_BUILD)/7_final.gds

# Stage inputs
TOP_VIEWS := $(SRAM_VIEW_FILES) $(TOP_PAIR_VIEWS)/spr_pair.lef \
  $(TOP_PAIR_VIEWS)/spr_pair_typ.lib $(TOP_PAIR_VIEWS)/spr_pair_slow.lib $(TOP_PAIR_VIEWS)/spr_pair_fast.lib
TOP_COMMON := $(TOP_CONFIG) flow/spr_top/load.tcl sdc/spr_top.sdc $(TOP_VIEWS)
TOP_SYNTH_INPUTS := $(filter-out rtl/spr_pair%,$(sort $(wildcard rtl/*.sv))) $(TOP_CONFIG) sdc/spr_top.sdc $(SRAM_VIEW_FILES) \
  $(TOP_PAIR_VIEWS)/spr_pair_typ.lib
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/1_synth.v flow/spr_top/floorplan.tcl flow/spr_top/pins.tcl $(TOP_COMMON)
TOP_PLACE_INPUTS := $(TOP_BUILD)/2_floorplan.odb flow/spr_top/place.tcl flow/spr_top/repeaters.tcl flow/spr_top/groups.tcl flow/spr_top/pins.tcl flow/common/scan.tcl flow/spr_top/scan_halves.tcl $(TOP_COMMON)
TOP_CTS_INPUTS := $(TOP_BUILD)/3_place.odb flow/spr_top/cts.tcl flow/spr_top/memory_drivers.tcl flow/spr_top/trunk.tcl flow/spr_top/groups.tcl flow/common/clock_sinks.tcl $(TOP_COMMON)
TOP_GROUTE_INPUTS := $(TOP_BUILD)/4_cts.odb flow/spr_top/groute.tcl flow/spr_top/antennas.tcl flow/spr_top/pin_buffers.tcl flow/spr_top/diode_fences.tcl flow/spr_top/macro_crossings.tcl flow/spr_top/repeaters.tcl flow/spr_top/groups.tcl flow/spr_top/macro_cover.tcl flow/spr_top/cuts.tcl $(TOP_COMMON)
TOP_DROUTE_INPUTS := $(TOP_BUILD)/5_groute.odb flow/spr_top/droute.tcl $(TOP_COMMON)
TOP_ECO_INPUTS := $(TOP_BUILD)/6_droute.odb flow/spr_top/eco.tcl flow/spr_top/antennas.tcl flow/spr_top/extract.tcl flow/spr_top/groups.tcl flow/spr_top/macro_cover.tcl $(TOP_COMMON)
TOP_FINAL_INPUTS := $(TOP_BUILD)/6_eco.odb flow/spr_top/final.tcl $(TOP_COMMON)
TOP_GDS_INPUTS := $(TOP_BUILD)/7_final.odb $(TOP_CONFIG)

# Write the SRAM run-time views
$(SRAM_VIEW_FILES) $(SRAM_SIGNOFF_LIB) &: flow/common/sram_views.tcl
	tclsh flow/common/sram_views.tcl build/views

# Stamp each stage's inputs by content
# The partition's views come from its own flow, which writes all of them with the typical one last.
$(TOP_BUILD)/stamps/synth.sha: $(TOP_SYNTH_INPUTS) top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_SYNTH_INPUTS)
$(TOP_BUILD)/stamps/floorplan.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_FLOORPLAN_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_FLOORPLAN_INPUTS)
$(TOP_BUILD)/stamps/place.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_PLACE_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_PLACE_INPUTS)
$(TOP_BUILD)/stamps/cts.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_CTS_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_CTS_INPUTS)
$(TOP_BUILD)/stamps/groute.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_GROUTE_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_GROUTE_INPUTS)
$(TOP_BUILD)/stamps/droute.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_DROUTE_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_DROUTE_INPUTS)
$(TOP_BUILD)/stamps/eco.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_ECO_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_ECO_INPUTS)
$(TOP_BUILD)/stamps/final.sha: $(filter-out $(TOP_PAIR_VIEWS)/%,$(TOP_FINAL_INPUTS)) $(TOP_PAIR_VIEWS)/spr_pair_typ.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_FINAL_INPUTS)
# The partition's layout is stamped but not built from here, since its own flow may be running.
$(TOP_BUILD)/stamps/gds.sha: $(TOP_GDS_INPUTS) top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_GDS_INPUTS) build/spr_pair/9_final.gds

# Synthesize with the flow's scripts
# The stamp already decided that synthesis must run, so the flow's own results are cleared first.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.sha
	$(call top_orfs) clean_synth do-yosys-canonicalize do-yosys
	cp $(TOP_BUILD)/orfs/results/sky130hd/spr_top/base/1_2_yosys.v $@
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/orfs/reports/sky130hd/spr_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt

# Run the top stages
# Each stage script writes its database last, so a failed stage leaves none behind.
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	$(call top_stage,2_floorplan,floorplan)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	$(call top_stage,3_place,place)
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts.sha
	$(call top_stage,4_cts,cts)
$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/stamps/groute.sha
	$(call top_stage,5_groute,groute)
$(TOP_BUILD)/6_droute.odb: $(TOP_BUILD)/stamps/droute.sha
	$(call top_stage,6_droute,droute)
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/stamps/eco.sha
	$(call top_stage,6_eco,eco)
$(TOP_BUILD)/7_final.odb: $(TOP_BUILD)/stamps/final.sha
	$(call top_stage,7_final,final)

# Judge a placement at global route, without repair
# Trials stop here; the stage writes judge.odb and its reports beside the placement.
.PHONY: spr_top-judge
spr_top-judge: $(TOP_BUILD)/3_place.odb flow/spr_top/judge.tcl flow/spr_top/macro_cover.tcl flow/spr_top/cuts.tcl
	$(call top_stage,judge,judge)

# Stream the layout with the flow's klayout script
# The DEF lies in the flow's results folder, where the layer map's LEF paths start, so the signal vias stream too.
$(TOP_BUILD)/7_final.gds: $(TOP_BUILD)/stamps/gds.sha
	$(call top_orfs) do-gds
	cp $(TOP_BUILD)/orfs/results/sky130hd/spr_top/base/6_final.gds $@

# Hold the top to its outline, channel and scan targets
TOP_CHECK_DB ?= $(TOP_BUILD)/3_place.odb
spr_top-check: $(TOP_CHECK_DB)
	python3 scripts/check_floorplan.py spr_top $(TOP_CHECK_DB)

# Draw the placed and the routed top
spr_top-picture: runs/spr_top_place.png runs/spr_top_final.png
runs/spr_top_final.png: $(TOP_BUILD)/7_final.odb flow/spr_top/picture_final.tcl
	$(call top_stage,picture_final,picture_final)

runs/spr_top_place.png: $(TOP_BUILD)/3_place.odb flow/spr_top/picture.tcl
	$(call top_stage,picture,picture)
