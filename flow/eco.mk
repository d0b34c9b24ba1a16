# ECO 1 on Release 1.2: the illegal-op record register, included by the root Makefile after flow/top.mk

ECO_NAME = barrow_vpu_eco1
ECO_DIR ?= build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN = $(ECO_SRC)/design.json

.PHONY: eco-src

# Patched copy of the RTL and the testbench
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json flow/eco/design_copy.py $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) true
	python3 flow/eco/design_copy.py --design design.json --copy $(ECO_SRC) --output $@

# Synthesis of the patched copy, with the top's settings
ECO_STAGE = python3 flow/stage.py --times $(ECO_DIR)/run_times.txt
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-synth

eco-synth: eco-src lane-abstract
	$(ECO_STAGE) --name eco_synth --output $(ECO_DIR)/1_synth.v --log $(ECO_DIR)/logs/1_synth.log \
	  --inputs flow/synth.tcl $(ECO_RTL) $(call asap7_libs,SS,$(TOP_VTS)) $(SRAM_LIB) $(TOP_LANE_LIB_SS) \
	  --set TOP=$(TOP_NAME) --set 'RTL_FILES=$(ECO_RTL)' --set 'BLACKBOXES=vpu_lane fakeram_256x64' \
	  --set 'LIB_FILES=$(call asap7_libs,SS,$(TOP_VTS))' --set 'MACRO_LIBS=$(TOP_LANE_LIB_SS) $(SRAM_LIB)' \
	  --set 'DONT_USE=$(ASAP7_DONT_USE)' --set ABC_DELAY=$(TOP_ABC_DELAY) --set CLOCKGATE_MIN=$(TOP_CLOCKGATE_MIN) \
	  --set OUT_NETLIST=$(ECO_DIR)/1_synth.v --set STAT_FILE=$(ECO_DIR)/synth_stat.txt \
	  -- yosys -c flow/synth.tcl

# Physical ECO on Release 1.2's routed top: the patch applied, routed, repaired in each mode, filled
# and streamed. ECO_START_STAGE names the stage that makes the start database (empty for a copy).
ECO_START_DIR ?= $(TOP_DIR)
ECO_START = $(ECO_START_DIR)/6_final.odb
ECO_START_SPEF = $(ECO_START_DIR)/6_final.spef
ECO_START_STAGE ?= top-final
ECO_PATCH ?= $(ECO_DIR)/patch.json
ECO_PATCH_STAGE ?= eco-patch
ECO_OPENROAD = openroad -no_init -exit
ECO_SDC_SHIFT = constraints/barrow_vpu.shift.sdc
ECO_COMMON = flow/eco/eco.tcl $(TOP_COMMON) $(ECO_START) $(ASAP7)/setRC.tcl $(TOP_RCX_RULES)
ECO_LIBS = $(TOP_MEASURED_SLOW_LIBS) $(TOP_MEASURED_FAST_LIBS) $(TOP_MEASURED_TYPICAL_LIBS)
ECO_SETTINGS = $(TOP_BASE_SETTINGS) --set START=$(ECO_START) --set SET_RC=$(ASAP7)/setRC.tcl \
  --set SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) --set CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) --set RCX_RULES=$(TOP_RCX_RULES) \
  --set 'SLOW_LIB_FILES=$(TOP_MEASURED_SLOW_LIBS)' --set 'FAST_LIB_FILES=$(TOP_MEASURED_FAST_LIBS)' \
  --set 'TYPICAL_LIB_FILES=$(TOP_MEASURED_TYPICAL_LIBS)' --set REPORT_DIR=$(ECO_DIR)/reports

# Detailed routing runs on eight threads (its result depends on the count, so it is fixed here)
ECO_ROUTE_THREADS = 8

# Setup margin of the repair before routing, for the wire of the new nets that it cannot see yet
ECO_APPLY_SETUP_MARGIN ?= 20

.PHONY: eco-apply eco-route eco-repair-func eco-repair-shift eco-reroute eco-final eco-gds eco-report

eco-apply: $(ECO_START_STAGE) $(ECO_PATCH_STAGE)
	$(ECO_STAGE) --name eco_apply --output $(ECO_DIR)/5_1_apply.odb --log $(ECO_DIR)/logs/5_1_apply.log \
	  --inputs flow/eco/apply.tcl $(ECO_COMMON) $(ECO_LIBS) $(ECO_START_SPEF) $(TOP_SDC_FUNC) $(ECO_PATCH) \
	  $(ECO_SETTINGS) --set INPUT=$(ECO_START) --set SPEF=$(ECO_START_SPEF) --set TOP_SDC=$(TOP_SDC_FUNC) \
	  --set PATCH=$(ECO_PATCH) --set OUTPUT=$(ECO_DIR)/5_1_apply.odb \
	  --set APPLY_SETUP_MARGIN=$(ECO_APPLY_SETUP_MARGIN) --set SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	  --set HOLD_MARGIN=$(TOP_HOLD_MARGIN) --set ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
	  -- $(ECO_OPENROAD) flow/eco/apply.tcl

eco-route: eco-apply
	$(ECO_STAGE) --name eco_route --output $(ECO_DIR)/5_2_route.odb --output $(ECO_DIR)/5_2_route.spef \
	  --log $(ECO_DIR)/logs/5_2_route.log \
	  --inputs flow/eco/route.tcl $(ECO_COMMON) $(ECO_LIBS) $(ECO_DIR)/5_1_apply.odb \
	  $(ECO_SETTINGS) --set THREADS=$(ECO_ROUTE_THREADS) --set STAGE=route --set REFERENCE=$(ECO_START) \
	  --set INPUT=$(ECO_DIR)/5_1_apply.odb \
	  --set OUTPUT=$(ECO_DIR)/5_2_route.odb --set OUTPUT_SPEF=$(ECO_DIR)/5_2_route.spef \
	  -- $(ECO_OPENROAD) flow/eco/route.tcl

# Repair in the functional mode, then in shift mode on its result, both on the routed patch's extraction,
# and one routing of what the two changed
eco-repair-func: eco-route
	$(ECO_STAGE) --name eco_repair_func --output $(ECO_DIR)/5_3_repair_func.odb --log $(ECO_DIR)/logs/5_3_repair_func.log \
	  --inputs flow/eco/repair.tcl $(ECO_COMMON) $(ECO_LIBS) $(TOP_SDC_FUNC) $(ECO_DIR)/5_2_route.odb $(ECO_DIR)/5_2_route.spef \
	  $(ECO_SETTINGS) --set MODE=func --set SDC=$(TOP_SDC_FUNC) \
	  --set INPUT=$(ECO_DIR)/5_2_route.odb --set SPEF=$(ECO_DIR)/5_2_route.spef --set OUTPUT=$(ECO_DIR)/5_3_repair_func.odb \
	  --set SETUP_MARGIN=$(TOP_SETUP_MARGIN) --set HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  --set ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
	  -- $(ECO_OPENROAD) flow/eco/repair.tcl

eco-repair-shift: eco-repair-func
	$(ECO_STAGE) --name eco_repair_shift --output $(ECO_DIR)/5_4_repair_shift.odb --log $(ECO_DIR)/logs/5_4_repair_shift.log \
	  --inputs flow/eco/repair.tcl $(ECO_COMMON) $(ECO_LIBS) $(ECO_SDC_SHIFT) $(ECO_DIR)/5_3_repair_func.odb \
	  $(ECO_DIR)/5_2_route.spef \
	  $(ECO_SETTINGS) --set MODE=shift --set SDC=$(ECO_SDC_SHIFT) \
	  --set INPUT=$(ECO_DIR)/5_3_repair_func.odb --set SPEF=$(ECO_DIR)/5_2_route.spef \
	  --set OUTPUT=$(ECO_DIR)/5_4_repair_shift.odb \
	  --set SETUP_MARGIN=$(TOP_SETUP_MARGIN) --set HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  --set ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
	  -- $(ECO_OPENROAD) flow/eco/repair.tcl

eco-reroute: eco-repair-shift
	$(ECO_STAGE) --name eco_reroute --output $(ECO_DIR)/5_5_reroute.odb --output $(ECO_DIR)/5_5_reroute.spef \
	  --log $(ECO_DIR)/logs/5_5_reroute.log \
	  --inputs flow/eco/route.tcl $(ECO_COMMON) $(ECO_LIBS) $(ECO_DIR)/5_4_repair_shift.odb $(ECO_DIR)/5_2_route.odb \
	  $(ECO_SETTINGS) --set THREADS=$(ECO_ROUTE_THREADS) --set STAGE=reroute --set REFERENCE=$(ECO_DIR)/5_2_route.odb \
	  --set INPUT=$(ECO_DIR)/5_4_repair_shift.odb \
	  --set OUTPUT=$(ECO_DIR)/5_5_reroute.odb --set OUTPUT_SPEF=$(ECO_DIR)/5_5_reroute.spef \
	  -- $(ECO_OPENROAD) flow/eco/route.tcl

eco-final: eco-reroute
	$(ECO_STAGE) --name eco_final --output $(ECO_DIR)/6_final.odb --output $(ECO_DIR)/6_final.def \
	  --output $(ECO_DIR)/6_final.v --output $(ECO_DIR)/6_final.spef --log $(ECO_DIR)/logs/6_final.log \
	  --inputs flow/eco/final.tcl $(ECO_COMMON) $(ECO_LIBS) $(TOP_SDC_FUNC) $(ECO_DIR)/5_5_reroute.odb \
	  $(ECO_SETTINGS) --set INPUT=$(ECO_DIR)/5_5_reroute.odb --set TOP_SDC=$(TOP_SDC_FUNC) \
	  --set OUTPUT=$(ECO_DIR)/6_final.odb --set DEF=$(ECO_DIR)/6_final.def --set NETLIST=$(ECO_DIR)/6_final.v \
	  --set SPEF=$(ECO_DIR)/6_final.spef --set 'FILL_CELLS=$(TOP_FILL_CELLS)' \
	  -- $(ECO_OPENROAD) flow/eco/final.tcl

eco-gds: eco-final
	$(ECO_STAGE) --name eco_gds --output $(ECO_DIR)/6_final.gds --log $(ECO_DIR)/logs/6_gds.log \
	  --inputs flow/top/stream_gds.py $(ECO_DIR)/6_final.def $(TOP_LEFS) $(TOP_GDS_FILES) $(ASAP7)/KLayout/asap7.lyt \
	  $(filter-out -,$(TOP_LANE_GDS)) \
	  --set TOP=$(TOP_NAME) --set BLOCK=vpu_lane --set BLOCK_GDS=$(TOP_LANE_GDS) --set DEF=$(ECO_DIR)/6_final.def \
	  --set 'LEF_FILES=$(TOP_LEFS)' --set 'GDS_FILES=$(TOP_GDS_FILES)' --set KLAYOUT_TECH=$(ASAP7)/KLayout/asap7.lyt \
	  --set 'ALLOW_EMPTY=^fakeram_' --set OUTPUT=$(ECO_DIR)/6_final.gds \
	  -- klayout -b -zz -r flow/top/stream_gds.py

# Setup and hold at SS, FF and TT in both modes, on the start and on the result, each mode and
# database in a session of its own
ECO_REPORT = FLOW_DIR=flow THREADS=4 TOP=$(TOP_NAME) 'DONT_USE=$(ASAP7_DONT_USE)' SET_RC=$(ASAP7)/setRC.tcl \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) REPORT_DIR=$(ECO_DIR)/reports \
  'SLOW_LIB_FILES=$(TOP_MEASURED_SLOW_LIBS)' 'FAST_LIB_FILES=$(TOP_MEASURED_FAST_LIBS)' \
  'TYPICAL_LIB_FILES=$(TOP_MEASURED_TYPICAL_LIBS)'
eco-report: eco-final
	$(foreach mode,func shift,\
	$(ECO_REPORT) INPUT=$(ECO_START) SPEF=$(ECO_START_SPEF) MODE=$(mode) SDC=constraints/barrow_vpu.$(mode).sdc STAGE=start \
	  $(ECO_OPENROAD) flow/eco/report.tcl > $(ECO_DIR)/logs/report_start_$(mode).log &&) true
	$(foreach mode,func shift,\
	$(ECO_REPORT) INPUT=$(ECO_DIR)/6_final.odb SPEF=$(ECO_DIR)/6_final.spef MODE=$(mode) SDC=constraints/barrow_vpu.$(mode).sdc STAGE=eco \
	  $(ECO_OPENROAD) flow/eco/report.tcl > $(ECO_DIR)/logs/report_eco_$(mode).log &&) true
	grep -h '^eco: \(start\|eco\) ' $(ECO_DIR)/logs/report_*.log

# Own checks on the ECO'd top
# Each check writes into a folder of its own, so that Release 1.2's results in build/tests and build/flat
# stay as they are.
ECO_CHECKS_DIR ?= build/eco1_checks
ECO_LAYOUT = $(ECO_DIR)/6_final
ECO_SIGNOFF_DIR = build/signoff/$(ECO_NAME)

.PHONY: eco-checks eco-scan-sim eco-xprop-sim eco-latency-sim eco-flat-timing eco-flat-correlation eco-top-check \
  eco-drc-draws eco-abstract handoff-eco1

# Every check runs, one after the other, and any failure fails the target.
eco-checks:
	$(MAKE) --no-print-directory --jobs=1 --keep-going eco-xprop-sim eco-latency-sim eco-scan-sim eco-flat-timing \
	  eco-flat-correlation eco-top-check

# Scan shift simulation with the length of every chain stated. The lengths are Release 1.2's, traced from
# its final netlists, plus the new scan flops on the chains that ECO_SCAN_ADDED names as CHAIN:FLOPS (for
# example 16:4 17:4 18:4). Each "scan:" line of the apply log names the flop that follows a new one, and
# release_members.txt gives the chain of every Release 1.2 flop. Note that a top chain may hold at most
# 1,600 flops, which the chain rules check too.
ECO_SCAN_DIR = $(ECO_CHECKS_DIR)/scan
ECO_SCAN_ADDED ?=
ECO_SCAN_FLOPS = 12
ECO_SCAN_VCLK_CHAINS = 16 17 18 19
ECO_SCAN_RELEASE = $(ECO_SCAN_DIR)/release_lengths.txt
ECO_SCAN_TOP = $(call scan_newer,$(ECO_SIGNOFF_DIR)/layout/final.v,$(ECO_LAYOUT).v)
ECO_SCAN_SCRIPTS = tests/scan/scan_sim.py tests/scan/chains.py tests/scan/netlist.py

$(ECO_SCAN_RELEASE): $(SCAN_FINAL_LANE) $(SCAN_FINAL_TOP) $(ECO_SCAN_SCRIPTS)
	$(SCAN_SIM) --netlist $(SCAN_FINAL_LANE) $(SCAN_FINAL_TOP) --top barrow_vpu --chains $(SCAN_TOP_CHAINS) \
	  --trace-only --write-lengths $@ --write-members $(ECO_SCAN_DIR)/release_members.txt --work $(ECO_SCAN_DIR)/release

# With ECO_SCAN_ADDED empty, the counts come from the apply log's "scan: new flops by chain" line.
eco-scan-sim: $(ECO_SCAN_RELEASE) $(ECO_DESIGN) flow/eco/scan_expected.py
	added='$(ECO_SCAN_ADDED)'; \
	if [ -z "$$added" ]; then added=$$(sed -n 's/^apply: scan: new flops by chain //p' $(ECO_DIR)/logs/5_1_apply.log); fi; \
	python3 flow/eco/scan_expected.py --release $(ECO_SCAN_RELEASE) --added "$$added" \
	  --flops $(ECO_SCAN_FLOPS) --chains $(ECO_SCAN_VCLK_CHAINS) --lane-chains $(SCAN_LANE_CHAINS) \
	  --top-output $(ECO_SCAN_DIR)/expected_barrow_vpu.txt --lane-output $(ECO_SCAN_DIR)/expected_vpu_lane.txt
	$(SCAN_SIM) --netlist $(SCAN_FINAL_LANE) --top vpu_lane --chains $(SCAN_LANE_CHAINS) \
	  --expect-lengths $(ECO_SCAN_DIR)/expected_vpu_lane.txt --work $(ECO_SCAN_DIR)/vpu_lane
	$(SCAN_SIM) --netlist $(SCAN_FINAL_LANE) $(ECO_SCAN_TOP) --top barrow_vpu --chains $(SCAN_TOP_CHAINS) \
	  --design $(ECO_DESIGN) --expect-lengths $(ECO_SCAN_DIR)/expected_barrow_vpu.txt --work $(ECO_SCAN_DIR)/barrow_vpu

# Four-state reset check and latency measurement on the patched RTL. The four-state bench also reads
# ILLEGAL_INFO, which no output of Release 1.2's bench shows.
eco-xprop-sim: $(ECO_DESIGN)
	tests/rtl_bench.sh tests/xprop/xprop_tb.sv xprop_tb XPROP $(ECO_CHECKS_DIR)/xprop $(ECO_DESIGN) XPROP_ILLEGAL_INFO

eco-latency-sim: $(ECO_DESIGN)
	tests/rtl_bench.sh tests/latency/latency_tb.sv latency_tb LATENCY $(ECO_CHECKS_DIR)/latency $(ECO_DESIGN)

# Flat timing, the lane budget table and the correlation of the ECO'd top with Release 1.2's lane. The
# ECO sign-off's netlist and parasitics are read once they are newer than the layout, else the layout's
# own views are written into ECO_FLAT_DIR.
ECO_FLAT_DIR ?= build/flat_eco1
ifeq ($(shell test $(ECO_SIGNOFF_DIR)/layout/final.v -nt $(ECO_LAYOUT).odb && echo newer),newer)
ECO_FLAT_VIEWS = FLAT_TOP_OUT=$(ECO_SIGNOFF_DIR)
else
ECO_FLAT_VIEWS = FLAT_TOP_OUT=$(ECO_SIGNOFF_DIR) TOP_NETLIST=$(ECO_FLAT_DIR)/$(TOP_NAME).v \
  TOP_SPEF_SS=$(ECO_FLAT_DIR)/$(TOP_NAME).spef TOP_SPEF_FF=$(ECO_FLAT_DIR)/$(TOP_NAME).spef
endif
ECO_FLAT = FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP_DB=$(ECO_LAYOUT).odb $(ECO_FLAT_VIEWS)
eco_layout_check = test -f $(1) || { echo "$@: $(1) does not exist"; exit 1; }

eco-flat-timing:
	@$(call eco_layout_check,$(ECO_LAYOUT).odb)
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)

eco-flat-correlation:
	@$(call eco_layout_check,$(ECO_LAYOUT).odb)
	$(MAKE) --no-print-directory flat-correlation $(ECO_FLAT)

# Floorplan check of the ECO'd layout; top-check prints its result, which is kept here
ECO_TOP_CHECK_DIR = $(ECO_CHECKS_DIR)/top_check

eco-top-check:
	@$(call eco_layout_check,$(ECO_LAYOUT).odb)
	mkdir -p $(ECO_TOP_CHECK_DIR)
	$(MAKE) --no-print-directory top-check TOP_CHECK_DB=$(ECO_LAYOUT).odb 2>&1 | tee $(ECO_TOP_CHECK_DIR)/top_check.log; \
	  exit $${PIPESTATUS[0]}

# Sign-off's DRC on other draws of its windows, two runs at a time, each into its own folder, then one
# table of the draws. A draw that fails its DRC fails the target once the table is written.
ECO_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
ECO_DRC_JOBS ?= 6
ECO_DRC_RUNS = 2
ECO_DRC_OUT = build/signoff/eco1_drc_seed

eco-drc-draws:
	@$(call eco_layout_check,$(ECO_LAYOUT).gds)
	mkdir -p $(ECO_CHECKS_DIR)
	status=0; \
	$(MAKE) --no-print-directory --jobs=$(ECO_DRC_RUNS) --keep-going --output-sync=target \
	  $(addprefix eco-drc-seed-,$(ECO_DRC_SEEDS)) || status=1; \
	python3 flow/eco/drc_draws.py --output $(ECO_CHECKS_DIR)/drc_draws.txt \
	  $(foreach seed,$(ECO_DRC_SEEDS),$(seed)=$(ECO_DRC_OUT)$(seed)/report.json) || status=1; \
	exit $$status

eco-drc-seed-%:
	signoff run signoff/barrow_vpu_eco1.toml --only drc --seed $* -j $(ECO_DRC_JOBS) --out $(ECO_DRC_OUT)$*

# Hand-off of Release 1.3: the ECO'd top with Release 1.2's lane views
ECO_HANDOFF_DIR ?= build/handoff
ECO_HANDOFF = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_STAGES='lane-gds lane-abstract eco-gds eco-abstract' \
  HANDOFF_TOP_DB=$(ECO_LAYOUT).odb HANDOFF_TOP_GDS=$(ECO_LAYOUT).gds HANDOFF_TOP_ABSTRACT=$(ECO_DIR)/abstract \
  HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF_DIR) HANDOFF_FLAT_DIR=$(ECO_FLAT_DIR) \
  HANDOFF_TOP_STAGE_final=stage:$(ECO_DIR):eco_final HANDOFF_TOP_STAGE_gds=stage:$(ECO_DIR):eco_gds \
  HANDOFF_TOP_STAGE_abstract=stage:$(ECO_DIR):eco_abstract_

.PHONY: handoff

handoff: handoff-eco1

handoff-eco1:
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)

# The top's LEF from the ECO'd layout. top-abstract follows Release 1.2's final stage and keeps its log and
# run record in Release 1.2's folder, so the ECO has a stage of its own.
eco-abstract: eco-gds
	$(ECO_STAGE) --name eco_abstract_lef --output $(ECO_DIR)/abstract/$(TOP_NAME).lef \
	  --log $(ECO_DIR)/logs/7_abstract_lef.log \
	  --inputs flow/lane/abstract.tcl $(TOP_COMMON) $(ECO_LAYOUT).odb \
	  $(TOP_BASE_SETTINGS) --set INPUT=$(ECO_LAYOUT).odb --set VIEW=lef \
	  --set OUTPUT=$(ECO_DIR)/abstract/$(TOP_NAME).lef \
	  -- $(TOP_OPENROAD) flow/lane/abstract.tcl

# Functional patch on the start database (flow/eco/patch.py), against the netlist the start was built from.
# ECO_START_DB=.../3_place.odb gives an early patch, whose names hold for every cell that placement kept.
ECO_START_DB ?= $(ECO_START)
ECO_RELEASE_NETLIST ?= $(ECO_START_DIR)/1_synth.v
ECO_PATCH_LIBS = $(call asap7_libs,SS,$(TOP_VTS))
ECO_PATCH_MACRO_LIBS = $(TOP_LANE_LIB_SS) $(SRAM_LIB)
ECO_PATCH_ARGS = --old $(ECO_RELEASE_NETLIST) --start $(ECO_DIR)/start_netlist.json \
  --liberty $(ECO_PATCH_LIBS) --macro-liberty $(ECO_PATCH_MACRO_LIBS) \
  --dont-use '$(ASAP7_DONT_USE)' --abc-delay $(TOP_ABC_DELAY)

.PHONY: eco-start-netlist eco-patch eco-patch-check

eco-start-netlist: $(ECO_START_STAGE)
	$(ECO_STAGE) --name eco_start_netlist --output $(ECO_DIR)/start_netlist.json --log $(ECO_DIR)/logs/start_netlist.log \
	  --inputs flow/eco/dump_netlist.py $(ECO_START_DB) \
	  --set INPUT=$(ECO_START_DB) --set OUTPUT=$(ECO_DIR)/start_netlist.json \
	  -- openroad -python -exit -threads 4 flow/eco/dump_netlist.py

eco-patch: eco-synth eco-start-netlist
	$(ECO_STAGE) --name eco_patch --output $(ECO_DIR)/patch.json --output $(ECO_DIR)/patch_plain.json \
	  --output $(ECO_DIR)/patch_summary.txt --log $(ECO_DIR)/logs/patch.log \
	  --inputs flow/eco/patch.py flow/eco/netlist.py $(ECO_RELEASE_NETLIST) $(ECO_DIR)/1_synth.v \
	  $(ECO_DIR)/start_netlist.json $(ECO_PATCH_LIBS) $(ECO_PATCH_MACRO_LIBS) \
	  -- python3 flow/eco/patch.py $(ECO_PATCH_ARGS) --new $(ECO_DIR)/1_synth.v \
	  --output $(ECO_DIR)/patch.json --plain $(ECO_DIR)/patch_plain.json --summary $(ECO_DIR)/patch_summary.txt \
	  --work $(ECO_DIR)/patch_work

# The release's netlist against itself, whose patch must come out empty
eco-patch-check: eco-start-netlist
	python3 flow/eco/patch.py $(ECO_PATCH_ARGS) --new $(ECO_RELEASE_NETLIST) \
	  --output $(ECO_DIR)/patch_check/patch.json --summary $(ECO_DIR)/patch_check/patch_summary.txt \
	  --work $(ECO_DIR)/patch_check/work --expect-unchanged

# Mutant proofs on the patched copy (eco-mutant-proofs)
# The proofs of the default draw's survivors, the reset order proof that the host read proof rests
# on, the swap hold proof of the draw with seed 2 and the butterfly saturation proof of the draw with
# seed 3, each with its control run and, where it has one, its cover run. The .sby
# files reach the RTL and their bad inputs by paths relative to tests/formal (../../rtl,
# ../../build/tests/formal/variants and ../../build/formal_reset/variants). We copy them unchanged
# into a tree of the repository's layout under ECO_FORMAL_DIR, whose rtl/ is the patched copy's, and
# run them there. Release 1.2's runs in build/tests/formal and build/formal_reset stay as they are.
ECO_FORMAL_DIR ?= $(ECO_CHECKS_DIR)/formal
ECO_FORMAL_TREE = $(ECO_FORMAL_DIR)/tree
ECO_FORMAL_SBY = $(ECO_FORMAL_TREE)/tests/formal
ECO_FORMAL_VARIANTS = dispatch_op_repeated dispatch_read_latency_5 cdc_abort_okay dispatch_hold_inverted \
  dispatch_hold_inverted_error_ignored
ECO_FORMAL_RESET_VARIANTS = cdc_start_in_reset
ECO_FORMAL_TOP_TASKS = vd0_enable vd0_enable_control vd0_enable_cover hclk_response hclk_response_control \
  hclk_response_cover host_read host_read_control host_read_cover
ECO_FORMAL_RESET_TASKS = reset_order reset_order_control reset_order_cover
ECO_FORMAL_SWAP_TASKS = proof control cover
ECO_FORMAL_BUTTERFLY_VARIANTS = butterfly_compare_bit3 butterfly_compare_bit15
ECO_FORMAL_BUTTERFLY_TASKS = proof control

.PHONY: eco-mutant-proofs

eco-mutant-proofs: $(ECO_DESIGN)
	rm -rf $(ECO_FORMAL_DIR)
	mkdir -p $(ECO_FORMAL_SBY) $(ECO_FORMAL_TREE)/build/tests/formal/variants $(ECO_FORMAL_TREE)/build/formal_reset/variants
	cp -r $(ECO_SRC)/rtl $(ECO_FORMAL_TREE)/rtl
	cp tests/formal/*.sby tests/formal/*.sv tests/formal/*.f $(ECO_FORMAL_SBY)/
	for variant in $(ECO_FORMAL_VARIANTS); do \
	  python3 tests/formal/variant.py --root $(ECO_SRC) $$variant \
	    $(ECO_FORMAL_TREE)/build/tests/formal/variants/$$variant.sv || exit 1; \
	done
	for variant in $(ECO_FORMAL_RESET_VARIANTS); do \
	  python3 tests/formal/variant.py --root $(ECO_SRC) $$variant \
	    $(ECO_FORMAL_TREE)/build/formal_reset/variants/$$variant.sv || exit 1; \
	done
	for variant in $(ECO_FORMAL_BUTTERFLY_VARIANTS); do \
	  python3 tests/formal/variant.py --root $(ECO_SRC) --module vpu_butterfly_variant $$variant \
	    $(ECO_FORMAL_TREE)/build/tests/formal/variants/$$variant.sv || exit 1; \
	done
	cd $(ECO_FORMAL_SBY) && for task in $(ECO_FORMAL_TOP_TASKS); do \
	  sby -f --prefix $(abspath $(ECO_FORMAL_DIR))/top_survivors top_survivors.sby $$task || exit 1; \
	done
	cd $(ECO_FORMAL_SBY) && for task in $(ECO_FORMAL_RESET_TASKS); do \
	  sby -f --prefix $(abspath $(ECO_FORMAL_DIR))/reset_crossing reset_crossing.sby $$task || exit 1; \
	done
	cd $(ECO_FORMAL_SBY) && for task in $(ECO_FORMAL_SWAP_TASKS); do \
	  sby -f --prefix $(abspath $(ECO_FORMAL_DIR))/swap_hold swap_hold.sby $$task || exit 1; \
	done
	cd $(ECO_FORMAL_SBY) && for task in $(ECO_FORMAL_BUTTERFLY_TASKS); do \
	  sby -f --prefix $(abspath $(ECO_FORMAL_DIR))/butterfly_saturation butterfly_saturation.sby $$task || exit 1; \
	done
