# Dacite-PTD build

THREADS ?= 8
SC_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
SDC_DIR ?= constraints
BUILD ?= build
PYTHON ?= python3
PYTHON_EXE ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SC := $(BUILD)/ptd_sc
TOP := $(BUILD)/ptd_top

# Each level runs at its own fixed thread count, because runs repeat exactly only at one count.
$(SC)/%: LEVEL_THREADS = $(SC_THREADS)
$(TOP)/%: LEVEL_THREADS = $(TOP_THREADS)
runs/%: LEVEL_THREADS = $(THREADS)
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
include flow/ptd_sc/sources.mk
SC_RTL_FILES := $(addprefix $(RTL_DIR)/,$(SC_SOURCES))

# Every stage depends on a stamp that holds a hash of its inputs and settings and is rewritten only
# when that changes, so stages rerun on content, never on dates.
OPENROAD = openroad -no_init -no_splash -threads $(LEVEL_THREADS) -exit
ODB_PYTHON := openroad -python -no_splash -exit
STAMP := $(PYTHON) flow/scripts/stamp.py

.PHONY: all synth-sc place-sc route-sc views-sc synth-top place-top route-top views-top signoff ci-flow check-floorplan clock-table handoff pictures clean force
all: route-sc views-sc route-top views-top pictures check-floorplan

# kit views at the slow corner
CELL_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
# The kit ships a second, later SIMPLE RVT view at FF. The one dated with the other views is used.
FAST_CELL_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*.lib*))))
TYPICAL_CELL_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The platform overwrites DONT_USE_CELLS, so synthesis gets it on the command line. DFFHQx4 and
# DFFLQx4 are barred because they have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ORFS synthesis: $(call synthesize,LEVEL,EXTRA)
define synthesize
	@echo "flow: synthesis of $(1)"
	@rm -rf $(@D)/orfs && mkdir -p $(@D)/logs $(@D)/reports
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(@D)/orfs RTL_DIR=$(RTL_DIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(LEVEL_THREADS) \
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

# GDS by KLayout from the final DEF: $(call stream,LEVEL,EXTRA_LEFS EXTRA_GDS)
define stream
	@echo "flow: GDS of $(1)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) $(filter %.lef,$(2)) --reference-dir $(@D) \
	  > $(@D)/logs/klayout_tech.log 2>&1
	@env GDS_ALLOW_EMPTY='fakeregfile.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(@D)/final.def -rd "in_files=$(KIT_GDS) $(filter %.gds,$(2))" -rd seal_file= \
	  -rd out_file=$(@D)/stream.tmp.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1 || { tail -30 $(@D)/logs/gds.log; exit 1; }
	@grep -i "error\|missing\|warn" $(@D)/logs/gds.log | head -20 || true
	@mv $(@D)/stream.tmp.gds $@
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
SC_PLACE := PLACE_DENSITY=0.65 SLVT_SHARE=0.33 SWAP_SLACK=100 FREE_INPUTS=scan_en
SC_SCAN := NETLIST=$(SC)/synth.v CHAIN_FILE=$(SC)/scan_chains.txt SCAN_STRIPE=6 \
  "SCAN_CHAINS=core_clk:scan_in_core:scan_out_core ring_clk:scan_in_ring:scan_out_ring"

synth-sc: $(SC)/1_synth.odb
place-sc: $(SC)/reports/3_4_detail_place.pass $(SC)/trial/ptd_sc.lef

$(SC)/stamps/1_synth: force
	@$(STAMP) $@ flow/ptd_sc/config.mk flow/ptd_sc/sources.mk $(SC_RTL_FILES) $(SC_SDC) THREADS=$(LEVEL_THREADS) "DONT_USE=$(DONT_USE)"
$(SC)/1_synth.odb: $(SC)/stamps/1_synth
	$(call synthesize,ptd_sc)

$(SC)/stamps/2_1_scan_swap: $(SC)/stamps/1_synth force
	@$(STAMP) $@ $< flow/scripts/scan_swap.py flow/scripts/scan_tracing.py
$(SC)/2_1_scan_swap.odb: $(SC)/stamps/2_1_scan_swap | $(SC)/1_synth.odb
	$(call stage,,$(ODB_PYTHON) flow/scripts/scan_swap.py)

$(SC)/stamps/2_2_floorplan: $(SC)/stamps/2_1_scan_swap force
	@$(STAMP) $@ $< flow/scripts/floorplan_sc.tcl $(SC_FLOORPLAN) THREADS=$(LEVEL_THREADS)
$(SC)/2_2_floorplan.odb: $(SC)/stamps/2_2_floorplan | $(SC)/2_1_scan_swap.odb
	$(call stage,PLATFORM_DIR=$(PLATFORM_DIR) $(SC_FLOORPLAN),$(OPENROAD) flow/scripts/floorplan_sc.tcl)

$(SC)/stamps/2_3_pdn: $(SC)/stamps/2_2_floorplan force
	@$(STAMP) $@ $< flow/scripts/pdn_sc.tcl
$(SC)/2_3_pdn.odb: $(SC)/stamps/2_3_pdn | $(SC)/2_2_floorplan.odb
	$(call stage,,$(OPENROAD) flow/scripts/pdn_sc.tcl)

$(SC)/stamps/3_1_global_place: $(SC)/stamps/2_3_pdn force
	@$(STAMP) $@ $< flow/scripts/global_place.tcl $(SC_SDC_FILES) $(SC_PLACE) THREADS=$(LEVEL_THREADS)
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

# Trial abstract and slow timing view from the placed database. They let the top's synthesis start
# before the partition is routed (make synth-top PARTITION_VIEWS=trial, as in CI).
$(SC)/stamps/trial: $(SC)/stamps/3_4_detail_place force
	@$(STAMP) $@ $< flow/scripts/abstract.tcl $(SC_SDC_FILES)
$(SC)/trial/ptd_sc.lef: $(SC)/stamps/trial | $(SC)/3_4_detail_place.odb
	@echo "flow: trial abstract of ptd_sc"
	@mkdir -p $(@D)
	@env $(SC_ENV) CLOCK_PORT_DRIVERS=0 "CLOCK_PIN_TRANSITION=$(VIEW_CLOCK_TRANSITION_ptd_sc)" IN_ODB=$(firstword $|) SPEF= \
	  CORNER=slow LEF=$@.tmp LIB=$(@D)/ptd_sc.lib \
	  $(OPENROAD) flow/scripts/abstract.tcl > $(SC)/logs/trial_abstract.log 2>&1 \
	  || { tail -30 $(SC)/logs/trial_abstract.log; exit 1; }
	@mv $@.tmp $@

# clock trees, routing and finish
SC_ROUTE_ENV := $(SC_ENV) "FAST_LIB_FILES=$(FAST_CELL_LIBS)" MAX_LAYER=M5 REPORT_DIR=$(SC)/reports CLOCK_TREE_BUILT=1 FREE_INPUTS=scan_en PLACE_DISPLACEMENT=
SC_CTS := CLOCK_LAYER=M5 CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  "CTS_BUFFERS=BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=30 \
  SETUP_MARGIN=10 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=10
# The ring tree aims 16 ps below the core tree's estimated mean, because in run sc-10 the routed core
# tree came 17.3 ps before its placement estimate (194.9 to 177.6 ps at SS) and the ring tree, behind six
# delay buffers at its port, 1.0 ps (207.0 to 206.0 ps), which set the shift-mode clock skew at 36.4 ps.
SC_BALANCE := DELAY_BUFFER=BUFx4_ASAP7_75t_L BALANCE_STEP=24 BALANCE_TOLERANCE=15 MAX_DELAY_BUFFERS=20 \
  BALANCE_PORT=ring_clk BALANCE_CLOCK=ring_clk REFERENCE_CLOCK=core_clk BALANCE_OFFSET=-16
# Slew is repaired with a 10% margin on the global routes, because detailed routing took an 86-load
# net of u_lms from under the limit to 324 ps at SS and 340 ps at FF against 320 ps (run sc-9).
SC_GRT := LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=10 SLEW_MARGIN=10

route-sc: $(SC)/final.gds

$(SC)/stamps/4_1_cts: $(SC)/stamps/3_4_detail_place force
	@$(STAMP) $@ $< flow/scripts/cts.tcl $(SC_CTS) THREADS=$(LEVEL_THREADS)
$(SC)/4_1_cts.odb: $(SC)/stamps/4_1_cts | $(SC)/3_4_detail_place.odb
	$(call stage,$(SC_ROUTE_ENV) $(SC_CTS),$(OPENROAD) flow/scripts/cts.tcl)

$(SC)/stamps/4_2_balance: $(SC)/stamps/4_1_cts force
	@$(STAMP) $@ $< flow/scripts/balance_sc.tcl $(SC_BALANCE) THREADS=$(LEVEL_THREADS)
$(SC)/4_2_balance.odb: $(SC)/stamps/4_2_balance | $(SC)/4_1_cts.odb
	$(call stage,$(SC_ROUTE_ENV) $(SC_CTS) $(SC_BALANCE),$(OPENROAD) flow/scripts/balance_sc.tcl)

$(SC)/stamps/4_3_repair: $(SC)/stamps/4_2_balance force
	@$(STAMP) $@ $< flow/scripts/repair_cts.tcl flow/scripts/load_corners.tcl $(SC_SDC_FILES) $(SC_CTS) THREADS=$(LEVEL_THREADS)
$(SC)/4_3_repair.odb: $(SC)/stamps/4_3_repair | $(SC)/4_2_balance.odb
	$(call stage,$(SC_ROUTE_ENV) $(SC_CTS),$(OPENROAD) flow/scripts/repair_cts.tcl)

# Shift-mode hold between the partition's two clock trees gets a margin of 45 ps at FF on the placement
# estimate (flow/scripts/cross_hold.tcl), because flat timing of the top derates the top's two trees
# apart above the partition's pins: u_regs/acc_ack to u_ack_sync/stage_q[0][0] had +28.5 ps in the
# routed partition of run sc-6 and -3.1 ps in flat timing of u_sc0 in runs top-28 and top-29.
SC_CROSS_HOLD := CROSS_HOLD_MARGIN=45 CROSS_HOLD_STEPS=4 CROSS_HOLD_BUFFER=BUFx2_ASAP7_75t_R
# Shift-mode hold takes a 10 ps margin on the placement estimate. At 20 ps it added 1,533 buffers, one on
# nearly every chain hop (run sc-10), to mend one input path that routing took about 10 ps from
# (scan_in_ring to the first ring chain flop, 0.9 fs short at FF in run sc-9); the routed stage below
# mends such misses on the extracted wires.
SC_SHIFT_HOLD := HOLD_MARGIN=10
$(SC)/stamps/4_4_shift_hold: $(SC)/stamps/4_3_repair force
	@$(STAMP) $@ $< flow/scripts/repair_mode_hold.tcl flow/scripts/cross_hold.tcl flow/scripts/load_corners.tcl $(SC_SDC_FILES) \
	  $(SC_CTS) $(SC_CROSS_HOLD) $(SC_SHIFT_HOLD) THREADS=$(LEVEL_THREADS)
$(SC)/4_4_shift_hold.odb: $(SC)/stamps/4_4_shift_hold | $(SC)/4_3_repair.odb
	$(call stage,$(SC_ROUTE_ENV) $(SC_CTS) $(SC_CROSS_HOLD) $(SC_SHIFT_HOLD) HOLD_SDC=$(SDC_DIR)/ptd_sc_shift.sdc,$(OPENROAD) flow/scripts/repair_mode_hold.tcl)

$(SC)/stamps/5_1_global_route: $(SC)/stamps/4_4_shift_hold force
	@$(STAMP) $@ $< flow/scripts/global_route.tcl flow/scripts/load_corners.tcl $(SC_GRT) THREADS=$(LEVEL_THREADS)
$(SC)/5_1_global_route.odb: $(SC)/stamps/5_1_global_route | $(SC)/4_4_shift_hold.odb
	$(call stage,$(SC_ROUTE_ENV) $(SC_GRT),$(OPENROAD) flow/scripts/global_route.tcl)

$(SC)/stamps/5_2_detail_route: $(SC)/stamps/5_1_global_route force
	@$(STAMP) $@ $< flow/scripts/detail_route.tcl THREADS=$(LEVEL_THREADS)
$(SC)/5_2_detail_route.odb: $(SC)/stamps/5_2_detail_route | $(SC)/5_1_global_route.odb
	$(call stage,$(SC_ROUTE_ENV),$(OPENROAD) flow/scripts/detail_route.tcl)

# Slew and shift-mode hold once more on the extracted wires of the routed database, legalizing only the
# cells that the stage inserts or resizes and routing again only the nets that those reach (as the top's
# repair stages do, flow/scripts/routed_eco.sh). Detailed routing took an 86-load net of u_lms from under
# the limit on the global routes, repaired with a 10% margin, to 320.7 ps at SS and 336.6 ps at FF
# against 320 ps (run sc-10). Shift-mode hold is repaired to 12 ps, because flat timing of the top reads
# hold inside a partition a few ps worse than the partition alone, and the placement margin of 10 ps
# left 7.1 ps at FF on the routed wires, with 101 endpoints under 12 ps (run sc-11).
SC_ECO := REPAIR_SLEW=1 SLEW_MARGIN=5 REPAIR_SETUP=0 HOLD_MARGIN=12 HOLD_BUFFER_PERCENT=5
$(SC)/stamps/5_3_eco: $(SC)/stamps/5_2_detail_route force
	@$(STAMP) $@ $< flow/scripts/eco.tcl flow/scripts/eco_changes.tcl flow/scripts/extract.tcl flow/scripts/routed_eco.sh \
	  $(SC_SDC_FILES) $(SC_ECO) THREADS=$(LEVEL_THREADS)
$(SC)/5_3_eco.odb: $(SC)/stamps/5_3_eco | $(SC)/5_2_detail_route.odb
	$(call stage,$(SC_ROUTE_ENV) $(SC_ECO) ECO_SDC=$(SDC_DIR)/ptd_sc_shift.sdc "OPENROAD_COMMAND=$(OPENROAD)",sh flow/scripts/routed_eco.sh flow/scripts/eco.tcl)

$(SC)/stamps/6_1_finish: $(SC)/stamps/5_3_eco force
	@$(STAMP) $@ $< flow/scripts/finish.tcl "FILL_CELLS=$(FILL_CELLS)"
$(SC)/final.odb: $(SC)/stamps/6_1_finish | $(SC)/5_3_eco.odb
	$(call stage,$(SC_ROUTE_ENV) "FILL_CELLS=$(FILL_CELLS)" OUT_DEF=$(SC)/final.def OUT_NETLIST=$(SC)/final.v \
	  OUT_SPEF=$(SC)/final.spef,$(OPENROAD) flow/scripts/finish.tcl)

# The mean clock arrival at the partition's registers, to which the top's balance, repair and trim
# stages aim its trunks and leaves, without the clock ports' drivers and at the views' pin transition
# (flow/scripts/clock_arrival.tcl).
$(SC)/stamps/6_2_clock_arrival: $(SC)/stamps/6_1_finish force
	@$(STAMP) $@ $< flow/scripts/clock_arrival.tcl flow/scripts/load_corners.tcl $(SC_SDC_FILES) \
	  "CLOCK_PIN_TRANSITION=$(VIEW_CLOCK_TRANSITION_ptd_sc)"
$(SC)/reports/clock_arrival.txt: $(SC)/stamps/6_2_clock_arrival | $(SC)/final.odb
	@echo "flow: clock arrival of ptd_sc"
	@env $(SC_ROUTE_ENV) CLOCK_PORT_DRIVERS=0 "CLOCK_PIN_TRANSITION=$(VIEW_CLOCK_TRANSITION_ptd_sc)" IN_ODB=$(SC)/final.odb \
	  SPEF=$(SC)/final.spef OUT_FILE=$@.tmp $(OPENROAD) flow/scripts/clock_arrival.tcl > $(SC)/logs/6_2_clock_arrival.log 2>&1 \
	  || { tail -30 $(SC)/logs/6_2_clock_arrival.log; exit 1; }
	@grep "^clock_arrival:" $(SC)/logs/6_2_clock_arrival.log
	@mv $@.tmp $@

# GDS: the DEF merged with the kit's cell layouts
$(SC)/final.gds: $(SC)/final.odb
	$(call stream,ptd_sc,)

# Abstract and timing views of a routed level, one corner a session, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses at the level above.
# The partition's clock ports are timed at the transition that the top delivers at its clock pins
# (flow/scripts/abstract.tcl): in run top-15 the partitions' core_clk pins saw 35.3 to 39.0 ps at FF
# and 39.5 to 41.6 ps at SS, their ring_clk pins 5.8 to 24.3 ps. The top's views leave their clock
# ports ideal, since the chip's clock drivers are not known here.
VIEW_CLOCK_TRANSITION_ptd_sc := core_clk 40 ring_clk 15
# $(call views,LEVEL,DIR,SDC,EXTRA_SLOW_LIBS,EXTRA_TYPICAL_LIBS,EXTRA_FAST_LIBS)
define views
$(2)/$(1)_slow.lib: CORNER_LIBS = $(CELL_LIBS) $(4)
$(2)/$(1)_typical.lib: CORNER_LIBS = $(TYPICAL_CELL_LIBS) $(5)
$(2)/$(1)_fast.lib: CORNER_LIBS = $(FAST_CELL_LIBS) $(6)
$(2)/$(1)_%.lib: $(2)/final.odb flow/scripts/abstract.tcl $(3)
	@echo "flow: $$* timing view of $(1)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) "LIB_FILES=$$(CORNER_LIBS)" FLOW_SDC=$(3) CLOCK_PORT_DRIVERS=0 \
	  "CLOCK_PIN_TRANSITION=$(VIEW_CLOCK_TRANSITION_$(1))" \
	  IN_ODB=$$< SPEF=$(2)/final.spef CORNER=$$* LEF= LIB=$$@.tmp \
	  $$(OPENROAD) flow/scripts/abstract.tcl > $(2)/logs/view_$$*.log 2>&1 || { tail -30 $(2)/logs/view_$$*.log; exit 1; }
	@mv $$@.tmp $$@
$(2)/$(1).lef: $(2)/final.odb flow/scripts/abstract.tcl
	@echo "flow: abstract of $(1)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) "LIB_FILES=$(CELL_LIBS) $(4)" FLOW_SDC=$(3) CLOCK_PORT_DRIVERS=0 \
	  IN_ODB=$$< SPEF= CORNER=slow LEF=$$@.tmp LIB= \
	  $$(OPENROAD) flow/scripts/abstract.tcl > $(2)/logs/abstract.log 2>&1 || { tail -30 $(2)/logs/abstract.log; exit 1; }
	@mv $$@.tmp $$@
endef

views-sc: $(SC)/ptd_sc.lef $(SC)/ptd_sc_slow.lib $(SC)/ptd_sc_typical.lib $(SC)/ptd_sc_fast.lib
$(eval $(call views,ptd_sc,$(SC),$(SC_SDC),,,))


# top level

TOP_SDC := $(SDC_DIR)/ptd_top_full.sdc
TOP_OTHER_SDC := $(SDC_DIR)/ptd_top_half.sdc $(SDC_DIR)/ptd_top_shift.sdc
TOP_SDC_FILES := $(wildcard $(SDC_DIR)/ptd_top_*.sdc)
# The partition's views: the routed ones, or the placed trial (PARTITION_VIEWS=trial) to synthesize early.
PARTITION_VIEWS ?= final
ifeq ($(PARTITION_VIEWS),trial)
SC_LEF := $(SC)/trial/ptd_sc.lef
SC_SLOW_LIB := $(SC)/trial/ptd_sc.lib
SC_FAST_LIB := $(SC)/trial/ptd_sc.lib
else
SC_LEF := $(SC)/ptd_sc.lef
SC_SLOW_LIB := $(SC)/ptd_sc_slow.lib
SC_FAST_LIB := $(SC)/ptd_sc_fast.lib
endif

TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) "LIB_FILES=$(CELL_LIBS) $(SRAM_LIB) $(SC_SLOW_LIB)" \
  "DONT_USE_CELLS=$(DONT_USE)" FLOW_SDC=$(TOP_SDC) "OTHER_SDC=$(TOP_OTHER_SDC)"

# floorplan and placement settings
TOP_FLOORPLAN := UTILIZATION=0.52 CELL_GROWTH=1.40 MAX_DIE_AREA=53250 CHANNEL=2.5 TRACK_GRID=0.192 WEST_COLUMN=3 SRAM_GAP=0 LOGIC_COLUMN=8 \
  HOST_PIN_SPAN=80 ROW_MIN_WIDTH=2 CORE_MARGIN=1.08 MACRO_HALO=0.5 MAX_LAYER=M7 \
  TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L PLACE_DENSITY=0.62
TOP_PLACE := PLACE_DENSITY=0.62 SLVT_SHARE=0.33 SWAP_SLACK=100 FREE_INPUTS=scan_en "HELD_INPUTS=test_mode scan_clk" "CLOCK_MUX_CHANNEL=u_sc1 u_sc2" CLOCK_MUX_OFFSET=4
TOP_SCAN := NETLIST=$(TOP)/synth.v CHAIN_FILE=$(TOP)/scan_chains.txt SCAN_STRIPE=6 \
  "SCAN_CHAINS=core_clk:scan_in[0]:scan_out[0] host_clk:scan_in[1]:scan_out[1] ring_clk:scan_in[2]:scan_out[2] rx_clk_f:scan_in[3]:scan_out[3] rx_clk_h:scan_in[4]:scan_out[4]" \
  SCAN_DOMAINS=rx_clk_f+rx_clk_h=core_clk PARTITION_CHAINS=$(SC)/scan_chains.txt

synth-top: $(TOP)/1_synth.odb
place-top: $(TOP)/reports/3_4_detail_place.pass

$(TOP)/stamps/1_synth: $(SC_LEF) $(SC_SLOW_LIB) force
	@$(STAMP) $@ $(SC_LEF) $(SC_SLOW_LIB) flow/ptd_top/config.mk $(RTL_FILES) $(TOP_SDC) THREADS=$(LEVEL_THREADS) "DONT_USE=$(DONT_USE)"
$(TOP)/1_synth.odb: $(TOP)/stamps/1_synth
	$(call synthesize,ptd_top,PARTITION_LEF=$(SC_LEF) PARTITION_LIB=$(SC_SLOW_LIB))

$(TOP)/stamps/2_1_scan_swap: $(TOP)/stamps/1_synth force
	@$(STAMP) $@ $< flow/scripts/scan_swap.py flow/scripts/scan_tracing.py
$(TOP)/2_1_scan_swap.odb: $(TOP)/stamps/2_1_scan_swap | $(TOP)/1_synth.odb
	$(call stage,,$(ODB_PYTHON) flow/scripts/scan_swap.py)

$(TOP)/stamps/2_2_floorplan: $(TOP)/stamps/2_1_scan_swap force
	@$(STAMP) $@ $< flow/scripts/floorplan_top.tcl $(TOP_FLOORPLAN) THREADS=$(LEVEL_THREADS)
$(TOP)/2_2_floorplan.odb: $(TOP)/stamps/2_2_floorplan | $(TOP)/2_1_scan_swap.odb
	$(call stage,PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_FLOORPLAN),$(OPENROAD) flow/scripts/floorplan_top.tcl)

$(TOP)/stamps/2_3_pdn: $(TOP)/stamps/2_2_floorplan force
	@$(STAMP) $@ $< flow/scripts/pdn_top.tcl
$(TOP)/2_3_pdn.odb: $(TOP)/stamps/2_3_pdn | $(TOP)/2_2_floorplan.odb
	$(call stage,,$(OPENROAD) flow/scripts/pdn_top.tcl)

$(TOP)/stamps/3_1_global_place: $(TOP)/stamps/2_3_pdn force
	@$(STAMP) $@ $< flow/scripts/global_place.tcl $(TOP_SDC_FILES) $(TOP_PLACE) THREADS=$(LEVEL_THREADS)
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


# clock trees, routing and finish

# The receive clock pin buffers start as BUFx2 in SLVT. The functional repair stage then gives the
# rx_clk_f buffer the candidate whose edges reach the rate mux output nearest half a period apart on
# the routed top's extracted wires (flow/scripts/pin_buffer.tcl), because at full rate both phases
# there must stay at least 470 ps of 470.6: chosen on the wires of run top-6, BUFx2 in SLVT left a
# 469.9 ps high phase in run top-8.
CLOCK_PORT_BUFFER := BUFx2_ASAP7_75t_SL
PIN_BUFFER_CANDIDATES := $(foreach vt,L R SL,$(foreach size,2 3 4f 6f 12f 16f,BUFx$(size)_ASAP7_75t_$(vt)))
TOP_ROUTE_ENV := $(TOP_ENV) "FAST_LIB_FILES=$(FAST_CELL_LIBS) $(SRAM_LIB) $(SC_FAST_LIB)" MAX_LAYER=M7 \
  REPORT_DIR=$(TOP)/reports CLOCK_TREE_BUILT=1 FREE_INPUTS=scan_en "PLACE_DISPLACEMENT=-max_displacement {2000 400}"
# Leaves of at most 10 registers: the top's registers stand in a 12 um wide column, where 20 to a leaf
# spanned up to 50 um and the long-wire buffers after the tree made some of them 50 ps late (run
# top-8). With 10, the placement estimate's host_clk register arrivals spread 18 ps from the 5th to
# the 95th percentile instead of 38, and core_clk's 40 instead of 48 (run top-9).
# COLUMN_TREES names the trees whose upper levels are drawn in the logic column (flow/scripts/cts_top.tcl),
# three deep, with registers more than 25 um from their leaf buffer moved to the nearest one. The tree
# builder's own upper levels stood in the middle channel, and core_clk's per-sink skew missed its limit
# (106.7 ps credited against 100 ps in run top-26). With core_clk drawn in the column the placement
# estimate's core_clk register arrivals span 21 ps instead of 120 and that skew passes (96.2 ps in
# run top-27), but the faster register tree takes the partition trunk's delay buffer away, unless the
# balance stage delays the trunk first (BALANCE_TRUNK_DELAYS, run top-28).
COLUMN_TREES ?= core_clk
TOP_CTS := CLOCK_LAYER=M5 CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L SRAM_CLOCK_BUFFER=BUFx4_ASAP7_75t_L SRAM_CANDIDATES=6 SRAM_BUFFER_PS=30 SRAM_WIRE_PS_PER_UM=0.6 \
  TRUNK_BUFFER=BUFx12f_ASAP7_75t_L "CLOCK_PORT_BUFFERS=rx_clk_f rx_clk_h" CLOCK_PORT_BUFFER=$(CLOCK_PORT_BUFFER) CLOCK_MAX_WIRE=50 \
  "CTS_BUFFERS=BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" CTS_CLUSTER_SIZE=10 CTS_CLUSTER_DIAMETER=40 \
  SETUP_MARGIN=10 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=40 "COLUMN_TREES=$(COLUMN_TREES)" COLUMN_TREE_LEVELS=3 COLUMN_REHOME=25
# The balance tolerance is 20 ps, because with the smaller leaves one delay buffer at the register
# tree's root took 32.5 ps and left 15.6 ps (run top-9); the repair stage's leaf delays take up the rest.
# BALANCE_TRUNK_DELAYS puts delay buffers on the partition trunk before the balance stage balances the
# register tree: without one the column tree's top missed the sample ports' setup by 19.3 ps (run
# top-27), with one by 1.3 ps (run top-28), which the swap stage below closes. With the tree builder's
# tree (COLUMN_TREES empty) it is 0.
BALANCE_TRUNK_DELAYS ?= 1
TOP_BALANCE := DELAY_BUFFER=BUFx4_ASAP7_75t_L BALANCE_STEP=24 BALANCE_TOLERANCE=20 MAX_DELAY_BUFFERS=20 BALANCE_TRUNK_DELAYS=$(BALANCE_TRUNK_DELAYS) \
  PARTITION_ARRIVAL=$(SC)/reports/clock_arrival.txt
# The scan balance stage chooses each other test mux's tap on the core mux's scan path and its chain at
# SS and FF together (flow/scripts/balance_scan.tcl); the tolerance holds the mean of the two offsets.
# A chain's tap keeps the slew at its head within the kit's 320 ps less the shift stage's 25% margin.
TOP_SCAN_BALANCE := DELAY_BUFFER=BUFx4_ASAP7_75t_L BALANCE_STEP=24 BALANCE_TOLERANCE=15 MAX_DELAY_BUFFERS=80 SCAN_TAP_SLEW=240 \
  SHIFT_SDC=$(SDC_DIR)/ptd_top_shift.sdc PARTITION_ARRIVAL=$(SC)/reports/clock_arrival.txt SCAN_CLOCK_PORT=scan_clk
TOP_GRT := LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=40

route-top: $(TOP)/final.gds

$(TOP)/stamps/4_1_cts: $(TOP)/stamps/3_4_detail_place force
	@$(STAMP) $@ $< flow/scripts/cts_top.tcl $(TOP_CTS) THREADS=$(LEVEL_THREADS)
$(TOP)/4_1_cts.odb: $(TOP)/stamps/4_1_cts | $(TOP)/3_4_detail_place.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_CTS),$(OPENROAD) flow/scripts/cts_top.tcl)

$(TOP)/stamps/4_2_balance: $(TOP)/stamps/4_1_cts $(SC)/reports/clock_arrival.txt force
	@$(STAMP) $@ $(filter-out force,$^) flow/scripts/balance_top.tcl flow/scripts/clock_leaves.tcl $(TOP_BALANCE) THREADS=$(LEVEL_THREADS)
$(TOP)/4_2_balance.odb: $(TOP)/stamps/4_2_balance | $(TOP)/4_1_cts.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_CTS) $(TOP_BALANCE),$(OPENROAD) flow/scripts/balance_top.tcl)

$(TOP)/stamps/4_3_scan_balance: $(TOP)/stamps/4_2_balance force
	@$(STAMP) $@ $< flow/scripts/balance_scan.tcl $(TOP_SDC_FILES) $(TOP_SCAN_BALANCE) THREADS=$(LEVEL_THREADS)
$(TOP)/4_3_scan_balance.odb: $(TOP)/stamps/4_3_scan_balance | $(TOP)/4_2_balance.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_CTS) $(TOP_SCAN_BALANCE),$(OPENROAD) flow/scripts/balance_scan.tcl)

$(TOP)/stamps/4_4_repair: $(TOP)/stamps/4_3_scan_balance force
	@$(STAMP) $@ $< flow/scripts/repair_cts.tcl flow/scripts/load_corners.tcl $(TOP_SDC_FILES) $(TOP_CTS) THREADS=$(LEVEL_THREADS)
$(TOP)/4_4_repair.odb: $(TOP)/stamps/4_4_repair | $(TOP)/4_3_scan_balance.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_CTS),$(OPENROAD) flow/scripts/repair_cts.tcl)

$(TOP)/stamps/4_5_shift_hold: $(TOP)/stamps/4_4_repair force
	@$(STAMP) $@ $< flow/scripts/repair_mode_hold.tcl flow/scripts/load_corners.tcl $(TOP_SDC_FILES) $(TOP_CTS) THREADS=$(LEVEL_THREADS)
$(TOP)/4_5_shift_hold.odb: $(TOP)/stamps/4_5_shift_hold | $(TOP)/4_4_repair.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_CTS) HOLD_SDC=$(SDC_DIR)/ptd_top_shift.sdc,$(OPENROAD) flow/scripts/repair_mode_hold.tcl)

$(TOP)/stamps/5_1_global_route: $(TOP)/stamps/4_5_shift_hold force
	@$(STAMP) $@ $< flow/scripts/global_route.tcl flow/scripts/load_corners.tcl $(TOP_GRT) THREADS=$(LEVEL_THREADS)
$(TOP)/5_1_global_route.odb: $(TOP)/stamps/5_1_global_route | $(TOP)/4_5_shift_hold.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_GRT),$(OPENROAD) flow/scripts/global_route.tcl)

$(TOP)/stamps/5_2_detail_route: $(TOP)/stamps/5_1_global_route force
	@$(STAMP) $@ $< flow/scripts/detail_route.tcl THREADS=$(LEVEL_THREADS)
$(TOP)/5_2_detail_route.odb: $(TOP)/stamps/5_2_detail_route | $(TOP)/5_1_global_route.odb
	$(call stage,$(TOP_ROUTE_ENV),$(OPENROAD) flow/scripts/detail_route.tcl)

# Repair setup, slew and hold of the functional mode on extracted wires, after delaying the top's early
# register leaves, and then the last hold misses of shift mode, whose port budgets count from the mean
# arrivals that the leaf delays move (run top-6). Each stage legalizes only the cells that it inserts or
# resizes, and routes again only the nets that those reach or whose pins changed; the rest keep their
# wires, because the input is extracted in a session of its own (flow/scripts/routed_eco.sh).
# The setup margin covers what the shift-mode stage's rerouting and hold buffers take from functional
# paths (19.2 ps at m_axis_tready in run top-8). Hold repair may add buffers up to a fifth of the
# cells, because with the SRAM clock pins delayed the functional stage found 1,642 endpoints under
# its margin, and a tenth (1,621 buffers) stopped it (RSZ-0060).
TOP_ECO := SLEW_MARGIN=10 SETUP_MARGIN=30 HOLD_MARGIN=20 HOLD_BUFFER_PERCENT=20
# Shift mode's hold margin is the functional stage's, not less, because the stage's own rerouting took
# 13.9 ps from the host-to-core synchronizer paths (10 ps margin, -3.9 ps at sign-off in run top-11)
# when every net was routed again. Its slew repair mends the nets that its routing lengthens
# (ring_out_data[18], 422 ps in run top-7).
# Its slew margin is 25%, because the full reroute after it took u_ring/_163_ from under 288 ps
# to 332.8 ps (run top-9). It also matches each partition's ring_clk pin to its core_clk pin for the
# scan clock on the extracted wires (flow/scripts/scan_pins.tcl): in run top-9 they stood 11 to 75 ps
# apart at SS, and shift-mode hold inside the partitions missed by 79 ps in flat timing.
# The shift trees and the partitions' pins are matched at SS and FF together (flow/scripts/scan_pins.tcl):
# the chains' lengths first, then the masters of the FINE_BUFFERS buffers nearest each mux, so that the
# larger of the two offsets is least. A BUFx4 delay buffer takes about 17 ps on the mean of the corners.
# Registers of the other trees that come more than 25 ps before the core tree's mean get delay buffers of
# their own, except the rate mux's enable flops (run top-21: three receive clock registers set the low
# end of the clock skew at SS).
# The functional data inputs need no shift-mode hold buffers, because the tester holds them still while
# shifting and their shift-mode budget lets them change only half a scan period after an edge
# (constraints/ptd_top_common.sdc). With a budget of 0 ps, their hold buffers had cost the sample
# ports their full-rate setup in runs top-7 to top-30.
# The partitions' ring pins are matched 11 ps before their core pins (SCAN_RING_LEAD), because flat
# timing reads the OCV of the two top trees below the scan port, which the partitions' own sign-off
# does not: in run top-24 shift-mode hold at FF from core_clk to ring_clk registers inside the
# partitions missed by 4.3 ps (u_sc0/u_ack_sync) and from ring_clk to core_clk registers passed by
# 20.9 ps at least.
# A register of the other trees gets delay buffers once it comes 15 ps before the core tree's mean on
# the mean of the corners. At 25 ps, six receive clock registers read 23 ps early there were left,
# and at SS they came 48 ps before the core tree's mean and set sign-off's clock skew at 83.0 ps
# (run top-32).
SCAN_PIN_CANDIDATES := $(foreach vt,L R SL,$(foreach size,2 3 4 4f 5 6f,BUFx$(size)_ASAP7_75t_$(vt)))
TOP_ECO_SHIFT := HOLD_MARGIN=20 REPAIR_SETUP=0 REPAIR_SLEW=1 SLEW_MARGIN=25 DELAY_BUFFER=BUFx4_ASAP7_75t_L SCAN_PIN_STEPS=12 SHIFT_TREE_STEP=17 \
  MOVE_MAX_SINKS=10 MOVE_MAX_DISTANCE=20 SHIFT_TREE_CORNER=each FINE_BUFFERS=3 \
  EARLY_LIMIT=15 "SHIFT_KEEP_REGISTERS=u_clock/enable_* u_clock/sel_half* u_clock/half_enabled_fall*" SCAN_RING_LEAD=11 \
  "SCAN_PIN_CANDIDATES=$(SCAN_PIN_CANDIDATES)"
# The top's ring_clk registers are delayed to the partitions' ring_clk registers as well, because in
# shift mode they otherwise came with the partitions' ring pins, 180 ps before the top's other
# registers (run top-10, clock skew 355.1 ps). The SRAMs' clock pins are delayed the same way, and
# host_clk's early leaves against the top's host_clk registers, because the first SRAM pair's clock
# pins came 31 ps (write) and 26 ps (read) before the registers of their trees (run top-11).
TOP_LEAVES := PARTITION_ARRIVAL=$(SC)/reports/clock_arrival.txt DELAY_BUFFER=BUFx4_ASAP7_75t_L LEAF_STEP=20 TRUNK_STEP=22 \
  "LEAF_CLOCKS=core_clk ring_clk host_clk"

$(TOP)/stamps/5_3_eco: $(TOP)/stamps/5_2_detail_route $(SC)/reports/clock_arrival.txt force
	@$(STAMP) $@ $(filter-out force,$^) flow/scripts/eco.tcl flow/scripts/eco_changes.tcl flow/scripts/extract.tcl flow/scripts/routed_eco.sh flow/scripts/clock_leaves.tcl flow/scripts/leaf_delays.tcl \
	  flow/scripts/load_corners.tcl \
	  flow/scripts/pin_buffer.tcl $(TOP_SDC_FILES) $(TOP_ECO) $(TOP_LEAVES) "PIN_BUFFER_CANDIDATES=$(PIN_BUFFER_CANDIDATES)" \
	  THREADS=$(LEVEL_THREADS)
$(TOP)/5_3_eco.odb: $(TOP)/stamps/5_3_eco | $(TOP)/5_2_detail_route.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_ECO) $(TOP_LEAVES) ECO_SDC=$(TOP_SDC) REPAIR_SETUP=1 REPAIR_SLEW=1 \
	  "PIN_BUFFER_CANDIDATES=$(PIN_BUFFER_CANDIDATES)" "OPENROAD_COMMAND=$(OPENROAD)",sh flow/scripts/routed_eco.sh flow/scripts/eco.tcl)

$(TOP)/stamps/5_4_eco_shift: $(TOP)/stamps/5_3_eco force
	@$(STAMP) $@ $< flow/scripts/eco.tcl flow/scripts/eco_changes.tcl flow/scripts/extract.tcl flow/scripts/routed_eco.sh flow/scripts/load_corners.tcl flow/scripts/scan_pins.tcl $(TOP_SDC_FILES) $(TOP_ECO) \
	  $(TOP_ECO_SHIFT) THREADS=$(LEVEL_THREADS)
$(TOP)/5_4_eco_shift.odb: $(TOP)/stamps/5_4_eco_shift | $(TOP)/5_3_eco.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_ECO) ECO_SDC=$(SDC_DIR)/ptd_top_shift.sdc $(TOP_ECO_SHIFT) "OPENROAD_COMMAND=$(OPENROAD)",sh flow/scripts/routed_eco.sh flow/scripts/eco.tcl)

# The top's register leaves are trimmed to the partitions' registers on the extracted wires
# (flow/scripts/trim_leaves.tcl): in run top-24 the leaves behind wire2418 came 19 to 31 ps after the
# partitions' mean and three SRAM write clocks 15 to 24 ps, and core_clk's per-sink skew was 112.8 ps
# against 100 ps. A step may bring a leaf at most 8 ps before the target, about where the partitions'
# earliest registers stand, and leaves within 12 ps after it are left alone. host_clk's leaves are
# trimmed against the top's host_clk registers (skew 81.0 ps against 80 ps in run top-24).
TOP_TRIM := PARTITION_ARRIVAL=$(SC)/reports/clock_arrival.txt "TRIM_CLOCKS=core_clk host_clk" TRIM_LIMIT=12 TRIM_EARLY=8 \
  "TRIM_MASTERS=$(foreach vt,L SL,$(foreach size,4 4f 5 6f 8 10 12f,BUFx$(size)_ASAP7_75t_$(vt)))"
$(TOP)/stamps/5_5_trim_leaves: $(TOP)/stamps/5_4_eco_shift $(SC)/reports/clock_arrival.txt force
	@$(STAMP) $@ $(filter-out force,$^) flow/scripts/trim_leaves.tcl flow/scripts/eco_changes.tcl flow/scripts/extract.tcl flow/scripts/routed_eco.sh flow/scripts/clock_leaves.tcl \
	  flow/scripts/load_corners.tcl $(TOP_SDC_FILES) $(TOP_TRIM) THREADS=$(LEVEL_THREADS)
$(TOP)/5_5_trim_leaves.odb: $(TOP)/stamps/5_5_trim_leaves | $(TOP)/5_4_eco_shift.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_TRIM) "OPENROAD_COMMAND=$(OPENROAD)",sh flow/scripts/routed_eco.sh flow/scripts/trim_leaves.tcl)

# Functional hold once more, because the shift stage's ring pin buffers delay functional ring_clk at
# the partitions too: ring_out_ready to u_sc3 missed hold by 6.8 ps at FF (run top-9).
TOP_ECO_HOLD := HOLD_MARGIN=10 REPAIR_SETUP=0 REPAIR_SLEW=1 SLEW_MARGIN=25
$(TOP)/stamps/5_6_eco_hold: $(TOP)/stamps/5_5_trim_leaves force
	@$(STAMP) $@ $< flow/scripts/eco.tcl flow/scripts/eco_changes.tcl flow/scripts/extract.tcl flow/scripts/routed_eco.sh flow/scripts/load_corners.tcl $(TOP_SDC_FILES) $(TOP_ECO) $(TOP_ECO_HOLD) \
	  THREADS=$(LEVEL_THREADS)
$(TOP)/5_6_eco_hold.odb: $(TOP)/stamps/5_6_eco_hold | $(TOP)/5_5_trim_leaves.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_ECO) ECO_SDC=$(TOP_SDC) $(TOP_ECO_HOLD) "OPENROAD_COMMAND=$(OPENROAD)",sh flow/scripts/routed_eco.sh flow/scripts/eco.tcl)

# The last setup misses by threshold-voltage swaps on the routed wires, with no cell moved and no wire
# changed (flow/scripts/swap_vt.tcl), because in run top-28 sign-off missed full-rate setup only by 1.3
# ps at two sample ports, each behind three RVT hold buffers, which kept 13.9 and 14.1 ps of shift-mode
# hold at FF. Each endpoint under 3 ps of setup at SS on the flow's extraction (which read 0.3 ps
# better than sign-off's there) takes up to three swaps; a swap that leaves under 5 ps of hold at FF in
# any mode goes back.
TOP_SWAP := SWAP_SETUP_MARGIN=3 SWAP_HOLD_MARGIN=5 SWAP_MAX_PER_ENDPOINT=3 SWAP_LIST=$(TOP)/reports/swap_vt.txt \
  SWAP_CHOOSE_SDC=$(TOP_SDC) "SWAP_CHECK_SDCS=$(TOP_SDC) $(TOP_OTHER_SDC)"
$(TOP)/stamps/5_7_swap_vt: $(TOP)/stamps/5_6_eco_hold force
	@$(STAMP) $@ $< flow/scripts/swap_vt.tcl flow/scripts/swap_vt.sh $(TOP_SDC_FILES) $(TOP_SWAP) THREADS=$(LEVEL_THREADS)
$(TOP)/5_7_swap_vt.odb: $(TOP)/stamps/5_7_swap_vt | $(TOP)/5_6_eco_hold.odb
	$(call stage,$(TOP_ROUTE_ENV) $(TOP_SWAP) "OPENROAD_COMMAND=$(OPENROAD)",sh flow/scripts/swap_vt.sh)

$(TOP)/stamps/6_1_finish: $(TOP)/stamps/5_7_swap_vt force
	@$(STAMP) $@ $< flow/scripts/finish.tcl "FILL_CELLS=$(FILL_CELLS)"
$(TOP)/final.odb: $(TOP)/stamps/6_1_finish | $(TOP)/5_7_swap_vt.odb
	$(call stage,$(TOP_ROUTE_ENV) "FILL_CELLS=$(FILL_CELLS)" OUT_DEF=$(TOP)/final.def OUT_NETLIST=$(TOP)/final.v \
	  OUT_SPEF=$(TOP)/final.spef,$(OPENROAD) flow/scripts/finish.tcl)

$(TOP)/final.gds: $(TOP)/final.odb $(SC)/final.gds
	$(call stream,ptd_top,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(SC_LEF)) $(abspath $(SC)/final.gds))

# The SRAMs have only a typical view, which stands at every corner.
views-top: $(TOP)/ptd_top.lef $(TOP)/ptd_top_slow.lib $(TOP)/ptd_top_typical.lib $(TOP)/ptd_top_fast.lib
$(eval $(call views,ptd_top,$(TOP),$(TOP_SDC),$(SRAM_LIB) $(SC)/ptd_sc_slow.lib,$(SRAM_LIB) $(SC)/ptd_sc_typical.lib,\
  $(SRAM_LIB) $(SC)/ptd_sc_fast.lib))


# Whole sign-off of both levels and the project's own checks. It rebuilds every level to GDS, takes
# hours and runs outside CI; every check runs, and the target fails if any of them fails.
OWN_CHECKS := \
  "$(PYTHON) scripts/scan_shift.py --level ptd_sc" \
  "$(PYTHON) scripts/scan_shift.py --level ptd_top" \
  "$(PYTHON) scripts/four_state.py --level ptd_sc" \
  "$(PYTHON) scripts/four_state.py --level ptd_top" \
  "bash scripts/flat_timing.sh --level ptd_sc" \
  "bash scripts/flat_timing.sh --level ptd_top" \
  "bash scripts/flat_timing.sh --clocks --level ptd_sc" \
  "bash scripts/flat_timing.sh --clocks --level ptd_top" \
  "$(ODB_PYTHON) scripts/utilization.py" \
  "$(PYTHON) scripts/rate_switch.py"
signoff: route-sc views-sc route-top views-top pictures
	@failed=""; \
	for config in signoff/ptd_sc.toml signoff/ptd_top.toml; do \
	  echo "signoff: $$config"; signoff run $$config -j 4 || failed="$$failed $$config"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; $$check || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every configuration and check passed"


# Per-sink insertion of core_clk and host_clk over the flat top, in both functional modes at SS. It
# fails unless every register and macro clock pin that a netlist query finds has a row.
clock-table: route-sc route-top
	bash scripts/clock_table.sh --build $(BUILD) --out $(BUILD)/timing/clock_table

# Hand-off folder of both levels with its manifest, the top's per-mode views and their check against
# the routed top (scripts/handoff.sh).
handoff: route-sc views-sc route-top views-top
	env PYTHON_EXE=$(PYTHON_EXE) bash scripts/handoff.sh --build $(BUILD) --out $(BUILD)/handoff

# checks and pictures

# CI: the partition through global placement and scan, with the flow's failure checks
ci-flow: $(SC)/reports/3_2_scan_stitch.pass
	$(ODB_PYTHON) scripts/check_floorplan.py ptd_sc $(SC)/3_2_scan_stitch.odb $(SC)/scan_chains.txt $(SC_FLOORPLAN)

# The utilization targets are the routed design's, so the routed databases are judged.
check-floorplan: route-sc route-top
	$(ODB_PYTHON) scripts/check_floorplan.py ptd_sc $(SC)/final.odb $(SC)/scan_chains.txt $(SC_FLOORPLAN)
	$(ODB_PYTHON) scripts/check_floorplan.py ptd_top $(TOP)/final.odb $(TOP)/scan_chains.txt $(TOP_FLOORPLAN)

pictures: runs/ptd_sc_placed.png runs/ptd_top_placed.png runs/ptd_sc_routed.png runs/ptd_top_routed.png
runs/%_routed.png: $(BUILD)/%/final.odb flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/$*/final.def $@ $(PLATFORM_DIR) \
	  $(if $(filter ptd_top,$*),$(abspath $(SC_LEF)))
runs/%_placed.png: $(BUILD)/%/3_4_detail_place.odb flow/scripts/write_def.tcl flow/scripts/picture.py
	env IN_ODB=$< DEF=$(BUILD)/$*/3_4_detail_place.def $(OPENROAD) flow/scripts/write_def.tcl \
	  > $(BUILD)/$*/logs/write_def.log 2>&1
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/$*/3_4_detail_place.def $@ $(PLATFORM_DIR) \
	  $(if $(filter ptd_top,$*),$(abspath $(SC_LEF)))

clean:
	rm -rf $(SC) $(TOP)

# print a variable of this file (make print-CELL_LIBS)
print-%:
	@echo $($*)
