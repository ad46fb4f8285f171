# Dacite-PTD build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
SDC_DIR ?= constraints
BUILD ?= build
PYTHON ?= python3
PYTHON_EXE ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SC := $(BUILD)/ptd_sc
TOP := $(BUILD)/ptd_top
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

# Every stage depends on a stamp that holds a hash of its inputs and settings and is rewritten only
# when that changes, so stages rerun on content, never on dates.
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PYTHON := openroad -python -no_splash -exit
STAMP := $(PYTHON) flow/scripts/stamp.py

.PHONY: all synth-sc place-sc synth-top place-top ci-flow check-floorplan pictures clean force
all: place-sc place-top pictures check-floorplan

# kit views at the slow corner
CELL_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The platform overwrites DONT_USE_CELLS, so synthesis gets it on the command line. DFFHQx4 and
# DFFLQx4 are barred because they have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ORFS synthesis: $(call synthesize,LEVEL,EXTRA)
define synthesize
	@echo "flow: synthesis of $(1)"
	@rm -rf $(@D)/orfs && mkdir -p $(@D)/logs $(@D)/reports
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(@D)/orfs RTL_DIR=$(RTL_DIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(THREADS) \
	  "DONT_USE_CELLS=$(DONT_USE)" $(2) synth > $(@D)/logs/1_synth.log 2>&1 \
	  || { grep -i -A6 "error" $(@D)/logs/1_synth.log | head -40; exit 1; }
	@cp $(@D)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(@D)/synth.v
	@sed -n '/=== design hierarchy ===/,/ cells$$/p' $(@D)/orfs/reports/asap7/$(1)/base/synth_stat.txt \
	  > $(@D)/reports/1_synth.cells_by_module.txt
	@cat $(@D)/reports/1_synth.cells_by_module.txt
	@cp $(@D)/orfs/results/asap7/$(1)/base/1_synth.odb $@
endef

# one OpenROAD stage on the order-only database: $(call stage,ENV,COMMAND)
define stage
	@echo "flow: $(notdir $@)"
	@mkdir -p $(@D)/logs
	@env $(1) IN_ODB=$(firstword $|) OUT_ODB=$@.tmp $(2) > $(@D)/logs/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -30 $(@D)/logs/$(basename $(notdir $@)).log; exit 1; }
	@grep -h "^floorplan:\|^scan_\|^resize:\|^worst slack\|^tns" $(@D)/logs/$(basename $(notdir $@)).log || true
	@mv $@.tmp $@
endef

# stage reports, which fail the flow: $(call report,ENV,STAGE,LEGAL)
define report
	@echo "flow: reports of $(2)"
	@env $(1) IN_ODB=$(firstword $|) REPORT_DIR=$(@D) STAGE=$(2) LEGAL=$(3) $(OPENROAD) flow/scripts/report.tcl \
	  > $(@D)/../logs/$(2).report.log 2>&1 || { tail -40 $(@D)/../logs/$(2).report.log; exit 1; }
	@sed -n '/^stage /,$$p' $(@D)/../logs/$(2).report.log
	@touch $@
endef


# subcarrier partition

SC_SDC := $(SDC_DIR)/ptd_sc_full.sdc
SC_OTHER_SDC := $(SDC_DIR)/ptd_sc_half.sdc $(SDC_DIR)/ptd_sc_shift.sdc
SC_SDC_FILES := $(wildcard $(SDC_DIR)/ptd_sc_*.sdc)
SC_ENV := PLATFORM_DIR=$(PLATFORM_DIR) "LIB_FILES=$(CELL_LIBS)" "DONT_USE_CELLS=$(DONT_USE)" \
  FLOW_SDC=$(SC_SDC) "OTHER_SDC=$(SC_OTHER_SDC)"

# floorplan and placement settings
SC_FLOORPLAN := UTILIZATION=0.58 ASPECT=2.6 CORE_MARGIN=0.54 MAX_LAYER=M5 TAP_DISTANCE=25 \
  TAP_CELL=TAPCELL_ASAP7_75t_L PLACE_DENSITY=0.65
SC_PLACE := PLACE_DENSITY=0.65 SLVT_SHARE=0.33 SWAP_SLACK=100
SC_SCAN := NETLIST=$(SC)/synth.v CHAIN_FILE=$(SC)/scan_chains.txt SCAN_STRIPE=6 \
  "SCAN_CHAINS=core_clk:scan_in_core:scan_out_core ring_clk:scan_in_ring:scan_out_ring"

synth-sc: $(SC)/1_synth.odb
place-sc: $(SC)/reports/3_4_detail_place.pass $(SC)/ptd_sc.lef

$(SC)/stamps/1_synth: force
	@$(STAMP) $@ flow/ptd_sc/config.mk $(RTL_FILES) $(SC_SDC) THREADS=$(THREADS) "DONT_USE=$(DONT_USE)"
$(SC)/1_synth.odb: $(SC)/stamps/1_synth
	$(call synthesize,ptd_sc)

$(SC)/stamps/2_1_scan_swap: $(SC)/stamps/1_synth force
	@$(STAMP) $@ $< flow/scripts/scan_swap.py flow/scripts/scan_tracing.py
$(SC)/2_1_scan_swap.odb: $(SC)/stamps/2_1_scan_swap | $(SC)/1_synth.odb
	$(call stage,,$(ODB_PYTHON) flow/scripts/scan_swap.py)

$(SC)/stamps/2_2_floorplan: $(SC)/stamps/2_1_scan_swap force
	@$(STAMP) $@ $< flow/scripts/floorplan_sc.tcl $(SC_FLOORPLAN) THREADS=$(THREADS)
$(SC)/2_2_floorplan.odb: $(SC)/stamps/2_2_floorplan | $(SC)/2_1_scan_swap.odb
	$(call stage,PLATFORM_DIR=$(PLATFORM_DIR) $(SC_FLOORPLAN),$(OPENROAD) flow/scripts/floorplan_sc.tcl)

$(SC)/stamps/2_3_pdn: $(SC)/stamps/2_2_floorplan force
	@$(STAMP) $@ $< flow/scripts/pdn_sc.tcl
$(SC)/2_3_pdn.odb: $(SC)/stamps/2_3_pdn | $(SC)/2_2_floorplan.odb
	$(call stage,,$(OPENROAD) flow/scripts/pdn_sc.tcl)

$(SC)/stamps/3_1_global_place: $(SC)/stamps/2_3_pdn force
	@$(STAMP) $@ $< flow/scripts/global_place.tcl $(SC_SDC_FILES) $(SC_PLACE) THREADS=$(THREADS)
$(SC)/3_1_global_place.odb: $(SC)/stamps/3_1_global_place | $(SC)/2_3_pdn.odb
	$(call stage,$(SC_ENV) $(SC_PLACE),$(OPENROAD) flow/scripts/global_place.tcl)

$(SC)/stamps/3_2_scan_stitch: $(SC)/stamps/3_1_global_place force
	@$(STAMP) $@ $< flow/scripts/scan_stitch.py flow/scripts/scan_tracing.py $(SC_SCAN)
$(SC)/3_2_scan_stitch.odb: $(SC)/stamps/3_2_scan_stitch | $(SC)/3_1_global_place.odb
	$(call stage,$(SC_SCAN),$(ODB_PYTHON) flow/scripts/scan_stitch.py)

$(SC)/stamps/3_3_resize: $(SC)/stamps/3_2_scan_stitch force
	@$(STAMP) $@ $< flow/scripts/resize.tcl $(SC_PLACE)
$(SC)/3_3_resize.odb: $(SC)/stamps/3_3_resize | $(SC)/3_2_scan_stitch.odb
	$(call stage,$(SC_ENV) $(SC_PLACE),$(OPENROAD) flow/scripts/resize.tcl)

$(SC)/stamps/3_4_detail_place: $(SC)/stamps/3_3_resize force
	@$(STAMP) $@ $< flow/scripts/detail_place.tcl
$(SC)/3_4_detail_place.odb: $(SC)/stamps/3_4_detail_place | $(SC)/3_3_resize.odb
	$(call stage,$(SC_ENV),$(OPENROAD) flow/scripts/detail_place.tcl)

# reports after global placement (CI) and detailed placement
$(SC)/stamps/report: force
	@$(STAMP) $@ flow/scripts/report.tcl $(SC_SDC_FILES)
$(SC)/reports/3_2_scan_stitch.pass: $(SC)/stamps/3_2_scan_stitch $(SC)/stamps/report | $(SC)/3_2_scan_stitch.odb
	$(call report,$(SC_ENV),3_2_scan_stitch,0)
$(SC)/reports/3_4_detail_place.pass: $(SC)/stamps/3_4_detail_place $(SC)/stamps/report | $(SC)/3_4_detail_place.odb
	$(call report,$(SC_ENV),3_4_detail_place,1)

# abstract and slow timing view for the top
$(SC)/stamps/abstract: $(SC)/stamps/3_4_detail_place force
	@$(STAMP) $@ $< flow/scripts/abstract.tcl $(SC_SDC_FILES)
$(SC)/ptd_sc.lef: $(SC)/stamps/abstract | $(SC)/3_4_detail_place.odb
	@echo "flow: abstract of ptd_sc"
	@env $(SC_ENV) CLOCK_PORT_DRIVERS=0 IN_ODB=$(firstword $|) LEF=$@.tmp LIB=$(SC)/ptd_sc.lib \
	  $(OPENROAD) flow/scripts/abstract.tcl > $(SC)/logs/abstract.log 2>&1 || { tail -30 $(SC)/logs/abstract.log; exit 1; }
	@mv $@.tmp $@


# top level

TOP_SDC := $(SDC_DIR)/ptd_top_full.sdc
TOP_OTHER_SDC := $(SDC_DIR)/ptd_top_half.sdc $(SDC_DIR)/ptd_top_shift.sdc
TOP_SDC_FILES := $(wildcard $(SDC_DIR)/ptd_top_*.sdc)
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) "LIB_FILES=$(CELL_LIBS) $(SRAM_LIB) $(SC)/ptd_sc.lib" \
  "DONT_USE_CELLS=$(DONT_USE)" FLOW_SDC=$(TOP_SDC) "OTHER_SDC=$(TOP_OTHER_SDC)"

# floorplan and placement settings
TOP_FLOORPLAN := UTILIZATION=0.52 CHANNEL=6 SRAM_GAP=5 LOGIC_COLUMN=8 CORE_MARGIN=1.08 MACRO_HALO=1.0 MAX_LAYER=M7 \
  TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L PLACE_DENSITY=0.62
TOP_PLACE := PLACE_DENSITY=0.62 SLVT_SHARE=0.33 SWAP_SLACK=100
TOP_SCAN := NETLIST=$(TOP)/synth.v CHAIN_FILE=$(TOP)/scan_chains.txt SCAN_STRIPE=6 \
  "SCAN_CHAINS=core_clk:scan_in[0]:scan_out[0] host_clk:scan_in[1]:scan_out[1] ring_clk:scan_in[2]:scan_out[2] rx_clk_f:scan_in[3]:scan_out[3] rx_clk_h:scan_in[4]:scan_out[4]" \
  SCAN_DOMAINS=rx_clk_f+rx_clk_h=core_clk PARTITION_CHAINS=$(SC)/scan_chains.txt

synth-top: $(TOP)/1_synth.odb
place-top: $(TOP)/reports/3_4_detail_place.pass

$(TOP)/stamps/1_synth: $(SC)/stamps/abstract force
	@$(STAMP) $@ $< flow/ptd_top/config.mk $(RTL_FILES) $(TOP_SDC) THREADS=$(THREADS) "DONT_USE=$(DONT_USE)"
$(TOP)/1_synth.odb: $(TOP)/stamps/1_synth | $(SC)/ptd_sc.lef
	$(call synthesize,ptd_top,PARTITION_DIR=$(SC))

$(TOP)/stamps/2_1_scan_swap: $(TOP)/stamps/1_synth force
	@$(STAMP) $@ $< flow/scripts/scan_swap.py flow/scripts/scan_tracing.py
$(TOP)/2_1_scan_swap.odb: $(TOP)/stamps/2_1_scan_swap | $(TOP)/1_synth.odb
	$(call stage,,$(ODB_PYTHON) flow/scripts/scan_swap.py)

$(TOP)/stamps/2_2_floorplan: $(TOP)/stamps/2_1_scan_swap force
	@$(STAMP) $@ $< flow/scripts/floorplan_top.tcl $(TOP_FLOORPLAN) THREADS=$(THREADS)
$(TOP)/2_2_floorplan.odb: $(TOP)/stamps/2_2_floorplan | $(TOP)/2_1_scan_swap.odb
	$(call stage,PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_FLOORPLAN),$(OPENROAD) flow/scripts/floorplan_top.tcl)

$(TOP)/stamps/2_3_pdn: $(TOP)/stamps/2_2_floorplan force
	@$(STAMP) $@ $< flow/scripts/pdn_top.tcl
$(TOP)/2_3_pdn.odb: $(TOP)/stamps/2_3_pdn | $(TOP)/2_2_floorplan.odb
	$(call stage,,$(OPENROAD) flow/scripts/pdn_top.tcl)

$(TOP)/stamps/3_1_global_place: $(TOP)/stamps/2_3_pdn force
	@$(STAMP) $@ $< flow/scripts/global_place.tcl $(TOP_SDC_FILES) $(TOP_PLACE) THREADS=$(THREADS)
$(TOP)/3_1_global_place.odb: $(TOP)/stamps/3_1_global_place | $(TOP)/2_3_pdn.odb
	$(call stage,$(TOP_ENV) $(TOP_PLACE),$(OPENROAD) flow/scripts/global_place.tcl)

$(TOP)/stamps/3_2_scan_stitch: $(TOP)/stamps/3_1_global_place $(SC)/stamps/3_2_scan_stitch force
	@$(STAMP) $@ $(filter-out force,$^) flow/scripts/scan_stitch.py flow/scripts/scan_tracing.py $(TOP_SCAN)
$(TOP)/3_2_scan_stitch.odb: $(TOP)/stamps/3_2_scan_stitch | $(TOP)/3_1_global_place.odb
	$(call stage,$(TOP_SCAN),$(ODB_PYTHON) flow/scripts/scan_stitch.py)

$(TOP)/stamps/3_3_resize: $(TOP)/stamps/3_2_scan_stitch force
	@$(STAMP) $@ $< flow/scripts/resize.tcl $(TOP_PLACE)
$(TOP)/3_3_resize.odb: $(TOP)/stamps/3_3_resize | $(TOP)/3_2_scan_stitch.odb
	$(call stage,$(TOP_ENV) $(TOP_PLACE),$(OPENROAD) flow/scripts/resize.tcl)

$(TOP)/stamps/3_4_detail_place: $(TOP)/stamps/3_3_resize force
	@$(STAMP) $@ $< flow/scripts/detail_place.tcl
$(TOP)/3_4_detail_place.odb: $(TOP)/stamps/3_4_detail_place | $(TOP)/3_3_resize.odb
	$(call stage,$(TOP_ENV),$(OPENROAD) flow/scripts/detail_place.tcl)

$(TOP)/stamps/report: force
	@$(STAMP) $@ flow/scripts/report.tcl $(TOP_SDC_FILES)
$(TOP)/reports/3_4_detail_place.pass: $(TOP)/stamps/3_4_detail_place $(TOP)/stamps/report | $(TOP)/3_4_detail_place.odb
	$(call report,$(TOP_ENV),3_4_detail_place,1)


# checks and pictures

# CI: the partition through global placement and scan, with the flow's failure checks
ci-flow: $(SC)/reports/3_2_scan_stitch.pass
	$(ODB_PYTHON) scripts/check_floorplan.py ptd_sc $(SC)/3_2_scan_stitch.odb $(SC)/scan_chains.txt $(SC_FLOORPLAN)

check-floorplan: place-sc place-top
	$(ODB_PYTHON) scripts/check_floorplan.py ptd_sc $(SC)/3_4_detail_place.odb $(SC)/scan_chains.txt $(SC_FLOORPLAN)
	$(ODB_PYTHON) scripts/check_floorplan.py ptd_top $(TOP)/3_4_detail_place.odb $(TOP)/scan_chains.txt $(TOP_FLOORPLAN)

pictures: runs/ptd_sc_placed.png runs/ptd_top_placed.png
runs/%_placed.png: $(BUILD)/%/3_4_detail_place.odb flow/scripts/write_def.tcl flow/scripts/picture.py
	env IN_ODB=$< DEF=$(BUILD)/$*/3_4_detail_place.def $(OPENROAD) flow/scripts/write_def.tcl \
	  > $(BUILD)/$*/logs/write_def.log 2>&1
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/$*/3_4_detail_place.def $@ $(PLATFORM_DIR) \
	  $(if $(filter ptd_top,$*),$(abspath $(SC)/ptd_sc.lef))

clean:
	rm -rf $(SC) $(TOP)
