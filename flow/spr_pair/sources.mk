# Pairing partition sources

# List the package first
# slang reads every file as one compilation unit, and the units import the package.
PAIR_RTL_NAMES := spr_pkg.sv spr_clock_gate.sv spr_sync.sv spr_pair.sv \
  $(filter-out spr_pair.sv,$(notdir $(sort $(wildcard $(PAIR_RTL_DIR)/spr_pair*.sv))))
PAIR_RTL_FILES := $(addprefix $(PAIR_RTL_DIR)/,$(PAIR_RTL_NAMES))
