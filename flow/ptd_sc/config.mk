# Subcarrier partition synthesis

export DESIGN_NAME = ptd_sc
export PLATFORM = asap7

# sources, package first
RTL_DIR ?= rtl
SDC_DIR ?= constraints
export VERILOG_FILES = $(RTL_DIR)/ptd_pkg.sv $(filter-out $(RTL_DIR)/ptd_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(SDC_DIR)/ptd_sc_full.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# Keep every module, however small, so that cells carry their unit's name (sc_cmult, sc_lms and so on).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for delay at the slow corner. The stock adder map (FAx1, HAxp5) leaves the multipliers slow, so it is dropped.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941.2
