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
# The largest inferred memory is the lane's schedule table (256 x 65), a ROM that becomes logic; the
# register files are small. No memory here is meant to become an SRAM.
export SYNTH_MEMORY_MAX_BITS = 20000
