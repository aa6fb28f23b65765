# tkx_top synthesis

TKX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TKX_TOP_FILES ?= $(TKX_ROOT)/flow/tkx_top.files
TKX_PART_VIEWS ?= $(TKX_ROOT)/views/tkx_part

export DESIGN_NAME = tkx_top
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(TKX_ROOT)/build/platform/ihp-sg13g2

# Sources, package first
export VERILOG_FILES = $(addprefix $(TKX_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(TKX_TOP_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TKX_ROOT)/constraints/tkx_top.func.sdc

# Readout buffers and the hardened partition
TKX_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(TKX_PART_VIEWS)/tkx_part.lef
export ADDITIONAL_GDS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(TKX_PART_VIEWS)/tkx_part_slow.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(TKX_PART_VIEWS)/tkx_part_typ.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TKX_SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(TKX_PART_VIEWS)/tkx_part_fast.lib

# Let slang take the memories and tkx_part as black boxes
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map against the slow corner, where timing is closed
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# ABC area script (abc_area.script) for the mapping of logic to cells, in place of the default speed script
export ABC_AREA = 1

# The floorplan stage strips ABC's buffers before sizing
export REMOVE_ABC_BUFFERS = 1

# Keep modules apart so that the reset pipes and synchronizer stages are never merged
export SYNTH_HIERARCHICAL = 1

# Signals route on Metal2 to Metal5; TopMetal1 and TopMetal2 carry the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
