# Hand-off views of both levels in build/handoff/<level>/, included by the root Makefile after the flow's makefiles

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift

# The flow stages that write the views. HANDOFF_STAGES= collects what is already built.
HANDOFF_STAGES ?= lane-gds lane-abstract top-gds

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

.PHONY: handoff handoff-top-abstract handoff-collect

# The views are collected by a second make, which sees the files that the stages wrote.
handoff: handoff-top-abstract
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-collect

# Top abstract: the LEF, then one session for each corner's Liberty, as for the lane. Each session
# loads its own corner alone, and the model is written from the SDC without its driving cells.
handoff_top_libs = $(call asap7_libs,$(1),$(TOP_VTS)) $(TOP_LANE_ABSTRACT)/$(LANE)_$(call lane_corner,$(1)).lib

handoff-top-abstract: $(HANDOFF_STAGES)
	$(TOP_STAGE) --name top_abstract_lef --output $(HANDOFF_TOP_ABSTRACT)/$(TOP_NAME).lef \
	  --log $(TOP_DIR)/logs/7_abstract_lef.log \
	  --inputs flow/lane/abstract.tcl $(TOP_COMMON) $(HANDOFF_TOP_DB) \
	  $(TOP_BASE_SETTINGS) --set INPUT=$(HANDOFF_TOP_DB) --set VIEW=lef \
	  --set OUTPUT=$(HANDOFF_TOP_ABSTRACT)/$(TOP_NAME).lef \
	  -- $(TOP_OPENROAD) flow/lane/abstract.tcl
	$(foreach corner,$(HANDOFF_CORNERS),\
	$(TOP_STAGE) --name top_abstract_$(call lane_corner,$(corner)) \
	  --output $(HANDOFF_TOP_ABSTRACT)/$(TOP_NAME)_$(call lane_corner,$(corner)).lib \
	  --log $(TOP_DIR)/logs/7_abstract_$(call lane_corner,$(corner)).log \
	  --inputs flow/lane/abstract.tcl $(TOP_COMMON) $(HANDOFF_TOP_DB) $(TOP_SDC_FUNC) \
	  $(call handoff_top_libs,$(corner)) $(ASAP7)/setRC.tcl $(TOP_RCX_RULES) \
	  $(TOP_BASE_SETTINGS) --set INPUT=$(HANDOFF_TOP_DB) --set VIEW=liberty --set CORNER=$(corner) \
	  --set RCX_RULES=$(TOP_RCX_RULES) --set 'LIB_FILES=$(call handoff_top_libs,$(corner))' \
	  --set SDC_FILE=$(TOP_SDC_FUNC) --set SET_RC=$(ASAP7)/setRC.tcl \
	  --set SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) --set CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  --set OUTPUT=$(HANDOFF_TOP_ABSTRACT)/$(TOP_NAME)_$(call lane_corner,$(corner)).lib \
	  -- $(TOP_OPENROAD) flow/lane/abstract.tcl &&) true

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

# One hand-off file: the file, its source, a pattern that it must hold, and for sign-off's views the
# database that they must be newer than. An older one belongs to an earlier layout than the views
# that the flow writes from that database.
define handoff_file
$(1): $(strip $(2) $(4))
	mkdir -p $$(@D)
	$(if $(strip $(4)),test $$< -nt $(strip $(4)) || { echo "handoff: $$< is older than $(strip $(4))"; exit 1; })
	cp $$< $$@
	grep -q -E '$(3)' $$@ || { echo "handoff: $$@ holds no '$(3)'"; exit 1; }
handoff_files += $(1)
handoff_sources += $(1)=$(strip $(2))
endef

handoff_signoff_db = $(if $(filter $(HANDOFF_$(1)_SIGNOFF)/%,$(2)),$(HANDOFF_$(1)_DB))

# Every view of one level: its name and the prefix of its settings
define handoff_level
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).gds,$(HANDOFF_$(2)_GDS),$(1))
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).lef,$(HANDOFF_$(2)_ABSTRACT)/$(1).lef,^MACRO $(1)$$$$)
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).v,$(HANDOFF_$(2)_NETLIST),^module $(1) ,$(call handoff_signoff_db,$(2),$(HANDOFF_$(2)_NETLIST)))
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1)_$(call lane_corner,$(corner)).lib,$(HANDOFF_$(2)_ABSTRACT)/$(1)_$(call lane_corner,$(corner)).lib,cell \(.?$(1).?\))
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1)_$(call lane_corner,$(corner)).spef,$(subst %,$(corner),$(HANDOFF_$(2)_SPEF)),^\*DESIGN .$(1).,$(call handoff_signoff_db,$(2),$(HANDOFF_$(2)_SPEF))))
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_file,$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc,constraints/$(1).$(mode).sdc,create_clock))
endef

$(eval $(call handoff_level,$(LANE),LANE))
$(eval $(call handoff_level,$(TOP_NAME),TOP))

# The source of every view, beside them
$(HANDOFF_DIR)/sources.txt: $(handoff_files)
	printf '%s\n' $(handoff_sources) | sed 's/=/ from /' > $@

handoff-collect: $(HANDOFF_DIR)/sources.txt
	@cat $<
