# vpu_lane flow through placement and abstract, included by the root Makefile

# Platform
FLOW_HOME ?= /opt/orfs/flow
ASAP7 ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM

# Liberty of one corner (SS, TT, FF) for a list of flavours (RVT LVT SLVT)
asap7_vt_tag = $(patsubst %VT,%,$(1))
asap7_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
asap7_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(ASAP7)/lef/asap7sc7p5t_28_$(call asap7_vt_tag,$(vt))_1x_220121a.lef)

SRAM_LEF = $(ASAP7)/lef/fakeram_256x64.lef
SRAM_LIB = $(ASAP7_LIB)/fakeram_256x64.lib
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Lane settings
LANE = vpu_lane
LANE_DIR ?= build/vpu_lane
LANE_THREADS = 8
LANE_STAGE = python3 flow/stage.py --times $(LANE_DIR)/run_times.txt
LANE_RTL = $(addprefix rtl/,vpu_lane.sv vpu_regbank.sv vpu_butterfly.sv vpu_twiddle.sv \
  vpu_twiddle_ram.sv vpu_clock_gate.sv)
LANE_VTS ?= RVT LVT
LANE_PARAMS ?= CMUL_PER_LANE=2
LANE_SDC_FUNC = constraints/vpu_lane.func.sdc
LANE_LEFS = $(call asap7_lefs,$(LANE_VTS)) $(SRAM_LEF)
LANE_COMMON = flow/common.tcl

# Synthesis
LANE_ABC_DELAY ?= 900
LANE_ABC_SCRIPT ?=
LANE_CLOCKGATE_MIN ?= 4
LANE_EXTRA_MAPS ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
LANE_ADDER_MAP ?=

# Floorplan
LANE_UTILIZATION ?= 0.54
LANE_MIN_HEIGHT ?= 86
LANE_ASPECT ?= 1.0
LANE_MACRO_HALO ?= 2.0
LANE_MACRO_GAP ?= 1.08
LANE_DIE_MARGIN ?= 0.54
LANE_PIN_LAYER_NORTH ?= M3
LANE_PIN_LAYER_EAST ?= M4
LANE_TAP_DISTANCE ?= 25

# Power grid: M5 straps as offset, pitch, width and spacing (the floorplan keeps pins off them)
LANE_PDN_M5 ?= 0.900 5.4 0.12 0.072

# Routing layers, read by placement and the floorplan check
LANE_SIGNAL_LAYERS ?= M2-M6
LANE_CLOCK_LAYERS ?= M4-M6

# Placement
LANE_PLACE_DENSITY ?= 0.80
LANE_REPAIR_TIMING ?= 1

LANE_OPENROAD = openroad -no_init -exit
LANE_BASE_SETTINGS = --set TOP=$(LANE) --set 'LEF_FILES=$(LANE_LEFS)' --set THREADS=$(LANE_THREADS) \
  --set FLOW_DIR=flow --set 'DONT_USE=$(ASAP7_DONT_USE)'

.PHONY: lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-scan-stitch lane-cts lane-grt lane-route \
  lane-final lane-gds lane-abstract lane-check

lane-synth:
	$(LANE_STAGE) --name synth --output $(LANE_DIR)/1_synth.v --log $(LANE_DIR)/logs/1_synth.log \
	  --inputs flow/synth.tcl $(LANE_RTL) $(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB) $(LANE_EXTRA_MAPS) $(LANE_ADDER_MAP) \
	  --set TOP=$(LANE) --set 'RTL_FILES=$(LANE_RTL)' --set 'BLACKBOXES=fakeram_256x64' \
	  --set 'PARAMS=$(LANE_PARAMS)' --set 'LIB_FILES=$(call asap7_libs,SS,$(LANE_VTS))' \
	  --set 'MACRO_LIBS=$(SRAM_LIB)' --set 'DONT_USE=$(ASAP7_DONT_USE)' \
	  --set ABC_DELAY=$(LANE_ABC_DELAY) --set 'ABC_SCRIPT=$(LANE_ABC_SCRIPT)' --set CLOCKGATE_MIN=$(LANE_CLOCKGATE_MIN) \
	  --set 'EXTRA_MAPS=$(LANE_EXTRA_MAPS)' --set 'ADDER_MAP=$(LANE_ADDER_MAP)' \
	  --set OUT_NETLIST=$(LANE_DIR)/1_synth.v --set STAT_FILE=$(LANE_DIR)/synth_stat.txt \
	  -- yosys -c flow/synth.tcl

lane-scan: lane-synth
	$(LANE_STAGE) --name scan --output $(LANE_DIR)/1_scan.odb --log $(LANE_DIR)/logs/1_scan.log \
	  --inputs flow/lane/scan.tcl flow/scan_swap.tcl $(LANE_COMMON) $(LANE_DIR)/1_synth.v $(LANE_LEFS) \
	  $(LANE_BASE_SETTINGS) --set NETLIST=$(LANE_DIR)/1_synth.v --set OUTPUT=$(LANE_DIR)/1_scan.odb \
	  --set 'LIB_FILES=$(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB)' \
	  -- $(LANE_OPENROAD) flow/lane/scan.tcl

lane-floorplan: lane-scan
	$(LANE_STAGE) --name floorplan --output $(LANE_DIR)/2_floorplan.odb --log $(LANE_DIR)/logs/2_floorplan.log \
	  --inputs flow/lane/floorplan.tcl $(LANE_COMMON) $(LANE_DIR)/1_scan.odb $(ASAP7)/openRoad/make_tracks.tcl \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_DIR)/1_scan.odb --set OUTPUT=$(LANE_DIR)/2_floorplan.odb \
	  --set UTILIZATION=$(LANE_UTILIZATION) --set MIN_HEIGHT=$(LANE_MIN_HEIGHT) --set ASPECT=$(LANE_ASPECT) \
	  --set MACRO_HALO=$(LANE_MACRO_HALO) --set MACRO_GAP=$(LANE_MACRO_GAP) --set DIE_MARGIN=$(LANE_DIE_MARGIN) \
	  --set PIN_LAYER_NORTH=$(LANE_PIN_LAYER_NORTH) --set PIN_LAYER_EAST=$(LANE_PIN_LAYER_EAST) \
	  --set TAP_CELL=TAPCELL_ASAP7_75t_R --set TAP_DISTANCE=$(LANE_TAP_DISTANCE) \
	  --set MAKE_TRACKS=$(ASAP7)/openRoad/make_tracks.tcl --set 'PDN_M5=$(LANE_PDN_M5)' \
	  -- $(LANE_OPENROAD) flow/lane/floorplan.tcl

lane-pdn: lane-floorplan
	$(LANE_STAGE) --name pdn --output $(LANE_DIR)/2_pdn.odb --log $(LANE_DIR)/logs/2_pdn.log \
	  --inputs flow/lane/pdn.tcl $(LANE_COMMON) $(LANE_DIR)/2_floorplan.odb \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_DIR)/2_floorplan.odb --set OUTPUT=$(LANE_DIR)/2_pdn.odb \
	  --set MACRO_HALO=$(LANE_MACRO_HALO) --set 'PDN_M5=$(LANE_PDN_M5)' \
	  -- $(LANE_OPENROAD) flow/lane/pdn.tcl

lane-place: lane-pdn
	$(LANE_STAGE) --name place --output $(LANE_DIR)/3_place.odb --log $(LANE_DIR)/logs/3_place.log \
	  --inputs flow/lane/place.tcl $(LANE_COMMON) $(LANE_DIR)/2_pdn.odb $(LANE_SDC_FUNC) \
	  $(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB) $(ASAP7)/setRC.tcl \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_DIR)/2_pdn.odb --set OUTPUT=$(LANE_DIR)/3_place.odb \
	  --set 'LIB_FILES=$(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB)' --set SDC_FILE=$(LANE_SDC_FUNC) \
	  --set SET_RC=$(ASAP7)/setRC.tcl --set SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) --set CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  --set PLACE_DENSITY=$(LANE_PLACE_DENSITY) --set REPAIR_TIMING=$(LANE_REPAIR_TIMING) \
	  --set REPORT_DIR=$(LANE_DIR)/reports \
	  -- $(LANE_OPENROAD) flow/lane/place.tcl

# Scan chains on the placed lane
LANE_SCAN_COLUMN ?= 3.0
LANE_SCAN_BUFFER = BUFx2_ASAP7_75t_R

lane-scan-stitch: lane-place
	$(LANE_STAGE) --name scan_stitch --output $(LANE_DIR)/3_stitch.odb --log $(LANE_DIR)/logs/3_stitch.log \
	  --inputs flow/lane/scan_stitch.tcl flow/scan_stitch.tcl $(LANE_COMMON) $(LANE_DIR)/3_place.odb $(LANE_SDC_FUNC) \
	  $(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB) $(ASAP7)/setRC.tcl \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_DIR)/3_place.odb --set OUTPUT=$(LANE_DIR)/3_stitch.odb \
	  --set 'LIB_FILES=$(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB)' --set SDC_FILE=$(LANE_SDC_FUNC) \
	  --set SET_RC=$(ASAP7)/setRC.tcl --set SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) --set CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  --set SCAN_COLUMN=$(LANE_SCAN_COLUMN) --set SCAN_BUFFER=$(LANE_SCAN_BUFFER) --set REPORT_DIR=$(LANE_DIR)/reports \
	  --set TIE_LOW=TIELOx1_ASAP7_75t_R/L \
	  -- $(LANE_OPENROAD) flow/lane/scan_stitch.tcl

# Clock tree and repair at both corners
LANE_SLOW_LIBS = $(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB)
LANE_FAST_LIBS = $(call asap7_libs,FF,$(LANE_VTS)) $(SRAM_LIB)
LANE_CORNER_SETTINGS = --set 'SLOW_LIB_FILES=$(LANE_SLOW_LIBS)' --set 'FAST_LIB_FILES=$(LANE_FAST_LIBS)' \
  --set SDC_FILE=$(LANE_SDC_FUNC) --set SET_RC=$(ASAP7)/setRC.tcl \
  --set SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) --set CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) --set REPORT_DIR=$(LANE_DIR)/reports
LANE_CORNER_INPUTS = flow/corners.tcl $(LANE_COMMON) $(LANE_SDC_FUNC) $(LANE_SLOW_LIBS) $(LANE_FAST_LIBS) $(ASAP7)/setRC.tcl
LANE_CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_R
LANE_CTS_BUFFERS ?= BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
LANE_CTS_CLUSTER_SIZE ?= 20
LANE_CTS_CLUSTER_DIAMETER ?= 25
LANE_SRAM_CLOCK_GATE ?= ICGx4_ASAP7_75t_R
LANE_CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_R
LANE_CLOCK_DELAY_STEP ?= 30
LANE_SETUP_MARGIN ?= 5
LANE_HOLD_MARGIN ?= 10

lane-cts: lane-scan-stitch
	$(LANE_STAGE) --name cts --output $(LANE_DIR)/4_cts.odb --log $(LANE_DIR)/logs/4_cts.log \
	  --inputs flow/lane/cts.tcl flow/clock_balance.tcl $(LANE_CORNER_INPUTS) $(LANE_DIR)/3_stitch.odb \
	  $(LANE_BASE_SETTINGS) $(LANE_CORNER_SETTINGS) --set INPUT=$(LANE_DIR)/3_stitch.odb --set OUTPUT=$(LANE_DIR)/4_cts.odb \
	  --set CTS_ROOT_BUFFER=$(LANE_CTS_ROOT_BUFFER) --set 'CTS_BUFFERS=$(LANE_CTS_BUFFERS)' \
	  --set CTS_CLUSTER_SIZE=$(LANE_CTS_CLUSTER_SIZE) --set CTS_CLUSTER_DIAMETER=$(LANE_CTS_CLUSTER_DIAMETER) \
	  --set SRAM_CLOCK_GATE=$(LANE_SRAM_CLOCK_GATE) --set CLOCK_DELAY_BUFFER=$(LANE_CLOCK_DELAY_BUFFER) \
	  --set CLOCK_DELAY_STEP=$(LANE_CLOCK_DELAY_STEP) \
	  --set SETUP_MARGIN=$(LANE_SETUP_MARGIN) --set HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	  -- $(LANE_OPENROAD) flow/lane/cts.tcl

# Routing: global route and repair, then detailed route
LANE_ROUTING_ADJUSTMENT ?= 0.25

lane-grt: lane-cts
	$(LANE_STAGE) --name grt --output $(LANE_DIR)/5_1_grt.odb --log $(LANE_DIR)/logs/5_1_grt.log \
	  --inputs flow/lane/grt.tcl $(LANE_CORNER_INPUTS) $(LANE_DIR)/4_cts.odb \
	  $(LANE_BASE_SETTINGS) $(LANE_CORNER_SETTINGS) --set INPUT=$(LANE_DIR)/4_cts.odb --set OUTPUT=$(LANE_DIR)/5_1_grt.odb \
	  --set ROUTING_ADJUSTMENT=$(LANE_ROUTING_ADJUSTMENT) \
	  --set SETUP_MARGIN=$(LANE_SETUP_MARGIN) --set HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	  -- $(LANE_OPENROAD) flow/lane/grt.tcl

lane-route: lane-grt
	$(LANE_STAGE) --name route --output $(LANE_DIR)/5_2_route.odb --log $(LANE_DIR)/logs/5_2_route.log \
	  --inputs flow/lane/route.tcl $(LANE_COMMON) $(LANE_DIR)/5_1_grt.odb \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_DIR)/5_1_grt.odb --set OUTPUT=$(LANE_DIR)/5_2_route.odb \
	  --set REPORT_DIR=$(LANE_DIR)/reports \
	  -- $(LANE_OPENROAD) flow/lane/route.tcl

# Fill, final views and GDS
LANE_FILL_CELLS = $(foreach vt,$(LANE_VTS),FILLERxp5_ASAP7_75t_$(call asap7_vt_tag,$(vt)) FILLER_ASAP7_75t_$(call asap7_vt_tag,$(vt)))
LANE_RCX_RULES = $(ASAP7)/rcx_patterns.rules
LANE_GDS_FILES = $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds

lane-final: lane-route
	$(LANE_STAGE) --name final --output $(LANE_DIR)/6_final.odb --output $(LANE_DIR)/6_final.def \
	  --output $(LANE_DIR)/6_final.v --output $(LANE_DIR)/6_final.spef --log $(LANE_DIR)/logs/6_final.log \
	  --inputs flow/lane/final.tcl $(LANE_CORNER_INPUTS) $(LANE_DIR)/5_2_route.odb $(LANE_RCX_RULES) \
	  $(LANE_BASE_SETTINGS) $(LANE_CORNER_SETTINGS) --set INPUT=$(LANE_DIR)/5_2_route.odb \
	  --set OUTPUT=$(LANE_DIR)/6_final.odb --set DEF=$(LANE_DIR)/6_final.def --set NETLIST=$(LANE_DIR)/6_final.v \
	  --set SPEF=$(LANE_DIR)/6_final.spef --set 'FILL_CELLS=$(LANE_FILL_CELLS)' --set RCX_RULES=$(LANE_RCX_RULES) \
	  -- $(LANE_OPENROAD) flow/lane/final.tcl

# The kit ships no layout for fakeram, which stays an empty cell (a black box at sign-off).
lane-gds: lane-final
	$(LANE_STAGE) --name gds --output $(LANE_DIR)/6_final.gds --log $(LANE_DIR)/logs/6_gds.log \
	  --inputs flow/stream_gds.py $(LANE_DIR)/6_final.def $(LANE_LEFS) $(LANE_GDS_FILES) $(ASAP7)/KLayout/asap7.lyt \
	  --set TOP=$(LANE) --set DEF=$(LANE_DIR)/6_final.def --set 'LEF_FILES=$(LANE_LEFS)' \
	  --set 'GDS_FILES=$(LANE_GDS_FILES)' --set KLAYOUT_TECH=$(ASAP7)/KLayout/asap7.lyt \
	  --set 'ALLOW_EMPTY=^fakeram_' --set OUTPUT=$(LANE_DIR)/6_final.gds \
	  -- klayout -b -zz -r flow/stream_gds.py

# Abstract of the routed lane: the LEF, then one session for each corner's Liberty
LANE_CORNERS ?= SS TT FF
lane_corner = $(shell echo $(1) | tr A-Z a-z)

# Electrical budget of the lane pins in the top, which the view carries: the transition at the vclk pin
# (a buffer beside it) and the most that the top may give any other input (ps)
LANE_CLOCK_TRANSITION ?= 30
LANE_PIN_MAX_TRANSITION ?= 100

# Budget views: the lane's measured view with every arc made as strict as the port budgets of the lane
# SDC (flow/lane/budget_arcs.py). The top's flow repairs against them, so that the top holds the budgets
# that the lane was closed with; sign-off, flat timing and the hand-off read the measured views. The slow
# view takes the budget's clock-to-output, the fast one keeps the measured values for hold.
LANE_BUDGET_CORNERS ?= SS FF

# CI takes the abstract of the placed lane instead, through these three settings
LANE_ABSTRACT_STAGE ?= lane-final
LANE_ABSTRACT_INPUT ?= $(LANE_DIR)/6_final.odb
LANE_ABSTRACT_DIR ?= $(LANE_DIR)/abstract

lane-abstract: $(LANE_ABSTRACT_STAGE)
	$(LANE_STAGE) --name abstract_lef --output $(LANE_ABSTRACT_DIR)/$(LANE).lef --log $(LANE_DIR)/logs/4_abstract_lef.log \
	  --inputs flow/lane/abstract.tcl $(LANE_COMMON) $(LANE_ABSTRACT_INPUT) \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_ABSTRACT_INPUT) --set VIEW=lef \
	  --set OUTPUT=$(LANE_ABSTRACT_DIR)/$(LANE).lef \
	  -- $(LANE_OPENROAD) flow/lane/abstract.tcl
	$(foreach corner,$(LANE_CORNERS),\
	$(LANE_STAGE) --name abstract_$(call lane_corner,$(corner)) \
	  --output $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).lib \
	  --log $(LANE_DIR)/logs/4_abstract_$(call lane_corner,$(corner)).log \
	  --inputs flow/lane/abstract.tcl flow/lane/liberty_arcs.py $(LANE_COMMON) $(LANE_ABSTRACT_INPUT) $(LANE_SDC_FUNC) \
	  $(call asap7_libs,$(corner),$(LANE_VTS)) $(SRAM_LIB) $(ASAP7)/setRC.tcl $(LANE_RCX_RULES) \
	  $(LANE_BASE_SETTINGS) --set INPUT=$(LANE_ABSTRACT_INPUT) --set VIEW=liberty --set CORNER=$(corner) \
	  --set RCX_RULES=$(LANE_RCX_RULES) \
	  --set CLOCK_TRANSITION=$(LANE_CLOCK_TRANSITION) --set PIN_MAX_TRANSITION=$(LANE_PIN_MAX_TRANSITION) \
	  --set 'LIB_FILES=$(call asap7_libs,$(corner),$(LANE_VTS)) $(SRAM_LIB)' --set SDC_FILE=$(LANE_SDC_FUNC) \
	  --set SET_RC=$(ASAP7)/setRC.tcl --set SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) --set CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  --set OUTPUT=$(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).lib \
	  -- $(LANE_OPENROAD) flow/lane/abstract.tcl &&) true
	$(foreach corner,$(LANE_BUDGET_CORNERS),\
	$(LANE_STAGE) --name budget_view_$(call lane_corner,$(corner)) \
	  --output $(LANE_ABSTRACT_DIR)/$(LANE)_budget_$(call lane_corner,$(corner)).lib \
	  --log $(LANE_DIR)/logs/4_budget_view_$(call lane_corner,$(corner)).log \
	  --inputs flow/lane/budget_arcs.py flow/lane/liberty_arcs.py $(LANE_SDC_FUNC) $(TOP_SDC_FUNC) \
	  $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).lib \
	  $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).arcs.txt \
	  $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).raw.lib \
	  $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).sdc \
	  -- sh -c 'python3 flow/lane/budget_arcs.py $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).arcs.txt \
	  $(LANE_SDC_FUNC) $(LANE_ABSTRACT_DIR)/$(LANE)_budget_$(call lane_corner,$(corner)).arcs.txt \
	  --outputs $(if $(filter SS,$(corner)),budget,measured) --top-sdc $(TOP_SDC_FUNC) && \
	  python3 flow/lane/liberty_arcs.py $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).raw.lib \
	  $(LANE_ABSTRACT_DIR)/$(LANE)_budget_$(call lane_corner,$(corner)).arcs.txt \
	  $(LANE_ABSTRACT_DIR)/$(LANE)_budget_$(call lane_corner,$(corner)).lib \
	  --model-sdc $(LANE_ABSTRACT_DIR)/$(LANE)_$(call lane_corner,$(corner)).sdc \
	  --max-transition $(LANE_PIN_MAX_TRANSITION) --budget $(if $(filter lane-place,$(LANE_ABSTRACT_STAGE)),--placed)' &&) true

# Floorplan and scan targets on the placed lane
LANE_CHECK_DB ?= $(LANE_DIR)/3_place.odb
lane-check: lane-place
	openroad -python -exit flow/check_floorplan.py $(LANE_CHECK_DB) --placed $(LANE_DIR)/3_place.odb \
	  --utilization $(LANE_UTILIZATION) --signal-layers $(LANE_SIGNAL_LAYERS) --clock-layers $(LANE_CLOCK_LAYERS) \
	  --macro-halo $(LANE_MACRO_HALO) --tap-distance 30

# CI gate on the placed lane: unconstrained endpoints, unmatched constraints, macros, supplies
lane-placed-check: lane-place
	FLOW_DIR=flow INPUT=$(LANE_DIR)/3_place.odb SDC_FILE=$(LANE_SDC_FUNC) THREADS=$(LANE_THREADS) \
	  LEF_FILES='$(LANE_LEFS)' LIB_FILES='$(call asap7_libs,SS,$(LANE_VTS)) $(SRAM_LIB)' \
	  SET_RC=$(ASAP7)/setRC.tcl SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  openroad -no_init -exit flow/placed_check.tcl
