# HAND-OFF VIEWS
# Chip integration takes each revision and level from build/handoff/<revision>/<level>/. Every file there is
# written from the level's final stage as the rules of the Makefile and eco.mk build it, and is written again
# when the content of its inputs changes. Logs, stamps and the views' constraint copies stay in
# build/handoff/logs/.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 1

# With HANDOFF_REBUILD=0 the hand-off takes the final files as they stand and leaves their own rules out.
# A signed-off database whose stamps have gone stale (a later script change for another level) is then
# handed off without being rebuilt. make -o cannot stand in for this, because every target of the Makefile
# is secondary and make still walks the prerequisites of an old-assumed file.
HANDOFF_REBUILD ?= 1
handoff_upstream = $(if $(filter 1,$(HANDOFF_REBUILD)),$(1))
A1_BUILD ?= $(BUILD)/a1
handoff_env = FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts PROJECT_ROOT=$(PROJECT_ROOT) \
  THREADS=$(HANDOFF_THREADS) CLOCK_TREE_BUILT=1

# The files of one revision and level.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).lef $(2).v \
  $(foreach corner,slow fast typical,$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,func shift,$(2).$(mode).sdc timing/$(2).$(mode).slow.rpt timing/$(2).$(mode).fast.rpt) \
  $(if $(filter A1,$(1)),spares_used.csv))

# One timing session: $(1) hand-off folder, $(2) level, $(3) partition views (tile only), $(4) mode,
# $(5) corner.
handoff_report = $(1)/timing/$(2).$(4).$(5).rpt
handoff_timing = mkdir -p $(1)/timing && $(HANDOFF_LEVEL_ENV) MODE=$(4) VIEW_CORNER=$(5) \
  SDC=$(PROJECT_ROOT)/constraints/$(2).$(4).sdc SPEF=$(1)/$(2)_$(5).spef \
  LIBS="$(LIBS_$(call uppercase,$(5))) $(if $(3),$(3)/lbm_part_$(5).lib)" \
  $(if $(filter slow,$(5)),SDC_OUT=$(1)/$(2).$(4).sdc) \
  $(OPENROAD) flow/scripts/handoff_timing.tcl > $(handoff_report).log 2>&1 \
  || (tail -20 $(handoff_report).log; exit 1); mv $(handoff_report).log $(handoff_report)

# RULES OF ONE LEVEL
# $(1) revision, $(2) level, $(3) folder of the level's final database and netlist, $(4) hand-off folder of
# the partition whose views the tile reads (empty for the partition), $(5) the level's hand-off folder,
# $(6) its logs, $(7) its GDS. A stamp covers the database, and the later stamps cover that stamp, so the
# large files are read once a run.
handoff_rules = $(call handoff_level,$(1),$(2),$(3),$(4),$(HANDOFF)/$(1)/$(2),$(HANDOFF)/logs/$(1)/$(2),$(5))
define handoff_level
$(6)/database.stamp: private STAMP_INPUTS = $(3)/final.odb \
  $(if $(4),$(4)/lbm_part.lef $(foreach corner,slow fast typical,$(4)/lbm_part_$(corner).lib))
$(6)/database.stamp: | $(call handoff_upstream,$(3)/final.odb) \
  $(if $(4),$(4)/lbm_part.lef $(foreach corner,slow fast typical,$(4)/lbm_part_$(corner).lib))
$(6)/parasitics.stamp: $(6)/database.stamp
$(6)/parasitics.stamp: private STAMP_INPUTS = $(6)/database.stamp flow/scripts/load.tcl \
  flow/scripts/handoff_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(6)/views.stamp: $(6)/parasitics.stamp
$(6)/views.stamp: private STAMP_INPUTS = $(6)/parasitics.stamp flow/scripts/load.tcl \
  flow/scripts/$(if $(4),handoff,part)_views.tcl flow/scripts/view_sdc.tcl constraints/$(2).func.sdc /opt/signoff/sdc.tcl
$(6)/views.stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(LIBS_FAST) $(LIBS_TYPICAL)
$(6)/timing.stamp: $(6)/parasitics.stamp
$(6)/timing.stamp: private STAMP_INPUTS = $(6)/parasitics.stamp flow/scripts/load.tcl \
  flow/scripts/handoff_timing.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc /opt/signoff/sdc.tcl
$(6)/timing.stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(LIBS_FAST)
$(6)/layout.stamp: private STAMP_INPUTS = $(7) $(3)/final.v
$(6)/layout.stamp: | $(call handoff_upstream,$(7) $(3)/final.odb)

$(5)/%: HANDOFF_LEVEL_ENV = $(handoff_env) DESIGN=$(2) STAGE_IN=$(3)/final.odb \
  SDC=$(PROJECT_ROOT)/constraints/$(2).func.sdc MACRO_LEFS="$(MACRO_LEFS) $(if $(4),$(4)/lbm_part.lef)"

# GDS and netlist
$(5)/$(2).gds: $(6)/layout.stamp
	mkdir -p $(5)
	cp $(7) $$@
$(5)/$(2).v: $(6)/layout.stamp
	mkdir -p $(5)
	cp $(3)/final.v $$@

# Parasitics, one extraction for the three corners
$(5)/$(2)_slow.spef $(5)/$(2)_fast.spef $(5)/$(2)_typical.spef &: $(6)/parasitics.stamp
	mkdir -p $(5)
	$$(HANDOFF_LEVEL_ENV) LIBS="$(LIBS_SLOW) $(if $(4),$(4)/lbm_part_slow.lib)" HANDOFF_DIR=$(5) \
	  $(OPENROAD) flow/scripts/handoff_spef.tcl > $(6)/parasitics.log 2>&1 \
	  || (tail -20 $(6)/parasitics.log; exit 1)

# Liberty per corner, each in a session of its own, and the abstract from the slow session. The partition
# takes the script that writes the views the tile is built on.
$(5)/$(2)_%.lib: $(6)/views.stamp | $(5)/$(2)_slow.spef
	$$(HANDOFF_LEVEL_ENV) LIBS="$$(LIBS_$$(call uppercase,$$*)) $(if $(4),$(4)/lbm_part_$$*.lib)" \
	  SPEF=$(5)/$(2)_$$*.spef SDC_SOURCE=$(PROJECT_ROOT)/constraints/$(2).func.sdc \
	  SDC=$(PROJECT_ROOT)/$(6)/$(2)_$$*.view.sdc VIEW_CORNER=$$* VIEW_DIR=$(5) \
	  $(OPENROAD) flow/scripts/$(if $(4),handoff,part)_views.tcl > $(6)/views_$$*.log 2>&1 \
	  || (tail -20 $(6)/views_$$*.log; exit 1)
$(5)/$(2).lef: $(5)/$(2)_slow.lib

# Timing per mode: setup and hold at SS with the mode's SDC as applied, and hold at FF
$(5)/timing/$(2).%.slow.rpt $(5)/$(2).%.sdc: $(6)/timing.stamp | $(5)/$(2)_slow.spef
	$$(call handoff_timing,$(5),$(2),$(4),$$*,slow)
$(5)/timing/$(2).%.fast.rpt: $(6)/timing.stamp | $(5)/$(2)_slow.spef
	$$(call handoff_timing,$(5),$(2),$(4),$$*,fast)
endef

# A0 AND A1
# The A0 tile reads the A0 partition's hand-off views, the A1 tile those of A1. The A1 partition and the list
# of spare cells that it uses come from eco.mk. A1 changes no layer of the top, so the A1 tile is the A0
# tile's database with the A1 partition's views, and its GDS is streamed by eco.mk with the A1 partition.
$(eval $(call handoff_rules,A0,lbm_part,$(BUILD)/lbm_part,,$(BUILD)/lbm_part/final.gds))
$(eval $(call handoff_rules,A0,lbm_tile,$(BUILD)/lbm_tile,$(HANDOFF)/A0/lbm_part,$(BUILD)/lbm_tile/final.gds))
$(eval $(call handoff_rules,A1,lbm_part,$(A1_BUILD)/lbm_part,,$(A1_BUILD)/lbm_part/final.gds))
$(eval $(call handoff_rules,A1,lbm_tile,$(BUILD)/lbm_tile,$(HANDOFF)/A1/lbm_part,\
  $(A1_BUILD)/lbm_tile/final.gds))

$(HANDOFF)/logs/A1/spares.stamp: private STAMP_INPUTS = $(A1_BUILD)/lbm_part/spares_used.csv
$(HANDOFF)/logs/A1/spares.stamp: | $(call handoff_upstream,$(A1_BUILD)/lbm_part/spares_used.csv)
$(HANDOFF)/A1/%/spares_used.csv: $(HANDOFF)/logs/A1/spares.stamp
	mkdir -p $(dir $@)
	cp $(A1_BUILD)/lbm_part/spares_used.csv $@

.PHONY: handoff handoff-a0 handoff-a1 handoff-a0-part handoff-a0-tile handoff-a1-part handoff-a1-tile
handoff-a0-part: $(call handoff_files,A0,lbm_part)
handoff-a0-tile: $(call handoff_files,A0,lbm_tile)
handoff-a1-part: $(call handoff_files,A1,lbm_part)
handoff-a1-tile: $(call handoff_files,A1,lbm_tile)
handoff-a0: handoff-a0-part handoff-a0-tile
handoff-a1: handoff-a1-part handoff-a1-tile
handoff: handoff-a0 handoff-a1
