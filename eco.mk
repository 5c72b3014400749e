# REVISION A1 OF THE PARTITION
# A1 is a metal-only ECO on the partition's final A0 database. The A1 RTL is eco/lbm_a1.patch on a
# copy of rtl/, synthesized with the partition's own settings for the equivalence proof. The ECO stage
# rewires spare cells in build/lbm_part/final.odb and routes the signal nets again; the final stage, the
# GDS and the views then follow the A0 flow into build/a1/lbm_part.
A1 := $(BUILD)/a1
A1_RTL := $(A1)/rtl
A1_PART := $(A1)/lbm_part
RTL_a1 := $(patsubst $(RTL_DIR)/%,$(abspath $(A1_RTL))/%,$(RTL_lbm_part))

.PHONY: a1 a1-rtl a1-synth a1-views
a1: a1-rtl $(A1_PART)/synth.v $(A1_PART)/final.gds a1-views

# PATCHED RTL
# The RTL patch applies without fuzz, since A1's synthesis and proofs take the patched copy as the reference.
# A change of A0 beside a hunk then stops the build instead of moving the A1 change.
$(A1)/rtl.stamp: STAMP_INPUTS = $(RTL_lbm_tile) eco/lbm_a1.patch
$(A1)/rtl.stamp: STAMP_SETTINGS = a1 rtl
$(A1_RTL)/patched: $(A1)/rtl.stamp
	rm -rf $(A1_RTL)
	mkdir -p $(A1_RTL)
	cp $(RTL_lbm_tile) $(A1_RTL)/
	patch -d $(A1_RTL) -p1 --fuzz=0 --no-backup-if-mismatch < eco/lbm_a1.patch
	touch $@
a1-rtl: $(A1_RTL)/patched

# PATCHED BENCH
# The A1 runs are new files under eco/tb/ and a patch on a copy of tb/.
A1_TB := $(A1)/tb
$(A1)/tb.stamp: STAMP_INPUTS = $(sort $(wildcard tb/*.sv tb/models/*)) $(wildcard eco/lbm_a1_tb.patch)
$(A1)/tb.stamp: STAMP_SETTINGS = a1 bench
$(A1_TB)/patched: $(A1)/tb.stamp
	rm -rf $(A1_TB)
	mkdir -p $(A1_TB)
	cp -r tb/. $(A1_TB)/
	if [ -f eco/lbm_a1_tb.patch ]; then patch -d $(A1_TB) -p1 --fuzz=0 --no-backup-if-mismatch < eco/lbm_a1_tb.patch; fi
	touch $@
a1-rtl: $(A1_TB)/patched

# SYNTHESIS
# The same ORFS run as A0's, on the patched copy.
$(A1_PART)/synth.stamp: STAMP_INPUTS = $(RTL_lbm_part) eco/lbm_a1.patch flow/lbm_part/config.mk \
  flow/scripts/synth_names.tcl constraints/lbm_part.func.sdc
$(A1_PART)/synth.stamp: STAMP_SETTINGS = synthesis
$(A1_PART)/synth.v: $(A1_PART)/synth.stamp $(A1_RTL)/patched
	rm -rf $(A1_PART)/orfs
	mkdir -p $(A1_PART)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lbm_part/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(A1_PART)/orfs PROJECT_ROOT=$(PROJECT_ROOT) RTL_FILES="$(RTL_a1)" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(PROJECT_ROOT)/$(A1_PART)/orfs/results/asap7/lbm_part/base/1_2_yosys.v > $(A1_PART)/synth.log 2>&1 \
	  || (tail -30 $(A1_PART)/synth.log; exit 1)
	cp $(A1_PART)/orfs/results/asap7/lbm_part/base/1_2_yosys.v $@
a1-synth: $(A1_PART)/synth.v

# ECO ON THE ROUTED DATABASE
# The spare list is written by the stage and copied to runs/ by hand with its generator named. The router
# gets the 64 rounds that the A0 rounds take by default. Capped at 20, A1 on route 9's round 7 kept 17
# shorts; with 64 it ended with none in its 51st round.
A1_ROUTE_ITERATIONS ?= 64
A1_THREADS ?= 8
a1_env = $(part_env_tree) THREADS=$(A1_THREADS) ROUTE_ITERATIONS=$(A1_ROUTE_ITERATIONS) BUILD_DIR=$(A1_PART)
$(A1_PART)/eco.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/eco_a1.tcl
$(A1_PART)/eco.stamp: STAMP_SETTINGS = $(A1_ROUTE_ITERATIONS) $(A1_THREADS) $(PART_SDC)
$(A1_PART)/6_eco.odb: $(PART)/final.odb $(A1_PART)/eco.stamp
	$(a1_env) STAGE_IN=$< STAGE_OUT=$@ SPARE_LIST=$(A1_PART)/spares_used.csv \
	  $(OPENROAD) flow/scripts/eco_a1.tcl \
	  > $(A1_PART)/6_eco.log 2>&1 || (tail -20 $(A1_PART)/6_eco.log; exit 1)

# FINAL DATABASE, GDS AND VIEWS
# As for A0. The GDS rule of the Makefile names the design after its folder, so A1 has its own.
$(A1_PART)/final.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/final.tcl
$(A1_PART)/final.stamp: STAMP_SETTINGS = $(A1_THREADS) $(PART_SDC)
$(A1_PART)/final.odb: $(A1_PART)/6_eco.odb $(A1_PART)/final.stamp
	$(a1_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/final.tcl > $(A1_PART)/final.log 2>&1 \
	  || (tail -20 $(A1_PART)/final.log; exit 1)

$(A1_PART)/final.gds: $(A1_PART)/final.odb $(A1_PART)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 $(KLAYOUT) -zz -rd design_name=lbm_part -rd in_def=$(A1_PART)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(A1_PART)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(A1_PART)/gds.log 2>&1 || (tail -20 $(A1_PART)/gds.log; exit 1)
	! grep -i "warn.*via\|error" $(A1_PART)/gds.log

A1_VIEWS := $(A1_PART)/views
$(A1_VIEWS)/lbm_part_%.lib: $(A1_PART)/final.odb flow/scripts/part_views.tcl flow/scripts/view_sdc.tcl $(PART_SDC) \
  $(M6_SHAPES)
	mkdir -p $(A1_VIEWS)
	$(part_env) BUILD_DIR=$(A1_PART) STAGE_IN=$< SPEF=$(A1_PART)/final.spef CLOCK_TREE_BUILT=1 M6_SHAPES="$(M6_SHAPES)" \
	  SDC_SOURCE=$(PROJECT_ROOT)/$(PART_SDC) SDC=$(PROJECT_ROOT)/$(A1_VIEWS)/lbm_part_$*.sdc \
	  VIEW_CORNER=$* VIEW_DIR=$(A1_VIEWS) LIBS="$(LIBS_$(call uppercase,$*))" \
	  $(OPENROAD) flow/scripts/part_views.tcl > $(A1_VIEWS)/$*.log 2>&1 || (tail -20 $(A1_VIEWS)/$*.log; exit 1)
$(A1_VIEWS)/lbm_part.lef: $(A1_VIEWS)/lbm_part_slow.lib
a1-views: $(A1_VIEWS)/lbm_part.lef $(A1_VIEWS)/lbm_part_slow.lib $(A1_VIEWS)/lbm_part_fast.lib \
  $(A1_VIEWS)/lbm_part_typical.lib

# TILE OF A1
# The top of A0, streamed with the A1 partition's GDS. KLayout finds the LEFs relative to the DEF's folder,
# which is the tile's, so the layer file is written for that folder.
A1_TILE := $(A1)/lbm_tile
$(A1_TILE)/klayout.lyt: $(A1_VIEWS)/lbm_part.lef
	mkdir -p $(A1_TILE)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(A1_VIEWS)/lbm_part.lef \
	  --reference-dir $(abspath $(TILE))
$(A1_TILE)/final.gds: $(TILE)/final.odb $(A1_PART)/final.gds $(A1_TILE)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 $(KLAYOUT) -zz -rd design_name=lbm_tile -rd in_def=$(TILE)/final.def \
	  -rd in_files="$(CELL_GDS) $(A1_PART)/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(A1_TILE)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(A1_TILE)/gds.log 2>&1 || (tail -20 $(A1_TILE)/gds.log; exit 1)
	! grep -i "warn.*via\|error" $(A1_TILE)/gds.log

.PHONY: a1-tile
a1-tile: $(A1_TILE)/final.gds
