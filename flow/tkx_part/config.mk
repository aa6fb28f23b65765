# tkx_part synthesis

TKX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TKX_PART_FILES ?= $(TKX_ROOT)/flow/tkx_part.files

export DESIGN_NAME = tkx_part
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(TKX_ROOT)/build/platform/ihp-sg13g2

# Sources, package first
export VERILOG_FILES = $(addprefix $(TKX_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(TKX_PART_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TKX_ROOT)/constraints/tkx_part.func.sdc

# Memories of the release
TKX_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Let slang take the memories as black boxes
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map against the slow corner, where timing is closed
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# ABC area script (abc_area.script) for the mapping of logic to cells, in place of the default speed script
export ABC_AREA = 1

# The floorplan stage strips ABC's buffers before sizing
export REMOVE_ABC_BUFFERS = 1

# Keep modules apart so that equal registers of different tiles are not merged
export SYNTH_HIERARCHICAL = 1

# Signals route on Metal2 to Metal5; TopMetal1 and TopMetal2 carry the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
