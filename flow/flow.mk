# Delaine-TKX physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
OPENROAD ?= openroad
PLATFORM_STAMP := build/platform/ihp-sg13g2.stamp
STAGE_TIME := /usr/bin/time -f 'flow: %e s, peak memory %M kB'
FLOW_SETTINGS := PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_GDS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES \
  DONT_USE_CELLS

.PHONY: platform part-synth part-floorplan part-place part-cts part-route part-eco part-final part-abstract \
  top-synth top-floorplan top-place top-cts top-route top-eco top-final top-abstract views FORCE \
  part-fill-parasitics top-fill-parasitics

# Platform copy
# The script keeps its stamp unless the kit or the script changed, so stages see a new date only then
platform: $(PLATFORM_STAMP)
$(PLATFORM_STAMP): FORCE
	@scripts/release_platform.sh

# Rewrite a stage's input hash only when the content of its inputs changed
# $(1): hash file, $(2): input files, $(3): settings that count too
define hash_inputs
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: $(1) changed"; fi
endef

# Synthesize a level with ORFS and keep its netlist, database and settings
# $(1): level
define synthesize
	@echo "flow: $(1) synthesis"
	@rm -rf build/$(1)/orfs
	@mkdir -p build/$(1)/logs
	@$(STAGE_TIME) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(abspath build/$(1)/orfs) NUM_CORES=$(NUM_CORES) synth > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 build/$(1)/logs/synth.log; exit 1; }
	@tail -1 build/$(1)/logs/synth.log
	@cp build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v build/$(1)/1_synth.v
	@mkdir -p build/$(1)/reports
	@cp build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt build/$(1)/reports/synth_stat.txt
	@$(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(abspath build/$(1)/orfs) $(addprefix print-,$(FLOW_SETTINGS)) \
	  | sed -E 's/^([A-Z_]+): (.*)$$/set ::env(\1) {\2}/' > build/$(1)/vars.tcl
	@cp build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_synth.odb $@
endef

# Replace the write time in the header of each SPEF that a stage writes with a fixed date, since write_spef has
# no option to leave it out. The date is the placeholder of OpenROAD's other SPEF writers. The fix is made here
# and not in the stage scripts, because a change to a script reruns its stage and every stage after it.
SPEF_DATE := 11:11:11 Fri 11 11, 1111
FIX_SPEF_DATE = sed -i '1,10s/^\*DATE .*/*DATE "$(SPEF_DATE)"/'

# Run one OpenROAD stage of a level
# $(1): level, $(2): stage, $(3): SPEF files that it writes, in build/$(1)
define run_stage
	@echo "flow: $(1) $(2)"
	@mkdir -p build/$(1)/logs
	@rm -f $@
	@TKX_LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(STAGE_TIME) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  flow/scripts/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
	$(if $(3),@cd build/$(1) && $(FIX_SPEF_DATE) $(3))
	@tail -1 build/$(1)/logs/$(2).log
endef

COMMON_SCRIPTS := flow/scripts/load.tcl

# Partition
PART_SDC := constraints/tkx_part.func.sdc constraints/tkx_part.shift.sdc constraints/tkx_part.common.sdc
PART_RTL = $(shell grep -v '^\s*\(#\|$$\)' flow/tkx_part.files)

build/tkx_part/synth.hash: FORCE $(PLATFORM_STAMP)
	$(call hash_inputs,$@,$(PART_RTL) flow/tkx_part.files flow/tkx_part/config.mk $(PART_SDC) $(PLATFORM_STAMP))
build/tkx_part/1_synth.odb: build/tkx_part/synth.hash
	$(call synthesize,tkx_part)

build/tkx_part/floorplan.hash: FORCE build/tkx_part/1_synth.odb
	$(call hash_inputs,$@,build/tkx_part/1_synth.odb flow/scripts/floorplan.tcl flow/tkx_part/floorplan.tcl \
	  $(COMMON_SCRIPTS) $(PART_SDC),$(TKX_PART_HEIGHT))
build/tkx_part/floorplan.odb: build/tkx_part/floorplan.hash
	$(call run_stage,tkx_part,floorplan)

build/tkx_part/scan.hash: FORCE build/tkx_part/floorplan.odb
	$(call hash_inputs,$@,build/tkx_part/floorplan.odb flow/scripts/scan.tcl $(COMMON_SCRIPTS) $(PART_SDC))
build/tkx_part/scan.odb: build/tkx_part/scan.hash
	$(call run_stage,tkx_part,scan)

build/tkx_part/pdn.hash: FORCE build/tkx_part/scan.odb
	$(call hash_inputs,$@,build/tkx_part/scan.odb flow/scripts/pdn.tcl flow/tkx_part/pdn.tcl $(COMMON_SCRIPTS) $(PART_SDC))
build/tkx_part/pdn.odb: build/tkx_part/pdn.hash
	$(call run_stage,tkx_part,pdn)

build/tkx_part/place.hash: FORCE build/tkx_part/pdn.odb
	$(call hash_inputs,$@,build/tkx_part/pdn.odb flow/scripts/place.tcl flow/scripts/stitch.tcl \
	  flow/tkx_part/scan_chains.tcl flow/tkx_part/place.tcl $(COMMON_SCRIPTS) $(PART_SDC))
build/tkx_part/place.odb: build/tkx_part/place.hash
	$(call run_stage,tkx_part,place)

build/tkx_part/cts.hash: FORCE build/tkx_part/place.odb
	$(call hash_inputs,$@,build/tkx_part/place.odb flow/scripts/cts.tcl flow/tkx_part/clock.tcl $(COMMON_SCRIPTS) \
	  $(PART_SDC))
build/tkx_part/cts.odb: build/tkx_part/cts.hash
	$(call run_stage,tkx_part,cts)

build/tkx_part/route.hash: FORCE build/tkx_part/cts.odb
	$(call hash_inputs,$@,build/tkx_part/cts.odb flow/scripts/route.tcl flow/tkx_part/route.tcl $(COMMON_SCRIPTS) \
	  $(PART_SDC))
build/tkx_part/route.odb: build/tkx_part/route.hash
	$(call run_stage,tkx_part,route,route.spef)

build/tkx_part/eco.hash: FORCE build/tkx_part/route.odb
	$(call hash_inputs,$@,build/tkx_part/route.odb flow/scripts/eco.tcl flow/scripts/eco_mend.tcl flow/tkx_part/eco.tcl \
	  $(COMMON_SCRIPTS) $(PART_SDC))
build/tkx_part/eco.odb: build/tkx_part/eco.hash
	$(call run_stage,tkx_part,eco,eco*.spef)

build/tkx_part/final.hash: FORCE build/tkx_part/eco.odb
	$(call hash_inputs,$@,build/tkx_part/eco.odb flow/scripts/final.tcl flow/scripts/gds.sh flow/scripts/clear_gds_time.py \
	  $(COMMON_SCRIPTS) $(PART_SDC))
build/tkx_part/6_nofill.gds: build/tkx_part/final.hash
	$(call run_stage,tkx_part,final,6_final*.spef)
	$(call stream_gds,tkx_part,)

build/tkx_part/fill.hash: FORCE build/tkx_part/6_nofill.gds
	$(call hash_inputs,$@,build/tkx_part/6_nofill.gds flow/scripts/fill.py)
build/tkx_part/6_final.gds: build/tkx_part/fill.hash
	$(call fill_gds,tkx_part,)

build/tkx_part/abstract.hash: FORCE build/tkx_part/6_final.gds
	$(call hash_inputs,$@,build/tkx_part/6_final.odb build/tkx_part/6_final.gds \
	  $(addprefix build/tkx_part/6_final,.spef _slow.spef _fast.spef) flow/scripts/abstract.tcl flow/scripts/model_arcs.tcl \
	  flow/scripts/view_supply.tcl flow/scripts/views_sdc.tcl $(COMMON_SCRIPTS) $(PART_SDC))
build/tkx_part/abstract/tkx_part.lef: build/tkx_part/abstract.hash
	$(call write_views,tkx_part)

# Stream a level's GDS from its final DEF
# $(1): level, $(2): GDS of hardened blocks inside it
define stream_gds
	@echo "flow: $(1) gds"
	@$(STAGE_TIME) bash flow/scripts/gds.sh $(1) $(2) > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -30 build/$(1)/logs/gds.log; exit 1; }
	@tail -1 build/$(1)/logs/gds.log
endef

# Fill a level's GDS, in the top cell only, around the blocks placed in it
# $(1): level, $(2): names of the hardened blocks inside it
define fill_gds
	@echo "flow: $(1) fill"
	@$(STAGE_TIME) klayout -zz -rd level=$(1) -rd block_names="$(2)" -rd in_file=build/$(1)/6_nofill.gds \
	  -rd out_file=build/$(1)/6_final.gds -r flow/scripts/fill.py > build/$(1)/logs/fill.log 2>&1 \
	  || { tail -30 build/$(1)/logs/fill.log; exit 1; }
	@tail -1 build/$(1)/logs/fill.log
endef

# Write a level's views: each corner's timing model in a session of its own, since with several corners loaded
# every model took the slow corner's clock-to-output, with the arcs that write_timing_model leaves out or takes
# from the longest path, and each mode's SDC as read on the final layout
# $(1): level
define write_views
	@rm -rf build/$(1)/abstract
	$(call view_session,$(1),TKX_CORNER=fast,abstract,abstract_fast)
	$(call view_session,$(1),TKX_CORNER=fast,model_arcs,model_arcs_fast)
	$(call view_session,$(1),TKX_CORNER=typ,abstract,abstract_typ)
	$(call view_session,$(1),TKX_CORNER=typ,model_arcs,model_arcs_typ)
	$(call view_session,$(1),TKX_CORNER=slow,abstract,abstract_slow)
	$(call view_session,$(1),TKX_CORNER=slow,model_arcs,model_arcs_slow)
	$(call view_session,$(1),TKX_MODE=func,views_sdc,sdc_func)
	$(call view_session,$(1),TKX_MODE=shift,views_sdc,sdc_shift)
endef

# $(1): level, $(2): setting, $(3): script, $(4): log
define view_session
	@echo "flow: $(1) views, $(3) $(2)"
	@mkdir -p build/$(1)/logs
	@TKX_LEVEL=$(1) $(2) $(STAGE_TIME) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  flow/scripts/$(3).tcl > build/$(1)/logs/$(4).log 2>&1 || { tail -30 build/$(1)/logs/$(4).log; exit 1; }
	@tail -1 build/$(1)/logs/$(4).log
endef

part-synth: build/tkx_part/1_synth.odb
part-floorplan: build/tkx_part/floorplan.odb
part-place: build/tkx_part/place.odb
part-cts: build/tkx_part/cts.odb
part-route: build/tkx_part/route.odb
part-eco: build/tkx_part/eco.odb
part-final: build/tkx_part/6_final.gds
part-abstract: build/tkx_part/abstract/tkx_part.lef

# Top
TOP_SDC := constraints/tkx_top.func.sdc constraints/tkx_top.shift.sdc constraints/tkx_top.common.sdc
TOP_RTL = $(shell grep -v '^\s*\(#\|$$\)' flow/tkx_top.files)
# The top reads the partition's committed views, which the partition's sign-off holds equal to the built ones
PART_VIEWS := $(addprefix views/tkx_part/,tkx_part.lef tkx_part_slow.lib tkx_part_typ.lib tkx_part_fast.lib)

build/tkx_top/synth.hash: FORCE $(PLATFORM_STAMP)
	$(call hash_inputs,$@,$(TOP_RTL) flow/tkx_top.files flow/tkx_top/config.mk $(TOP_SDC) $(PLATFORM_STAMP) $(PART_VIEWS))
build/tkx_top/1_synth.odb: build/tkx_top/synth.hash
	$(call synthesize,tkx_top)

build/tkx_top/floorplan.hash: FORCE build/tkx_top/1_synth.odb
	$(call hash_inputs,$@,build/tkx_top/1_synth.odb flow/scripts/floorplan.tcl flow/tkx_top/floorplan.tcl \
	  $(COMMON_SCRIPTS) $(TOP_SDC),$(TKX_TOP_DIE))
build/tkx_top/floorplan.odb: build/tkx_top/floorplan.hash
	$(call run_stage,tkx_top,floorplan)

build/tkx_top/scan.hash: FORCE build/tkx_top/floorplan.odb
	$(call hash_inputs,$@,build/tkx_top/floorplan.odb flow/scripts/scan.tcl $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/scan.odb: build/tkx_top/scan.hash
	$(call run_stage,tkx_top,scan)

build/tkx_top/pdn.hash: FORCE build/tkx_top/scan.odb
	$(call hash_inputs,$@,build/tkx_top/scan.odb flow/scripts/pdn.tcl flow/tkx_top/pdn.tcl $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/pdn.odb: build/tkx_top/pdn.hash
	$(call run_stage,tkx_top,pdn)

build/tkx_top/place.hash: FORCE build/tkx_top/pdn.odb
	$(call hash_inputs,$@,build/tkx_top/pdn.odb $(PART_VIEWS) flow/scripts/place.tcl flow/scripts/stitch.tcl \
	  flow/tkx_top/scan_chains.tcl flow/tkx_top/place.tcl $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/place.odb: build/tkx_top/place.hash
	$(call run_stage,tkx_top,place)

build/tkx_top/cts.hash: FORCE build/tkx_top/place.odb
	$(call hash_inputs,$@,build/tkx_top/place.odb $(PART_VIEWS) flow/scripts/cts.tcl flow/tkx_top/clock.tcl \
	  views/tkx_part/tkx_part_slow_insertion.tcl views/tkx_part/tkx_part_fast_insertion.tcl \
	  $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/cts.odb: build/tkx_top/cts.hash
	$(call run_stage,tkx_top,cts)

build/tkx_top/route.hash: FORCE build/tkx_top/cts.odb
	$(call hash_inputs,$@,build/tkx_top/cts.odb $(PART_VIEWS) flow/scripts/route.tcl flow/tkx_top/route.tcl \
	  $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/route.odb: build/tkx_top/route.hash
	$(call run_stage,tkx_top,route,route.spef)

build/tkx_top/eco.hash: FORCE build/tkx_top/route.odb
	$(call hash_inputs,$@,build/tkx_top/route.odb $(PART_VIEWS) flow/scripts/eco.tcl flow/scripts/eco_mend.tcl flow/tkx_top/eco.tcl \
	  $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/eco.odb: build/tkx_top/eco.hash
	$(call run_stage,tkx_top,eco,eco*.spef)

build/tkx_top/final.hash: FORCE build/tkx_top/eco.odb build/tkx_part/6_final.gds
	$(call hash_inputs,$@,build/tkx_top/eco.odb build/tkx_part/6_final.gds flow/scripts/final.tcl flow/scripts/gds.sh \
	  flow/scripts/clear_gds_time.py $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/6_nofill.gds: build/tkx_top/final.hash
	$(call run_stage,tkx_top,final,6_final*.spef)
	$(call stream_gds,tkx_top,build/tkx_part/6_final.gds)

build/tkx_top/fill.hash: FORCE build/tkx_top/6_nofill.gds
	$(call hash_inputs,$@,build/tkx_top/6_nofill.gds flow/scripts/fill.py)
build/tkx_top/6_final.gds: build/tkx_top/fill.hash
	$(call fill_gds,tkx_top,tkx_part)

top-synth: build/tkx_top/1_synth.odb
top-floorplan: build/tkx_top/floorplan.odb
top-place: build/tkx_top/place.odb
top-cts: build/tkx_top/cts.odb
top-route: build/tkx_top/route.odb
top-eco: build/tkx_top/eco.odb
top-final: build/tkx_top/6_final.gds

build/tkx_top/abstract.hash: FORCE build/tkx_top/6_final.gds
	$(call hash_inputs,$@,build/tkx_top/6_final.odb build/tkx_top/6_final.gds \
	  $(addprefix build/tkx_top/6_final,.spef _slow.spef _fast.spef) $(PART_VIEWS) flow/scripts/abstract.tcl \
	  flow/scripts/model_arcs.tcl flow/scripts/view_supply.tcl flow/scripts/views_sdc.tcl $(COMMON_SCRIPTS) $(TOP_SDC))
build/tkx_top/abstract/tkx_top.lef: build/tkx_top/abstract.hash
	$(call write_views,tkx_top)

top-abstract: build/tkx_top/abstract/tkx_top.lef

# Hand-off views of both levels, with the checksums of the large ones that are not committed
VIEW_FILES := $(foreach level,tkx_part tkx_top,$(addprefix build/$(level)/6_final,.odb .gds .def .v _pg.v _slow.spef _fast.spef))

views: part-abstract top-abstract
	@cd build && sha256sum $(patsubst build/%,%,$(VIEW_FILES)) $(foreach level,tkx_part tkx_top,$(level)/abstract/*) \
	  > views.sha256
	@echo "flow: views of both levels in build/tkx_part/abstract and build/tkx_top/abstract, checksums in build/views.sha256"

# Parasitics of a level with the metal fill of its GDS (TKX_FILL_GDS, by default build/LEVEL/6_final.gds), for
# timing with fill. No stage reads them, so they are written on request only.
part-fill-parasitics:
	$(call run_stage,tkx_part,fill_parasitics,6_fill*.spef)

top-fill-parasitics:
	$(call run_stage,tkx_top,fill_parasitics,6_fill*.spef)
