# Aranda-LBT lattice-Boltzmann tile: models, tests and the implementation flow.
SHELL := /bin/bash
PROJECT_ROOT := $(abspath .)
BUILD := build
NUM_CORES ?= 4
PYTHON ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
vt_libs = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SLOW := $(call vt_libs,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LIBS_FAST := $(call vt_libs,FF) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LIBS_TYPICAL := $(call vt_libs,TT) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# RTL FILE LISTS
# The partition takes its own units by prefix, so a new helper module of a unit is picked up. The tile reads
# every file and keeps lbm_part as a black box, whose ports slang still needs.
RTL_DIR := $(PROJECT_ROOT)/rtl
PART_RTL_PATTERNS := lbm_fma lbm_fadd lbm_h2f lbm_f2h lbm_lane* lbm_addr_gen* lbm_resolver* lbm_merge_buf* \
  lbm_part* lbm_sram lbm_clock_gate lbm_sync2
RTL_lbm_part := $(RTL_DIR)/lbm_pkg.sv $(sort $(foreach name,$(PART_RTL_PATTERNS),$(wildcard $(RTL_DIR)/$(name).sv)))
RTL_lbm_tile := $(RTL_DIR)/lbm_pkg.sv $(filter-out %/lbm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
RTL_FILES := $(RTL_lbm_tile)
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all help
all: place
help:
	@echo "make model | test | synth | place | ci-place | signoff"

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp file is rewritten only
# when the checksum of what it covers differs. A stage's own settings in this file join its stamp as text,
# so that an edit elsewhere in the Makefile reruns nothing. The scratch file is named by the shell's process,
# so that two make runs that share a stage do not race on it.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(STAMP_INPUTS); echo '$(STAMP_SETTINGS)'; } > $@.$$$$.new 2>/dev/null; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
.PHONY: FORCE
FORCE:
.SECONDARY:

# FLOW
# Synthesis through ORFS, then the project's own OpenROAD stages, one database per stage in build/<level>/.
# A trial run can point the stages at another copy of a level's constraints.
PART_SDC ?= constraints/lbm_part.func.sdc
TILE_SDC ?= constraints/lbm_tile.func.sdc
OPENROAD := openroad -exit -no_init
PLACE_THREADS ?= 8

# SYNTHESIS
# ORFS runs Yosys only. Its database step would need the partition's views at the tile, and the stages
# below read the netlist themselves. A flop without a register name is counted, since equivalence matches
# registers by name.
$(BUILD)/lbm_part/synth.stamp: STAMP_INPUTS = $(RTL_lbm_part) flow/lbm_part/config.mk flow/scripts/synth_names.tcl \
  constraints/lbm_part.func.sdc
$(BUILD)/lbm_tile/synth.stamp: STAMP_INPUTS = $(RTL_lbm_tile) flow/lbm_tile/config.mk flow/scripts/synth_names.tcl \
  constraints/lbm_tile.func.sdc
# Synthesis does not depend on the placement settings that the partition's other stamps carry.
$(BUILD)/lbm_part/synth.stamp $(BUILD)/lbm_tile/synth.stamp: STAMP_SETTINGS = synthesis

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(BUILD)/$*/orfs
	mkdir -p $(BUILD)/$*
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$*/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/$*/orfs PROJECT_ROOT=$(PROJECT_ROOT) RTL_FILES="$(RTL_$*)" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(PROJECT_ROOT)/$(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v > $(BUILD)/$*/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$*/synth.log; exit 1)
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	awk '/design hierarchy/,0' $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt \
	  | grep -v lbm_clock_gate > $(BUILD)/$*/synth_stat.txt
	@echo "$*: $$(grep -cE '^ +(DFF|SDF)[A-Za-z0-9_]+ ' $@) flops, $$(grep -cE '^ +DFF[A-Za-z0-9_]+ _[0-9]+_ ' $@) without a register name"

.PHONY: synth
synth: $(BUILD)/lbm_part/synth.v $(BUILD)/lbm_tile/synth.v

# PARTITION STAGES
# The outline follows the synthesized cell area, times the growth from synthesis to the routed partition
# (scan, taps, spares, tree, repair and hold buffers), at the target utilization. The first routed pass
# measured 1.26 by the clock tree stage.
PART := $(BUILD)/lbm_part
PART_UTILIZATION ?= 0.56
PART_CELL_GROWTH ?= 1.27
PART_PIN_PLAN ?= flow/lbm_part/pin_plan.tcl
part_env = FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts PROJECT_ROOT=$(PROJECT_ROOT) DESIGN=lbm_part \
  PIN_PLAN=$(if $(PART_PIN_PLAN),$(PROJECT_ROOT)/$(PART_PIN_PLAN)) BUILD_DIR=$(PART) NETLIST=$(PART)/synth.v SDC=$(PROJECT_ROOT)/$(PART_SDC) \
  PART_UTILIZATION=$(PART_UTILIZATION) PART_CELL_GROWTH=$(PART_CELL_GROWTH) THREADS=$(PLACE_THREADS)

$(PART)/%.stamp: STAMP_SETTINGS = $(PART_UTILIZATION) $(PART_CELL_GROWTH) $(PLACE_THREADS) $(PART_SDC) $(PART_PIN_PLAN)
$(PART)/floorplan.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/part_floorplan.tcl flow/scripts/part_pins.tcl \
  $(PART_PIN_PLAN)
$(PART)/pdn.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/part_pdn.tcl
$(PART)/scan.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/scan_replace.tcl
$(PART)/global_place.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/part_global_place.tcl \
  flow/scripts/part_pins.tcl $(PART_PIN_PLAN) \
  flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl
$(PART)/place.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/part_detail_place.tcl

# Each stage fails on an error of its own, and the SDC as read must raise no warning, since a warning there
# is a constraint that matches nothing.
$(PART)/2_floorplan.odb: $(PART)/synth.v $(PART)/floorplan.stamp
	$(part_env) STAGE_OUT=$@ $(OPENROAD) flow/scripts/part_floorplan.tcl > $(PART)/2_floorplan.log 2>&1 \
	  || (tail -20 $(PART)/2_floorplan.log; exit 1)
	! grep "WARNING STA" $(PART)/2_floorplan.log
$(PART)/3_pdn.odb: $(PART)/2_floorplan.odb $(PART)/pdn.stamp
	$(part_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/part_pdn.tcl > $(PART)/3_pdn.log 2>&1 \
	  || (tail -20 $(PART)/3_pdn.log; exit 1)
$(PART)/3_scan.odb: $(PART)/3_pdn.odb $(PART)/scan.stamp
	$(part_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/scan_replace.tcl > $(PART)/3_scan.log 2>&1 \
	  || (tail -20 $(PART)/3_scan.log; exit 1)
$(PART)/4_1_global_place.odb: $(PART)/3_scan.odb $(PART)/global_place.stamp
	$(part_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/part_global_place.tcl \
	  > $(PART)/4_1_global_place.log 2>&1 || (tail -20 $(PART)/4_1_global_place.log; exit 1)
$(PART)/4_place.odb: $(PART)/4_1_global_place.odb $(PART)/place.stamp
	$(part_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/part_detail_place.tcl > $(PART)/4_place.log 2>&1 \
	  || (tail -20 $(PART)/4_place.log; exit 1)

# CLOCK TREE AND ROUTING
# These stages repair hold, so they load the slow and the fast corner together, and read the SDC with the
# port budgets on the built tree. Global routing leaves its last overflow (540 in route 2) to the detailed
# router, which must end clean.
# Repair on the global route's wires is left out (GRT_REPAIR=0, see global_route.tcl), and the detailed
# router stops after PART_ROUTE_ITERATIONS rounds; what it leaves stands in the sign-off report.
PART_ROUTE_ITERATIONS ?= 10
part_env_tree = $(part_env) TOP_LAYER=M6 BOTH_CORNERS=1 CLOCK_TREE_BUILT=1 ALLOW_CONGESTION=1 GRT_REPAIR=0 \
  ROUTE_ITERATIONS=$(PART_ROUTE_ITERATIONS)
$(PART)/cts.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/noc_nets.tcl
$(PART)/grt.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/global_route.tcl
$(PART)/route.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/detail_route.tcl
$(PART)/route.stamp: STAMP_SETTINGS = $(PART_UTILIZATION) $(PART_CELL_GROWTH) $(PLACE_THREADS) $(PART_SDC) \
  $(PART_ROUTE_ITERATIONS)

$(PART)/5_cts.odb: $(PART)/4_place.odb $(PART)/cts.stamp
	$(part_env) TOP_LAYER=M6 BOTH_CORNERS=1 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/cts.tcl \
	  > $(PART)/5_cts.log 2>&1 \
	  || (tail -20 $(PART)/5_cts.log; exit 1)
$(PART)/6_1_global_route.odb: $(PART)/5_cts.odb $(PART)/grt.stamp
	$(part_env_tree) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/global_route.tcl \
	  > $(PART)/6_1_global_route.log 2>&1 || (tail -20 $(PART)/6_1_global_route.log; exit 1)
$(PART)/6_route.odb: $(PART)/6_1_global_route.odb $(PART)/route.stamp
	$(part_env_tree) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/detail_route.tcl \
	  > $(PART)/6_route.log 2>&1 || (tail -20 $(PART)/6_route.log; exit 1)

# FINAL DATABASE, HAND-OFF FILES AND GDS
# The final stage writes the database, DEF, netlist and SPEF and reports timing on the extracted wires. KLayout
# streams the GDS from the DEF with the kit's cell layouts; the SRAM has no layout of its own in the
# platform and stays an empty cell. KLayout finds the LEFs of the layer file relative to the DEF's folder,
# so the file is written for the level's own folder, where its DEF lies; else the vias are lost.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# ECO ON THE ROUTED DATABASE
# Tree branches, clock leaves, slew, port buffers, setup and hold are repaired on the extracted wires, and
# the level is routed again on its guides (flow/scripts/eco.tcl). The partition takes seven rounds into its
# final database, since a round's new clock nets are timed only once they are routed: from the third on
# with a wider slew margin after the previous routing, and from the fourth on with a wider setup margin,
# since each round's routing moves setup again. The seventh moves the far sinks of small clock nets and
# splits no leaf under the sign-off limit of 60 ps. The tile takes one with TILE_ECO=1. The router gets
# more rounds here than in the route stage, since only the last violations are left.
PART_ECO ?= 1
PART_ECO_ROUTE_ITERATIONS ?= 20
part_env_eco = $(part_env_tree) ROUTE_ITERATIONS=$(PART_ECO_ROUTE_ITERATIONS)
$(PART)/eco.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/eco.tcl flow/scripts/noc_nets.tcl
$(PART)/eco.stamp: STAMP_SETTINGS = $(PART_UTILIZATION) $(PART_CELL_GROWTH) $(PLACE_THREADS) $(PART_SDC) \
  $(PART_ECO_ROUTE_ITERATIONS)
$(PART)/6_3_eco.odb: $(PART)/6_route.odb $(PART)/eco.stamp
	$(part_env_eco) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/eco.tcl > $(PART)/6_3_eco.log 2>&1 \
	  || (tail -20 $(PART)/6_3_eco.log; exit 1)
$(PART)/6_4_eco.odb: $(PART)/6_3_eco.odb $(PART)/eco.stamp
	$(part_env_eco) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/eco.tcl > $(PART)/6_4_eco.log 2>&1 \
	  || (tail -20 $(PART)/6_4_eco.log; exit 1)
$(PART)/6_5_eco.odb: $(PART)/6_4_eco.odb $(PART)/eco.stamp
	$(part_env_eco) ECO_SLEW_MARGIN=20 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/eco.tcl \
	  > $(PART)/6_5_eco.log 2>&1 || (tail -20 $(PART)/6_5_eco.log; exit 1)
$(PART)/6_6_eco.odb: $(PART)/6_5_eco.odb $(PART)/eco.stamp
	$(part_env_eco) ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=15 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) \
	  flow/scripts/eco.tcl > $(PART)/6_6_eco.log 2>&1 || (tail -20 $(PART)/6_6_eco.log; exit 1)
$(PART)/6_7_eco.odb: $(PART)/6_6_eco.odb $(PART)/eco.stamp
	$(part_env_eco) ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=15 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) \
	  flow/scripts/eco.tcl > $(PART)/6_7_eco.log 2>&1 || (tail -20 $(PART)/6_7_eco.log; exit 1)
$(PART)/6_8_eco.odb: $(PART)/6_7_eco.odb $(PART)/eco.stamp
	$(part_env_eco) ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=15 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) \
	  flow/scripts/eco.tcl > $(PART)/6_8_eco.log 2>&1 || (tail -20 $(PART)/6_8_eco.log; exit 1)
$(PART)/6_9_eco.odb: $(PART)/6_8_eco.odb $(PART)/eco.stamp
	$(part_env_eco) ECO_LEAF_SLEW=60 ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=15 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) \
	  flow/scripts/eco.tcl > $(PART)/6_9_eco.log 2>&1 || (tail -20 $(PART)/6_9_eco.log; exit 1)

$(PART)/final.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/final.tcl
$(PART)/final.odb: $(PART)/$(if $(filter 1,$(PART_ECO)),6_9_eco,6_route).odb $(PART)/final.stamp
	$(part_env_tree) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/final.tcl > $(PART)/final.log 2>&1 \
	  || (tail -20 $(PART)/final.log; exit 1)

# A trial tile's folder (lbm_tile_on_<stage>) holds the design lbm_tile.
$(BUILD)/%/klayout.lyt:
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter lbm_tile%,$*),$(VIEWS)/lbm_part.lef) \
	  --reference-dir $(abspath $(dir $@))
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(BUILD)/%/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 $(KLAYOUT) -zz -rd design_name=$(firstword $(subst _on_, ,$*)) \
	  -rd in_def=$(BUILD)/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(if $(filter lbm_tile%,$*),$(PART)/final.gds)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/$*/gds.log 2>&1 || (tail -20 $(BUILD)/$*/gds.log; exit 1)
	! grep -i "warn.*via\|error" $(BUILD)/$*/gds.log

.PHONY: part-final part-pin-plan
part-final: $(PART)/final.gds

# The pin plan is written from a placed or routed partition (PIN_PLAN_FROM, the final database by default)
# and committed; the floorplan then places every pin from it by name.
PIN_PLAN_FROM ?= $(PART)/final.odb
part-pin-plan:
	STAGE_IN=$(PIN_PLAN_FROM) PLAN=flow/lbm_part/pin_plan.tcl $(OPENROAD) flow/scripts/write_pin_plan.tcl

# PARTITION VIEWS
# The tile reads the routed partition as an abstract and one Liberty view per corner, each written in a
# session of its own. A trial of the tile can start from the partition's clock tree stage
# (PART_VIEW_STAGE=5_cts): the outline, pins and blockages are those of the routed partition, the timing
# is on wires estimated from the placement, and the tile is built in a folder of its own.
# The routed partition's abstract blocks M6 only where A0 or A1 has a wire (flow/scripts/part_m6_shapes.tcl).
PART_VIEW_STAGE ?= final
uppercase = $(shell echo $(1) | tr a-z A-Z)
VIEWS := $(PART)/views$(if $(filter-out final,$(PART_VIEW_STAGE)),_$(PART_VIEW_STAGE))
M6_SHAPES := $(PART)/m6_shapes.txt $(BUILD)/a1/lbm_part/m6_shapes.txt
$(BUILD)/%/m6_shapes.txt: $(BUILD)/%/final.odb flow/scripts/part_m6_shapes.tcl
	STAGE_IN=$< OUT=$@.new $(OPENROAD) flow/scripts/part_m6_shapes.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	mv $@.new $@
$(VIEWS)/lbm_part_%.lib: $(PART)/$(PART_VIEW_STAGE).odb flow/scripts/part_views.tcl flow/scripts/view_sdc.tcl $(PART_SDC) \
  $(if $(filter final,$(PART_VIEW_STAGE)),$(M6_SHAPES))
	mkdir -p $(VIEWS)
	$(part_env) STAGE_IN=$< $(if $(filter final,$(PART_VIEW_STAGE)),SPEF=$(PART)/final.spef M6_SHAPES="$(M6_SHAPES)") \
	  CLOCK_TREE_BUILT=1 \
	  SDC_SOURCE=$(PROJECT_ROOT)/$(PART_SDC) SDC=$(PROJECT_ROOT)/$(VIEWS)/lbm_part_$*.sdc \
	  VIEW_CORNER=$* VIEW_DIR=$(VIEWS) LIBS="$(LIBS_$(call uppercase,$*))" \
	  $(OPENROAD) flow/scripts/part_views.tcl > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; exit 1)
$(VIEWS)/lbm_part.lef: $(VIEWS)/lbm_part_slow.lib

.PHONY: part-views
part-views: $(VIEWS)/lbm_part.lef $(VIEWS)/lbm_part_slow.lib $(VIEWS)/lbm_part_fast.lib $(VIEWS)/lbm_part_typical.lib

# TILE STAGES
# The partitions enter as blocks, by their abstract and their slow Liberty view. The tile has its own thread
# count, so that it can run beside the partition without touching the partition's stamps.
TILE_THREADS ?= $(PLACE_THREADS)
TILE := $(BUILD)/lbm_tile$(if $(filter-out final,$(PART_VIEW_STAGE)),_on_$(PART_VIEW_STAGE))
tile_env = FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts PROJECT_ROOT=$(PROJECT_ROOT) DESIGN=lbm_tile \
  BUILD_DIR=$(TILE) NETLIST=$(BUILD)/lbm_tile/synth.v SDC=$(PROJECT_ROOT)/$(TILE_SDC) THREADS=$(TILE_THREADS) \
  MACRO_LEFS="$(MACRO_LEFS) $(VIEWS)/lbm_part.lef" LIBS="$(LIBS_SLOW) $(VIEWS)/lbm_part_slow.lib"

$(TILE)/%.stamp: STAMP_SETTINGS = $(TILE_THREADS) $(TILE_SDC)
$(TILE)/floorplan.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/tile_floorplan.tcl
$(TILE)/pdn.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/tile_pdn.tcl
$(TILE)/scan.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/scan_replace.tcl
$(TILE)/place.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/tile_place.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/spares.tcl flow/scripts/noc_nets.tcl $(TILE_SDC)

$(TILE)/2_floorplan.odb: $(BUILD)/lbm_tile/synth.v $(VIEWS)/lbm_part.lef $(VIEWS)/lbm_part_slow.lib $(TILE)/floorplan.stamp
	$(tile_env) STAGE_OUT=$@ $(OPENROAD) flow/scripts/tile_floorplan.tcl > $(TILE)/2_floorplan.log 2>&1 \
	  || (tail -20 $(TILE)/2_floorplan.log; exit 1)
	! grep "WARNING STA" $(TILE)/2_floorplan.log
$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(TILE)/pdn.stamp
	$(tile_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/tile_pdn.tcl > $(TILE)/3_pdn.log 2>&1 \
	  || (tail -20 $(TILE)/3_pdn.log; exit 1)
$(TILE)/3_scan.odb: $(TILE)/3_pdn.odb $(TILE)/scan.stamp
	$(tile_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/scan_replace.tcl > $(TILE)/3_scan.log 2>&1 \
	  || (tail -20 $(TILE)/3_scan.log; exit 1)
$(TILE)/4_place.odb: $(TILE)/3_scan.odb $(TILE)/place.stamp
	$(tile_env) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/tile_place.tcl > $(TILE)/4_place.log 2>&1 \
	  || (tail -20 $(TILE)/4_place.log; exit 1)

# TILE CLOCK TREE AND ROUTING
# As in the partition, with the partitions' fast views beside the kit's fast libraries. The top's wiring
# does not fit the cross yet (runs/lbm_tile_place_2.rst), so the tile is routed with its overflow and only
# the detailed router's first round (TILE_ROUTE_ITERATIONS=0), as tile routes 4 to 7 were, which gives a GDS
# and a whole sign-off report with the misses counted.
TILE_ROUTE_ITERATIONS ?= 0
tile_env_corners = $(tile_env) TOP_LAYER=M7 BOTH_CORNERS=1 LIBS_SLOW="$(LIBS_SLOW) $(VIEWS)/lbm_part_slow.lib" \
  LIBS_FAST="$(LIBS_FAST) $(VIEWS)/lbm_part_fast.lib" ALLOW_CONGESTION=1 GRT_REPAIR=0 \
  ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) CLOCK_TRUNK=1 MAX_DISPLACEMENT="2400 240"
$(TILE)/cts.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl \
  flow/scripts/noc_nets.tcl
$(TILE)/grt.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/global_route.tcl
$(TILE)/route.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/detail_route.tcl
$(TILE)/final.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/final.tcl

# The placed top is routed globally once, as the routing stage will route it, and the tree is built only
# when that ends without overflow. The log gives the overflow by region of the cross. On the present top,
# whose trial overflows, the tree stage's legalization had not ended after more than an hour (tile place 10),
# so the gate is on, and make signoff signs the tile off without a layout. TILE_TRIAL_GATE=0 takes a top
# that overflows on to its tree and a routed database, so that sign-off can count its misses.
TILE_TRIAL_GATE ?= 1
$(TILE)/trial_route.log: $(TILE)/4_place.odb $(VIEWS)/lbm_part_fast.lib flow/scripts/tile_trial_route.tcl \
  flow/scripts/global_route.tcl flow/scripts/tile_regions.tcl
	mkdir -p $(TILE)/trial
	rm -f $(TILE)/trial/6_1_congestion.rpt
	$(tile_env_corners) ALLOW_CONGESTION=1 GRT_REPAIR=0 BUILD_DIR=$(TILE)/trial STAGE_IN=$< \
	  STAGE_OUT=$(TILE)/trial/4_trial_route.odb \
	  $(OPENROAD) flow/scripts/tile_trial_route.tcl > $@.new 2>&1 || { grep -E "^overflow|FAIL" $@.new; \
	  test $(TILE_TRIAL_GATE) = 0 && grep -q "^FAIL trial global route: overflow" $@.new \
	  && echo "the tile goes on to its tree and routing with this overflow (TILE_TRIAL_GATE=0)"; }
	grep -E "^Total .* $(if $(filter 1,$(TILE_TRIAL_GATE)),0$$)" $@.new
	mv $@.new $@

$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(TILE)/trial_route.log $(VIEWS)/lbm_part_fast.lib $(TILE)/cts.stamp
	$(tile_env_corners) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/cts.tcl > $(TILE)/5_cts.log 2>&1 \
	  || (tail -20 $(TILE)/5_cts.log; exit 1)
$(TILE)/6_1_global_route.odb: $(TILE)/5_cts.odb $(TILE)/grt.stamp
	$(tile_env_corners) CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/global_route.tcl \
	  > $(TILE)/6_1_global_route.log 2>&1 || (tail -20 $(TILE)/6_1_global_route.log; exit 1)
$(TILE)/6_route.odb: $(TILE)/6_1_global_route.odb $(TILE)/route.stamp
	$(tile_env_corners) CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/detail_route.tcl \
	  > $(TILE)/6_route.log 2>&1 || (tail -20 $(TILE)/6_route.log; exit 1)
TILE_ECO ?= 0
$(TILE)/eco.stamp: STAMP_INPUTS = flow/scripts/load.tcl flow/scripts/eco.tcl flow/scripts/noc_nets.tcl
$(TILE)/6_3_eco.odb: $(TILE)/6_route.odb $(TILE)/eco.stamp
	$(tile_env_corners) CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/eco.tcl \
	  > $(TILE)/6_3_eco.log 2>&1 || (tail -20 $(TILE)/6_3_eco.log; exit 1)
$(TILE)/final.odb: $(TILE)/$(if $(filter 1,$(TILE_ECO)),6_3_eco,6_route).odb $(TILE)/final.stamp
	$(tile_env_corners) CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/final.tcl \
	  > $(TILE)/final.log 2>&1 || (tail -20 $(TILE)/final.log; exit 1)
$(TILE)/final.gds: $(PART)/final.gds

.PHONY: tile-final
tile-final: $(TILE)/final.gds

# REPORTS AND CHECKS
# Timing at SS in the functional mode (check_setup must be clean), area, cells and SLVT share; then the
# floorplan and scan rules, and a picture of the placement.
$(PART)/4_place.rpt: $(PART)/4_place.odb flow/scripts/report.tcl checks/utilization.tcl checks/slvt_share.tcl
	$(part_env) STAGE_IN=$< $(OPENROAD) flow/scripts/report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(tns|wns|worst slack|cells|utilization|slvt)" $@
$(TILE)/4_place.rpt: $(TILE)/4_place.odb flow/scripts/report.tcl checks/utilization.tcl checks/slvt_share.tcl
	$(tile_env) STAGE_IN=$< $(OPENROAD) flow/scripts/report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(tns|wns|worst slack|cells|utilization|slvt)" $@

.PHONY: part-place part-check tile-place tile-check place ci-place
part-place: $(PART)/4_place.rpt part-check
tile-place: $(TILE)/4_place.rpt tile-check

part-check: $(PART)/4_place.odb
	ODB=$< $(OPENROAD) checks/floorplan_check.tcl > $(PART)/floorplan_check.log 2>&1 \
	  || (grep -E "FAIL|Error" $(PART)/floorplan_check.log; exit 1)
	tail -1 $(PART)/floorplan_check.log
tile-check: $(TILE)/4_place.odb
	ODB=$< $(OPENROAD) checks/floorplan_check.tcl > $(TILE)/floorplan_check.log 2>&1 \
	  || (grep -E "FAIL|Error" $(TILE)/floorplan_check.log; exit 1)
	tail -1 $(TILE)/floorplan_check.log

runs/lbm_part_place.png: $(PART)/4_place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< PICTURE=$@ $(OPENROAD) flow/scripts/picture.tcl > $(PART)/picture.log 2>&1 \
	  || (tail -5 $(PART)/picture.log; exit 1)
runs/lbm_tile_place.png: $(TILE)/4_place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< PICTURE=$@ $(OPENROAD) flow/scripts/picture.tcl > $(TILE)/picture.log 2>&1 \
	  || (tail -5 $(TILE)/picture.log; exit 1)

place: part-place tile-place

# CI
# The partition through repair and detailed placement: utilization is judged after repair_design has added
# its buffers, since the outline is sized for the repaired netlist (54.9% after global placement alone).
ci-place: $(PART)/4_place.odb
	ODB=$< $(OPENROAD) checks/floorplan_check.tcl > $(PART)/floorplan_check.log 2>&1 \
	  || (grep -E "FAIL|Error" $(PART)/floorplan_check.log; exit 1)
	tail -1 $(PART)/floorplan_check.log
	signoff run signoff/lbm_part.toml --early $< --out $(BUILD)/signoff/lbm_part.early
include tests.mk
include eco.mk
include handoff.mk

# SIGNOFF
# Every level through GDS, then the sign-off command on each and the project's own checks. Each own check
# writes a log under build/checks and fails on its own.
CHECKS := $(BUILD)/checks
FLAT_CASES := func.slow func.fast shift.slow shift.fast

$(CHECKS)/flat_timing.%.log: $(PART)/final.odb $(TILE)/final.odb checks/flat_timing.tcl
	mkdir -p $(CHECKS)
	MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) SDC=constraints/lbm_tile.$(word 1,$(subst ., ,$*)).sdc \
	  LIBS="$(if $(filter fast,$(word 2,$(subst ., ,$*))),$(LIBS_FAST),$(LIBS_SLOW))" \
	  PART_NETLIST=$(PART)/final.v TILE_NETLIST=$(TILE)/final.v PART_SPEF=$(PART)/final.spef \
	  TILE_SPEF=$(TILE)/final.spef sta -no_init -exit checks/flat_timing.tcl > $@.new 2>&1 \
	  || (tail -5 $@.new; exit 1)
	grep -q "^PASS flat timing" $@.new
	mv $@.new $@

$(CHECKS)/%.utilization.log: $(BUILD)/%/final.odb checks/utilization.tcl
	mkdir -p $(CHECKS)
	ODB=$< UTILIZATION_TARGET=56 $(OPENROAD) checks/utilization.tcl > $@.new 2>&1 || (tail -3 $@.new; exit 1)
	mv $@.new $@
$(CHECKS)/%.slvt.log: $(BUILD)/%/final.odb checks/slvt_share.tcl
	mkdir -p $(CHECKS)
	ODB=$< $(OPENROAD) checks/slvt_share.tcl > $@.new 2>&1 || (tail -3 $@.new; exit 1)
	mv $@.new $@
$(CHECKS)/%.spares.log: $(BUILD)/%/final.odb checks/spare_spread.tcl
	mkdir -p $(CHECKS)
	ODB=$< $(OPENROAD) checks/spare_spread.tcl > $@.new 2>&1 || (tail -5 $@.new; exit 1)
	mv $@.new $@

# Scan shift through every chain of the final netlists, and the four-state simulation of the RTL.
$(CHECKS)/lbm_part.scan.log: $(PART)/final.odb tests/scan/run.sh tests/scan/scan_chains.py
	mkdir -p $(CHECKS)
	SCAN_BUILD=$(abspath $(BUILD))/scan/lbm_part tests/scan/run.sh $(PART)/final.v > $@.new 2>&1 \
	  || (tail -5 $@.new; exit 1)
	mv $@.new $@
$(CHECKS)/lbm_tile.scan.log: $(TILE)/final.odb $(PART)/final.odb tests/scan/run.sh tests/scan/scan_chains.py
	mkdir -p $(CHECKS)
	SCAN_BUILD=$(abspath $(BUILD))/scan/lbm_tile tests/scan/run.sh $(TILE)/final.v $(PART)/final.v > $@.new 2>&1 \
	  || (tail -5 $@.new; exit 1)
	mv $@.new $@
$(CHECKS)/fourstate.log: $(RTL_lbm_tile) tests/fourstate/run.sh tests/fourstate/fourstate_tb.sv
	mkdir -p $(CHECKS)
	FOURSTATE_BUILD=$(abspath $(BUILD))/fourstate tests/fourstate/run.sh > $@.new 2>&1 || (tail -5 $@.new; exit 1)
	mv $@.new $@

# The A0 netlist keeps the resolver's registered wall normal and free-slip qualification, which A1 patches.
$(CHECKS)/normal_registers.log: $(PART)/synth.v checks/normal_registers.sh
	mkdir -p $(CHECKS)
	checks/normal_registers.sh $< > $@.new 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@

OWN_CHECKS := $(foreach case,$(FLAT_CASES),$(CHECKS)/flat_timing.$(case).log) $(CHECKS)/lbm_part.utilization.log \
  $(foreach level,lbm_part lbm_tile,$(CHECKS)/$(level).slvt.log $(CHECKS)/$(level).spares.log \
  $(CHECKS)/$(level).scan.log) $(CHECKS)/fourstate.log $(CHECKS)/normal_registers.log

# The bump array's feed points on the tile's M9 straps, for the IR check. The file is committed, and any
# change in the grid shows as a difference in it.
signoff/lbm_tile.bumps.toml: $(TILE)/3_pdn.odb flow/scripts/bump_sources.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/scripts/bump_sources.tcl > $(TILE)/bumps.log 2>&1 || (tail -3 $(TILE)/bumps.log; exit 1)

.PHONY: signoff signoff-part signoff-tile signoff-a1-part signoff-a1-tile own-checks

# A level's sign-off makes the level's flow first. If the flow stops before the GDS, the sign-off still runs,
# with the level's layout folders set to one that holds nothing, so that each check that needs the layout
# fails on its missing files instead of judging an older database left in the build. Arguments: the flow's
# targets, the configuration, its layout folders as -D settings, the report folder.
SIGNOFF_NO_LAYOUT := $(BUILD)/signoff/no_layout
define signoff_level
	@rm -rf $(SIGNOFF_NO_LAYOUT); \
	if $(MAKE) --no-print-directory $(1); then layout="$(3)"; else \
	  echo "$(2): the flow stopped before its GDS; the sign-off judges the level without a layout"; \
	  layout="$(subst =$(BUILD)/,=$(SIGNOFF_NO_LAYOUT)/,$(3))"; fi; \
	echo "signoff run signoff/$(2).toml $$layout -j $(SIGNOFF_JOBS) --record --out $(4)"; \
	signoff run signoff/$(2).toml $$layout -j $(SIGNOFF_JOBS) --record --out $(4)
endef

signoff-part:
	$(call signoff_level,$(PART)/final.gds,lbm_part,-D part=$(PART),$(BUILD)/signoff/lbm_part)
signoff-tile:
	$(call signoff_level,$(TILE)/final.gds $(VIEWS)/lbm_part_fast.lib $(VIEWS)/lbm_part_typical.lib \
	  signoff/lbm_tile.bumps.toml,lbm_tile,-D tile=$(TILE),$(BUILD)/signoff/$(notdir $(TILE)))
signoff-a1-part: a1-rtl
	$(call signoff_level,$(A1_PART)/final.gds a1-views,lbm_part_a1,-D part_a1=$(A1_PART),$(BUILD)/signoff/lbm_part_a1)
signoff-a1-tile:
	$(call signoff_level,$(A1_TILE)/final.gds $(TILE)/final.gds a1-views signoff/lbm_tile.bumps.toml,lbm_tile_a1,\
	  -D tile=$(TILE) -D tile_a1=$(A1_TILE),$(BUILD)/signoff/lbm_tile_a1)
own-checks: $(OWN_CHECKS)

# make signoff runs the levels one after another, the partition and its A1 before the tile and its A1, since
# a tile's run reads the whole run of its partition (check levels). A level whose flow or sign-off fails
# does not stop the others, and the own checks are made with -k. It ends with the list of what failed and
# fails if there is any; a level that ends SIGNOFF OPEN, with every miss listed in signoff/pending, passes.
SIGNOFF_TARGETS := signoff-part signoff-a1-part signoff-tile signoff-a1-tile
signoff:
	@failed=""; \
	for target in $(SIGNOFF_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level passed or is open on its listed misses, and every own check passed"
