# Hand-off views of both levels in build/handoff/ with their manifest, included by the root Makefile after the flow's makefiles

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift

# The flow stages that write the views. HANDOFF_STAGES= collects what is already built.
HANDOFF_STAGES ?= lane-gds lane-abstract top-gds top-abstract

# Each level's final database, layout and abstract
HANDOFF_LANE_DB ?= $(LANE_DIR)/6_final.odb
HANDOFF_LANE_GDS ?= $(LANE_DIR)/6_final.gds
HANDOFF_LANE_ABSTRACT ?= $(LANE_DIR)/abstract
HANDOFF_TOP_DB ?= $(TOP_DIR)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_DIR)/6_final.gds
HANDOFF_TOP_ABSTRACT ?= $(TOP_DIR)/abstract

# Netlist and SPEF: sign-off's when its full run has written them (a % stands for the corner), else
# written here from the final database without its physical-only cells, with one extraction for
# every corner since the platform has one rule set.
HANDOFF_LANE_SIGNOFF ?= build/signoff/$(LANE)
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(TOP_NAME)
ifneq ($(wildcard $(HANDOFF_LANE_SIGNOFF)/layout/final.v),)
HANDOFF_LANE_NETLIST ?= $(HANDOFF_LANE_SIGNOFF)/layout/final.v
HANDOFF_LANE_SPEF ?= $(HANDOFF_LANE_SIGNOFF)/parasitics/%.spef
endif
ifneq ($(wildcard $(HANDOFF_TOP_SIGNOFF)/layout/final.v),)
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_SIGNOFF)/layout/final.v
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
endif
HANDOFF_LANE_NETLIST ?= $(HANDOFF_DIR)/extracted/$(LANE).v
HANDOFF_LANE_SPEF ?= $(HANDOFF_DIR)/extracted/$(LANE).spef
HANDOFF_TOP_NETLIST ?= $(HANDOFF_DIR)/extracted/$(TOP_NAME).v
HANDOFF_TOP_SPEF ?= $(HANDOFF_DIR)/extracted/$(TOP_NAME).spef

# Flat timing reports and the lane port budgets, from make flat-timing
HANDOFF_FLAT_DIR ?= $(FLAT_DIR)
HANDOFF_FLAT_REPORTS = summary setup hold setup_endpoints hold_endpoints into_lanes_setup into_lanes_hold \
  out_of_lanes_setup out_of_lanes_hold clock_latency annotation
handoff_flat_pattern_setup = slack \(
handoff_flat_pattern_hold = slack \(
handoff_flat_pattern_setup_endpoints = \((MET|VIOLATED)\)
handoff_flat_pattern_hold_endpoints = \((MET|VIOLATED)\)
handoff_flat_pattern_annotation = unannotated drivers

# Stage records, as the manifest names the run of each file: the flow folder and the stage
HANDOFF_LANE_STAGE_final = stage:$(LANE_DIR):final
HANDOFF_TOP_STAGE_final = stage:$(TOP_DIR):top_final
HANDOFF_LANE_STAGE_gds = stage:$(LANE_DIR):gds
HANDOFF_TOP_STAGE_gds = stage:$(TOP_DIR):top_gds
HANDOFF_LANE_STAGE_abstract = stage:$(LANE_DIR):abstract_
HANDOFF_TOP_STAGE_abstract = stage:$(TOP_DIR):top_abstract_

.PHONY: handoff-views handoff-release12 top-abstract handoff-collect pin-order

# The views are collected by a second make, which sees the files that the stages wrote. make handoff
# gives the current release's views (flow/eco.mk), and handoff-release12 Release 1.2's.
handoff-views: $(HANDOFF_STAGES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-collect

handoff-release12:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=build/handoff_release12

# Top abstract: the LEF only. The lane's view script measures every arc from the clock port against an
# SDC without reference pins, which the top's port budgets have after the tree (OpenSTA cannot replace
# such an input delay), and write_timing_model alone leaves the clock insertion out of the
# clock-to-output arcs. The top is therefore handed off with its netlist, SPEF and SDC for timing, and
# no Liberty view of its own.
top-abstract: top-final
	$(TOP_STAGE) --name top_abstract_lef --output $(HANDOFF_TOP_ABSTRACT)/$(TOP_NAME).lef \
	  --log $(TOP_DIR)/logs/7_abstract_lef.log \
	  --inputs flow/lane/abstract.tcl $(TOP_COMMON) $(HANDOFF_TOP_DB) \
	  $(TOP_BASE_SETTINGS) --set INPUT=$(HANDOFF_TOP_DB) --set VIEW=lef \
	  --set OUTPUT=$(HANDOFF_TOP_ABSTRACT)/$(TOP_NAME).lef \
	  -- $(TOP_OPENROAD) flow/lane/abstract.tcl

# The written pin order, from the final top layout into doc/
PIN_ORDER_DB ?= $(TOP_DIR)/6_final.odb
pin-order:
	openroad -python -exit flow/handoff/pin_order.py $(PIN_ORDER_DB) --write doc/pin_order.rst

# Netlist and SPEF of a level written from its database: the level's name and database. A failed run
# leaves no netlist behind, so that it is rerun.
HANDOFF_RCX_RULES = $(ASAP7)/rcx_patterns.rules

define handoff_extracted
$(HANDOFF_DIR)/extracted/$(1).v: $(2) flow/flat/views.tcl
	mkdir -p $$(@D)
	INPUT=$(2) NETLIST=$$@ STATE=$$(@:.v=.state.txt) SPEF=$$(@:.v=.spef) RCX_RULES=$(HANDOFF_RCX_RULES) THREADS=4 \
	  openroad -no_init -exit flow/flat/views.tcl > $$(@:.v=.log) 2>&1 || { tail -3 $$(@:.v=.log); rm -f $$@; exit 1; }

$(HANDOFF_DIR)/extracted/$(1).spef: $(HANDOFF_DIR)/extracted/$(1).v
	test -s $$@
endef

$(eval $(call handoff_extracted,$(LANE),$(HANDOFF_LANE_DB)))
$(eval $(call handoff_extracted,$(TOP_NAME),$(HANDOFF_TOP_DB)))

# Manifest rows, each after @@: file, what it is, level, corner, mode, source and run
handoff_manifest =

# One hand-off file: the file, its source, a pattern that it must hold, and for sign-off's views the
# database that they must be newer than (an older one belongs to an earlier layout than the views
# that the flow writes from that database); then what it is, level, corner, mode and run.
define handoff_file
$(1): $(strip $(2) $(4))
	mkdir -p $$(@D)
	$(if $(strip $(4)),test $$< -nt $(strip $(4)) || { echo "handoff: $$< is older than $(strip $(4))"; exit 1; })
	cp $$< $$@
	grep -q -E '$(3)' $$@ || { echo "handoff: $$@ holds no '$(3)'"; exit 1; }
handoff_files += $(1)
handoff_manifest += @@$(1)|$(5)|$(6)|$(7)|$(8)|$(strip $(2))|$(9)
endef

# Sign-off's views name sign-off's run and the database stage that it read.
handoff_signoff_db = $(if $(filter $(HANDOFF_$(1)_SIGNOFF)/%,$(2)),$(HANDOFF_$(1)_DB))
handoff_view_run = $(if $(filter $(HANDOFF_$(1)_SIGNOFF)/%,$(2)),signoff:$(HANDOFF_$(1)_SIGNOFF):,)$(HANDOFF_$(1)_STAGE_final)

# Every view of one level: its name and the prefix of its settings
define handoff_level
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).gds,$(HANDOFF_$(2)_GDS),$(1),,layout (GDS),$(1),,,$(HANDOFF_$(2)_STAGE_gds))
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).lef,$(HANDOFF_$(2)_ABSTRACT)/$(1).lef,^MACRO $(1)$$$$,,abstract (LEF),$(1),,,$(HANDOFF_$(2)_STAGE_abstract)lef)
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).v,$(HANDOFF_$(2)_NETLIST),^module $(1) ,$(call handoff_signoff_db,$(2),$(HANDOFF_$(2)_NETLIST)),netlist (Verilog),$(1),,,$(call handoff_view_run,$(2),$(HANDOFF_$(2)_NETLIST)))
$(foreach corner,$(HANDOFF_CORNERS),
$(if $(filter $(LANE),$(1)),$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1)_$(call lane_corner,$(corner)).lib,$(HANDOFF_$(2)_ABSTRACT)/$(1)_$(call lane_corner,$(corner)).lib,cell \(.?$(1).?\),,abstract (Liberty),$(1),$(corner),func,$(HANDOFF_$(2)_STAGE_abstract)$(call lane_corner,$(corner))))
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1)_$(call lane_corner,$(corner)).spef,$(subst %,$(corner),$(HANDOFF_$(2)_SPEF)),^\*DESIGN .$(1).,$(call handoff_signoff_db,$(2),$(HANDOFF_$(2)_SPEF)),parasitics (SPEF),$(1),$(corner),,$(call handoff_view_run,$(2),$(HANDOFF_$(2)_SPEF))))
endef

$(eval $(call handoff_level,$(LANE),LANE))
$(eval $(call handoff_level,$(TOP_NAME),TOP))

# Plain SDC of one level and mode: the level, the prefix of its settings and the mode. The committed
# SDC is applied to the hand-off netlist at every corner at once and written with each helper call
# resolved, then read back by a fresh session with the netlist and Liberty alone, which must read it
# without a message and hold the same constraints. Only a file that passes is handed off.
handoff_sdc_libs_TOP = $(call asap7_libs,$(1),$(TOP_VTS)) $(HANDOFF_LANE_ABSTRACT)/$(LANE)_$(call lane_corner,$(1)).lib
handoff_sdc_libs_LANE = $(call asap7_libs,$(1),$(LANE_VTS)) $(SRAM_LIB)
handoff_sdc_setup = TOP=$(1) NETLIST=$(HANDOFF_$(2)_NETLIST) CORNERS='$(HANDOFF_CORNERS)' \
  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)='$(call handoff_sdc_libs_$(2),$(corner))')

define handoff_sdc
$(HANDOFF_DIR)/work/$(1).$(3).sdc: constraints/$(1).$(3).sdc $(HANDOFF_$(2)_NETLIST) \
  $(foreach corner,$(HANDOFF_CORNERS),$(subst %,$(corner),$(HANDOFF_$(2)_SPEF))) \
  flow/handoff/plain_sdc.tcl flow/flat/sdc_record.tcl
	mkdir -p $$(@D)
	$(call handoff_sdc_setup,$(1),$(2)) MODE=$(3) SDC=$$< OUTPUT=$$@ CANONICAL=$$(@:.sdc=.timer.sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(subst %,$(corner),$(HANDOFF_$(2)_SPEF))) \
	  sta -no_init -no_splash -threads 1 -exit flow/handoff/plain_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { tail -3 $$(@:.sdc=.log); rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc: $(HANDOFF_DIR)/work/$(1).$(3).sdc flow/handoff/read_sdc.tcl
	$(call handoff_sdc_setup,$(1),$(2)) SDC=$$< CANONICAL=$$(<:.sdc=.timer.sdc) \
	  sta -no_init -no_splash -threads 1 -exit flow/handoff/read_sdc.tcl > $$(<:.sdc=.read.log) 2>&1 \
	  || { grep -E '^(Error|FAIL)' $$(<:.sdc=.read.log) || tail -3 $$(<:.sdc=.read.log); rm -f $$@; exit 1; }
	grep '^PASS' $$(<:.sdc=.read.log)
	mkdir -p $$(@D)
	cp $$< $$@
handoff_files += $(HANDOFF_DIR)/$(1)/$(1).$(3).sdc
handoff_manifest += @@$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc|constraints (plain SDC)|$(1)||$(3)|constraints/$(1).$(3).sdc|checkout
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(LANE),LANE,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(TOP_NAME),TOP,$(mode))))

# Flat timing of both levels and the lane port budgets, for each mode and corner that it ran
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach report,$(HANDOFF_FLAT_REPORTS),\
  $(eval $(call handoff_file,$(HANDOFF_DIR)/flat/$(mode)_$(corner)/$(report).txt,$(HANDOFF_FLAT_DIR)/$(mode)/$(corner)/$(report).txt,$(or $(handoff_flat_pattern_$(report)),^flat timing of $(TOP_NAME)),,flat timing report ($(report)),both,$(corner),$(mode),flat:$(HANDOFF_FLAT_DIR))))))
$(eval $(call handoff_file,$(HANDOFF_DIR)/flat/summary.txt,$(HANDOFF_FLAT_DIR)/summary.txt,^(PASS|FAIL|COMPLETE) ,,flat timing summary,both,,,flat:$(HANDOFF_FLAT_DIR)))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call handoff_file,$(HANDOFF_DIR)/$(LANE)/budgets/lane_budgets_$(mode)_$(corner).txt,$(HANDOFF_FLAT_DIR)/$(mode)/$(corner)/lane_budgets.txt,rows over budget: ,,lane port budgets against the eight placements,$(LANE),$(corner),$(mode),flat:$(HANDOFF_FLAT_DIR)))\
  $(eval $(call handoff_file,$(HANDOFF_DIR)/$(LANE)/budgets/lane_ports_$(mode)_$(corner).txt,$(HANDOFF_FLAT_DIR)/lane_ports_$(mode)_$(corner).txt,^port ,,lane port budgets as the lane SDC sets them,$(LANE),$(corner),$(mode),flat:$(HANDOFF_FLAT_DIR)))))

# Integration notes and the pin order, once the pin order is seen to match the layout handed off
$(HANDOFF_DIR)/work/pin_order.log: $(HANDOFF_TOP_DB) doc/pin_order.rst flow/handoff/pin_order.py
	mkdir -p $(@D)
	openroad -python -exit flow/handoff/pin_order.py $(HANDOFF_TOP_DB) --check doc/pin_order.rst > $@.tmp 2>&1 \
	  || { grep FAIL $@.tmp || tail -3 $@.tmp; exit 1; }
	mv $@.tmp $@

$(eval $(call handoff_file,$(HANDOFF_DIR)/doc/pin_order.rst,doc/pin_order.rst,^Pin order,,pin order of the layout,$(TOP_NAME),,,checkout))
$(HANDOFF_DIR)/doc/pin_order.rst: $(HANDOFF_DIR)/work/pin_order.log
$(eval $(call handoff_file,$(HANDOFF_DIR)/doc/integration.rst,doc/integration.rst,^Barrow-VPU integration,,integration notes,$(TOP_NAME),,,checkout))

# Manifest: every file with what it is, its corner and mode, its source, the run that wrote the source
# (the stage record in the flow folder, sign-off's report, or flat timing's summary) and the commit of
# the checkout, with a checksum
$(HANDOFF_DIR)/MANIFEST.csv: $(handoff_files) flow/handoff/manifest.py
	mkdir -p $(HANDOFF_DIR)/work
	printf '%s' '$(handoff_manifest)' > $(HANDOFF_DIR)/work/manifest.txt
	python3 flow/handoff/manifest.py $(HANDOFF_DIR)/work/manifest.txt $@

handoff-collect: $(HANDOFF_DIR)/MANIFEST.csv
	@echo "handoff: $(words $(handoff_files)) files in $(HANDOFF_DIR), listed in $<"
