export DESIGN_NAME = lbm_tile
export DESIGN_NICKNAME = lbm_tile
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lbm_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The partition is hardened on its own and enters the top as a macro.
export SYNTH_BLACKBOXES = lbm_part
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_names.tcl

# MACROS
# slang elaborates the black box's own units, so the SRAM behind lbm_sram must be known. The tile itself
# holds no SRAM.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
