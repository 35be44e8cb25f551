# Pairing partition flow

PAIR_BUILD := build/spr_pair
PAIR_CONFIG := flow/spr_pair/config.mk
PAIR_STAMP := flow/common/stamp.sh
PAIR_RTL_DIR := rtl
include flow/spr_pair/sources.mk

# Run one openroad stage with its log
# The stage script writes its database last, so a failed stage leaves none behind.
pair_openroad = mkdir -p $(PAIR_BUILD)/logs $(PAIR_BUILD)/reports && \
  $(3) openroad -no_splash -exit -threads 4 -log $(PAIR_BUILD)/logs/$(1).log flow/spr_pair/$(2).tcl

.PHONY: spr_pair-synth spr_pair-floorplan spr_pair-power spr_pair-scan spr_pair-place spr_pair-cts spr_pair-groute
.PHONY: spr_pair-droute spr_pair-eco spr_pair-final spr_pair-gds spr_pair-views spr_pair-views-placed spr_pair-views-cts
.PHONY: spr_pair-check spr_pair-check-test spr_pair-picture pair-stamp-force

spr_pair-synth: $(PAIR_BUILD)/1_synth.odb
spr_pair-floorplan: $(PAIR_BUILD)/2_floorplan.odb
spr_pair-power: $(PAIR_BUILD)/3_power.odb
spr_pair-scan: $(PAIR_BUILD)/4_scan.odb
spr_pair-place: $(PAIR_BUILD)/5_place.odb
spr_pair-cts: $(PAIR_BUILD)/6_cts.odb
spr_pair-groute: $(PAIR_BUILD)/7_groute.odb
spr_pair-droute: $(PAIR_BUILD)/8_droute.odb
spr_pair-eco: $(PAIR_BUILD)/8_eco.odb
spr_pair-final: $(PAIR_BUILD)/9_final.odb
spr_pair-gds: $(PAIR_BUILD)/9_final.gds
spr_pair-views: $(PAIR_BUILD)/views/spr_pair_typ.lib
spr_pair-views-placed: $(PAIR_BUILD)/views_placed/spr_pair_typ.lib
spr_pair-views-cts: $(PAIR_BUILD)/views_cts/spr_pair_typ.lib

# Stage inputs
PAIR_COMMON := flow/spr_pair/settings.tcl flow/common/checks.tcl
PAIR_SYNTH_INPUTS := $(PAIR_RTL_FILES) $(PAIR_CONFIG) flow/spr_pair/sources.mk
PAIR_FLOORPLAN_INPUTS := $(PAIR_BUILD)/1_synth.odb flow/spr_pair/floorplan.tcl $(PAIR_COMMON) \
  flow/common/corners.tcl flow/common/pins.tcl flow/common/scan.tcl sdc/spr_pair.sdc
PAIR_POWER_INPUTS := $(PAIR_BUILD)/2_floorplan.odb flow/spr_pair/power.tcl $(PAIR_COMMON)
PAIR_SCAN_INPUTS := $(PAIR_BUILD)/3_power.odb flow/spr_pair/scan.tcl $(PAIR_COMMON) flow/common/scan.tcl
PAIR_PLACE_INPUTS := $(PAIR_BUILD)/4_scan.odb flow/spr_pair/place.tcl $(PAIR_COMMON) \
  flow/common/corners.tcl flow/common/scan.tcl sdc/spr_pair.sdc
PAIR_CTS_INPUTS := $(PAIR_BUILD)/5_place.odb flow/spr_pair/cts.tcl flow/common/clock_sinks.tcl $(PAIR_COMMON) flow/common/corners.tcl sdc/spr_pair.sdc
PAIR_GROUTE_INPUTS := $(PAIR_BUILD)/6_cts.odb flow/spr_pair/groute.tcl $(PAIR_COMMON) flow/common/corners.tcl sdc/spr_pair.sdc
PAIR_DROUTE_INPUTS := $(PAIR_BUILD)/7_groute.odb flow/spr_pair/droute.tcl $(PAIR_COMMON) flow/common/corners.tcl sdc/spr_pair.sdc
PAIR_ECO_INPUTS := $(PAIR_BUILD)/8_droute.odb flow/spr_pair/eco.tcl flow/spr_pair/extract.tcl $(PAIR_COMMON) flow/common/corners.tcl sdc/spr_pair.sdc
PAIR_FINAL_INPUTS := $(PAIR_BUILD)/8_eco.odb flow/spr_pair/final.tcl $(PAIR_COMMON) flow/common/corners.tcl sdc/spr_pair.sdc
PAIR_GDS_INPUTS := $(PAIR_BUILD)/9_final.odb $(PAIR_CONFIG)
PAIR_VIEWS_PLACED_INPUTS := $(PAIR_BUILD)/5_place.odb flow/spr_pair/views.tcl flow/common/abstract_antenna.tcl $(PAIR_COMMON) sdc/spr_pair.sdc
PAIR_VIEWS_CTS_INPUTS := $(PAIR_BUILD)/6_cts.odb flow/spr_pair/views.tcl flow/common/abstract_antenna.tcl $(PAIR_COMMON) sdc/spr_pair.sdc
PAIR_VIEWS_INPUTS := $(PAIR_BUILD)/9_final.odb flow/spr_pair/views.tcl flow/common/abstract_antenna.tcl $(PAIR_COMMON) sdc/spr_pair.sdc

# Stamp each stage's inputs by content
$(PAIR_BUILD)/stamps/synth.sha: $(PAIR_SYNTH_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_SYNTH_INPUTS)
$(PAIR_BUILD)/stamps/floorplan.sha: $(PAIR_FLOORPLAN_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_FLOORPLAN_INPUTS)
$(PAIR_BUILD)/stamps/power.sha: $(PAIR_POWER_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_POWER_INPUTS)
$(PAIR_BUILD)/stamps/scan.sha: $(PAIR_SCAN_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_SCAN_INPUTS)
$(PAIR_BUILD)/stamps/place.sha: $(PAIR_PLACE_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_PLACE_INPUTS)
$(PAIR_BUILD)/stamps/cts.sha: $(PAIR_CTS_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_CTS_INPUTS)
$(PAIR_BUILD)/stamps/groute.sha: $(PAIR_GROUTE_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_GROUTE_INPUTS)
$(PAIR_BUILD)/stamps/droute.sha: $(PAIR_DROUTE_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_DROUTE_INPUTS)
$(PAIR_BUILD)/stamps/eco.sha: $(PAIR_ECO_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_ECO_INPUTS)
$(PAIR_BUILD)/stamps/final.sha: $(PAIR_FINAL_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_FINAL_INPUTS)
$(PAIR_BUILD)/stamps/gds.sha: $(PAIR_GDS_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_GDS_INPUTS)
$(PAIR_BUILD)/stamps/views_placed.sha: $(PAIR_VIEWS_PLACED_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_VIEWS_PLACED_INPUTS)
$(PAIR_BUILD)/stamps/views_cts.sha: $(PAIR_VIEWS_CTS_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_VIEWS_CTS_INPUTS)
$(PAIR_BUILD)/stamps/views.sha: $(PAIR_VIEWS_INPUTS) pair-stamp-force
	@$(PAIR_STAMP) $@ $(PAIR_VIEWS_INPUTS)

# Synthesize with the flow's scripts
# The stamp already decided that synthesis must run, so the flow's own results are cleared first. A plain make, not $(MAKE), keeps a dry run of this file from starting synthesis.
$(PAIR_BUILD)/1_synth.odb: $(PAIR_BUILD)/stamps/synth.sha
	@mkdir -p $(PAIR_BUILD)/reports
	env -u MAKEFLAGS -u MFLAGS make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(PAIR_CONFIG) clean_synth synth
	cp $(PAIR_BUILD)/orfs/results/sky130hd/spr_pair/base/1_2_yosys.v $(PAIR_BUILD)/1_synth.v
	cp $(PAIR_BUILD)/orfs/reports/sky130hd/spr_pair/base/synth_stat.txt $(PAIR_BUILD)/reports/synth_stat.txt
	cp $(PAIR_BUILD)/orfs/results/sky130hd/spr_pair/base/1_synth.odb $@

# Run the partition stages
$(PAIR_BUILD)/2_floorplan.odb: $(PAIR_BUILD)/stamps/floorplan.sha
	$(call pair_openroad,2_floorplan,floorplan)
$(PAIR_BUILD)/3_power.odb: $(PAIR_BUILD)/stamps/power.sha
	$(call pair_openroad,3_power,power)
$(PAIR_BUILD)/4_scan.odb: $(PAIR_BUILD)/stamps/scan.sha
	$(call pair_openroad,4_scan,scan)
$(PAIR_BUILD)/5_place.odb: $(PAIR_BUILD)/stamps/place.sha
	$(call pair_openroad,5_place,place)
$(PAIR_BUILD)/6_cts.odb: $(PAIR_BUILD)/stamps/cts.sha
	$(call pair_openroad,6_cts,cts)
$(PAIR_BUILD)/7_groute.odb: $(PAIR_BUILD)/stamps/groute.sha
	$(call pair_openroad,7_groute,groute)
$(PAIR_BUILD)/8_droute.odb: $(PAIR_BUILD)/stamps/droute.sha
	$(call pair_openroad,8_droute,droute)
$(PAIR_BUILD)/8_eco.odb: $(PAIR_BUILD)/stamps/eco.sha
	$(call pair_openroad,8_eco,eco)
$(PAIR_BUILD)/9_final.odb: $(PAIR_BUILD)/stamps/final.sha
	$(call pair_openroad,9_final,final)

# Stream the layout with the flow's klayout script
# The DEF lies in the flow's results folder, where the layer map's LEF paths start, so the signal vias stream too.
$(PAIR_BUILD)/9_final.gds: $(PAIR_BUILD)/stamps/gds.sha
	env -u MAKEFLAGS -u MFLAGS make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(PAIR_CONFIG) do-gds
	cp $(PAIR_BUILD)/orfs/results/sky130hd/spr_pair/base/6_final.gds $@

# Write the placed partition's views for an early start of the top
$(PAIR_BUILD)/views_placed/spr_pair_typ.lib: $(PAIR_BUILD)/stamps/views_placed.sha
	$(call pair_openroad,views_placed_slow,views,VIEW_STAGE=place VIEW_CORNER=slow)
	$(call pair_openroad,views_placed_fast,views,VIEW_STAGE=place VIEW_CORNER=fast)
	$(call pair_openroad,views_placed_typ,views,VIEW_STAGE=place VIEW_CORNER=typ)

# Write the partition's views from its clock trees, for a top that starts before the partition is routed
# They carry the trees' insertion delay on estimated wires.
$(PAIR_BUILD)/views_cts/spr_pair_typ.lib: $(PAIR_BUILD)/stamps/views_cts.sha
	$(call pair_openroad,views_cts_slow,views,VIEW_STAGE=cts VIEW_CORNER=slow)
	$(call pair_openroad,views_cts_fast,views,VIEW_STAGE=cts VIEW_CORNER=fast)
	$(call pair_openroad,views_cts_typ,views,VIEW_STAGE=cts VIEW_CORNER=typ)

# Write one timing view per corner, each in its own session
# The typical view comes last, so it stands for the whole set.
$(PAIR_BUILD)/views/spr_pair_typ.lib: $(PAIR_BUILD)/stamps/views.sha
	$(call pair_openroad,views_slow,views,VIEW_CORNER=slow)
	$(call pair_openroad,views_fast,views,VIEW_CORNER=fast)
	$(call pair_openroad,views_typ,views,VIEW_CORNER=typ)

# Hold the placed partition to the floorplan and scan targets
PAIR_CHECK_DB ?= $(PAIR_BUILD)/5_place.odb
spr_pair-check: $(PAIR_CHECK_DB)
	python3 scripts/check_floorplan.py spr_pair $(PAIR_CHECK_DB)

# Show the floorplan check failing on a bad setting
spr_pair-check-test: $(PAIR_BUILD)/5_place.odb
	sh scripts/test_check_floorplan.sh $(PAIR_BUILD)/5_place.odb

# Draw the placed and the routed partition
spr_pair-picture: runs/spr_pair_place.png runs/spr_pair_final.png
runs/spr_pair_final.png: $(PAIR_BUILD)/9_final.odb flow/spr_pair/picture_final.tcl
	$(call pair_openroad,picture_final,picture_final,QT_QPA_PLATFORM=offscreen)
runs/spr_pair_place.png: $(PAIR_BUILD)/5_place.odb flow/spr_pair/picture.tcl
	$(call pair_openroad,picture,picture,QT_QPA_PLATFORM=offscreen)
