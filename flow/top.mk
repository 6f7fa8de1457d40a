# csyn_top through OpenROAD-flow-scripts, stage outputs in build/top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD = $(TOP_ROOT)/build/top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_THREADS ?= 8
PYTHON ?= python3

# The top is built on the routed slice's hand-off views. An early build (CI)
# sets TOP_SLICE_VIEWS to TOP_ABSTRACT, an abstract of the placed slice.
TOP_ABSTRACT = $(TOP_BUILD)/slice_views
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/slice/views_final
TOP_SLICE_PLACED ?= $(TOP_ROOT)/build/slice/results/3_place.odb
TOP_SLICE_VIEW_FILES = $(addprefix $(TOP_SLICE_VIEWS)/,csyn_slice.lef csyn_slice_slow.lib csyn_slice_typical.lib csyn_slice_fast.lib)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN, which the scan swap replaces.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FILES = $(addprefix $(TOP_ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(TOP_ROOT)/design.json'))['files']))"))

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_REPORTS) \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=$(TOP_THREADS) \
	OR_SEED=7 \
	OR_ARGS=

# Each stage depends on the content of its sources (flow/stamps.mk).
ifeq ($(origin stamp),undefined)
include $(TOP_ROOT)/flow/stamps.mk
endif
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CONFIG = $(TOP_ROOT)/flow/top/config.mk
top_sources = $(TOP_CONFIG) $(addprefix $(TOP_ROOT)/flow/,$(1))

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-handoff top-picture top-timing top-trial top-early top-early-synth top-clean

# Abstract of the placed slice, one session a corner. The placed slice is
# not a prerequisite, so that building the top never reruns the slice flow:
# make slice-place first.
$(TOP_ABSTRACT)/csyn_slice.lef $(TOP_ABSTRACT)/csyn_slice_slow.lib $(TOP_ABSTRACT)/csyn_slice_typical.lib $(TOP_ABSTRACT)/csyn_slice_fast.lib &: \
		$(TOP_ROOT)/flow/top/slice_abstract.tcl $(TOP_ROOT)/flow/common/corner_views.tcl $(TOP_ROOT)/constraints/slice.sdc
	test -f $(TOP_SLICE_PLACED) || { echo "no placed slice at $(TOP_SLICE_PLACED): run make slice-place"; exit 1; }
	mkdir -p $(TOP_ABSTRACT)
	for corner in SS TT FF; do \
		ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(TOP_ABSTRACT) ABSTRACT_ODB=$(TOP_SLICE_PLACED) \
		ABSTRACT_SDC=$(TOP_ROOT)/constraints/slice.sdc ABSTRACT_MACRO_VIEWS=$(TOP_ROOT)/build/views \
		openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/top/slice_abstract.tcl \
			> $(TOP_ABSTRACT)/abstract_$$corner.log 2>&1 || exit 1; \
	done
top-abstract: $(TOP_ABSTRACT)/csyn_slice.lef

# synthesis of the top's own logic, the slices as black boxes
$(TOP_RESULTS)/1_synth.odb: $(call stamp,$(TOP_STAMPS)/synth,$(TOP_FILES) $(TOP_ROOT)/constraints/top.sdc $(TOP_CONFIG)) \
		$(TOP_SLICE_VIEW_FILES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
top-synth: $(TOP_RESULTS)/1_synth.odb

# floorplan, scan swap, slice array, pins, taps and power grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,$(TOP_STAMPS)/floorplan,$(call top_sources,\
		$(addprefix top/,pins.tcl macros.tcl keepouts.tcl pdn.tcl halos.tcl halos_full.tcl) common/scan_swap.tcl))
	$(TOP_ORFS) do-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# global placement, resizing and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,$(TOP_STAMPS)/place,$(call top_sources,\
		top/anchors.tcl top/detail_place.tcl common/detail_place.tcl common/scan_stitch.tcl))
	$(TOP_ORFS) do-place
top-place: $(TOP_RESULTS)/3_place.odb

# drawn trunk and H, the tree below the taps, aclk balance and repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,$(TOP_STAMPS)/cts,$(call top_sources,\
		$(addprefix top/,clock_tree.tcl cts.tcl clock_branches.tcl)))
	$(TOP_ORFS) do-cts
top-cts: $(TOP_RESULTS)/4_cts.odb

# global route, judged before the detailed route starts
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,$(TOP_STAMPS)/grt,$(call top_sources,\
		$(addprefix top/,global_route_layers.tcl global_route.tcl clock_balance.tcl clock_branches.tcl port_paths.tcl legalize.tcl)))
	$(TOP_ORFS) do-grt
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,$(TOP_STAMPS)/route,$(TOP_CONFIG))
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
top-route: $(TOP_RESULTS)/5_route.odb

# fill, final report, netlist and GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(call stamp,$(TOP_STAMPS)/final,$(call top_sources,top/final_report.tcl))
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
top-final: $(TOP_RESULTS)/6_final.gds

# Timing ECO on the routed top in two passes, each followed by the final
# report and GDS. The first pass times the nets that it changes or routes
# again on placement estimates, which read 10 to 15 ps optimistic on run
# top-route r2 (-7.8 ps before its route, -22.4 after) and hid the revision
# top's -11.6 ps (run top-hd b). The second pass starts from the first's
# routed database and reads those paths on its extraction; where nothing is
# left to change, the database passes through. Its results are the top's
# final ones.
TOP_ECO_FIRST = $(TOP_BUILD)/eco_first
TOP_ECO = $(TOP_BUILD)/eco
TOP_FINAL = $(TOP_ECO)/results
# Both revisions' ECO passes: $(1) the routed results it starts from, $(2)
# its folder, $(3) the slice views
top_eco_dirs = LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects
define top_eco
	mkdir -p $(2)/results $(2)/logs $(2)/reports $(2)/objects
	rm -f $(2)/results/6_1_fill.odb $(2)/results/6_1_fill.sdc
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=eco \
		RESULTS_DIR=$(1) $(call top_eco_dirs,$(1),$(2)) TOP_SLICE_VIEWS=$(3) \
		TOP_ECO_RESULTS=$(2)/results $(foreach name,$(TOP_ECO_SETTINGS),$(name)=$($(name))) > /dev/null
	test -s $(2)/results/6_1_fill.odb
	cp $(2)/results/6_1_fill.sdc $(2)/results/6_final.sdc
	$(TOP_ORFS) RESULTS_DIR=$(2)/results $(call top_eco_dirs,$(1),$(2)) TOP_SLICE_VIEWS=$(3) do-6_report do-gds
endef
TOP_ECO_DELAY_CELL ?= HB4xp67_ASAP7_75t_L
# buffers beside loads over 90% of the slew limit
TOP_ECO_SLEW_CELL ?= BUFx4f_ASAP7_75t_L
TOP_ECO_SLEW_MARGIN ?= 10
# slice inputs over this at any corner get a buffer halfway from their
# driver; every data input of run top-route r3p was under it at SS
TOP_ECO_PIN_SLEW ?= 60
# beside the slowest stage of a path that misses setup
TOP_ECO_STRONG_CELL ?= BUFx12f_ASAP7_75t_L
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_SETUP_MARGIN ?= 10
# more at slice inputs, whose views read 9.4 ps optimistic on run top-route
# r3s (flow/top/eco_procs.tcl, setup_endpoints)
TOP_ECO_PIN_SETUP_MARGIN ?= 10
# port registers over this after their clock's mean, at SS on extraction,
# move up their leaf to within the target (sign-off: 50 ps)
TOP_ECO_SKEW_LIMIT ?= 30
TOP_ECO_SKEW_TARGET ?= 20
# the router's result is repeated exactly only at the same thread count
TOP_ECO_THREADS ?= 7
TOP_ECO_SETTINGS = TOP_ECO_DELAY_CELL TOP_ECO_SLEW_CELL TOP_ECO_STRONG_CELL TOP_ECO_SLEW_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN \
	TOP_ECO_SKEW_LIMIT TOP_ECO_SKEW_TARGET TOP_ECO_PIN_SLEW TOP_ECO_PIN_SETUP_MARGIN
# The stamp takes in this file too, for the settings above.
$(TOP_ECO_FIRST)/results/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/final $(call stamp,$(TOP_STAMPS)/eco,\
		$(call top_sources,top.mk top/eco.tcl top/eco_procs.tcl top/clock_branches.tcl top/legalize.tcl))
	$(call top_eco,$(TOP_RESULTS),$(TOP_ECO_FIRST),$(TOP_SLICE_VIEWS))

$(TOP_FINAL)/6_final.gds: $(TOP_ECO_FIRST)/results/6_final.gds
	$(call top_eco,$(TOP_ECO_FIRST)/results,$(TOP_ECO),$(TOP_SLICE_VIEWS))
top-eco: $(TOP_FINAL)/6_final.gds

# Hand-off views of the top after its ECO, one session a corner
TOP_HANDOFF = $(TOP_BUILD)/views_final
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/,csyn_top.lef csyn_top_slow.lib csyn_top_typical.lib csyn_top_fast.lib \
	csyn_top_slow.spef csyn_top_typical.spef csyn_top_fast.spef csyn_top.v \
	csyn_top_slow.sdc csyn_top_typical.sdc csyn_top_fast.sdc csyn_top.gds)
# $(1) final results, $(2) views folder, $(3) slice views
define top_handoff
	mkdir -p $(2)
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_OUT=$(2) VIEW_ODB=$(1)/6_final.odb \
		VIEW_SDC=$(TOP_ROOT)/constraints/top.sdc VIEW_SLICE_VIEWS=$(3) SIGNOFF_MODE=func \
		openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/top/views.tcl \
			> $(2)/views_$$corner.log 2>&1 || exit 1; \
		VIEW_CORNER=$$corner VIEW_OUT=$(2) VIEW_NAME=csyn_top VIEW_ODB=$(1)/6_final.odb \
		VIEW_SDC=$(TOP_ROOT)/constraints/top.sdc SIGNOFF_MODE=func \
		VIEW_LIBS=$(3)/csyn_slice_%role.lib VIEW_SPEF=$(2)/csyn_top_%role.spef \
		openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/common/handoff_sdc.tcl \
			> $(2)/sdc_$$corner.log 2>&1 || exit 1; \
	done
	cp $(1)/6_final.v $(2)/csyn_top.v
	cp $(1)/6_final.gds $(2)/csyn_top.gds
endef
TOP_HANDOFF_SOURCES = $(TOP_ROOT)/flow/top/views.tcl $(TOP_ROOT)/flow/common/corner_views.tcl \
	$(TOP_ROOT)/flow/common/handoff_sdc.tcl $(TOP_ROOT)/constraints/top.sdc
$(TOP_HANDOFF_FILES) &: $(TOP_FINAL)/6_final.gds $(TOP_HANDOFF_SOURCES)
	$(call top_handoff,$(TOP_FINAL),$(TOP_HANDOFF),$(TOP_SLICE_VIEWS))
top-handoff: $(TOP_HANDOFF_FILES)

# layout picture and timing of the placed top
$(TOP_REPORTS)/top_placed.png: $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/top/picture.py
	mkdir -p $(TOP_REPORTS)
	echo "read_db $<; write_def $(TOP_RESULTS)/3_place.def" > $(TOP_BUILD)/objects/write_def.tcl
	openroad -no_init -threads 1 -exit $(TOP_BUILD)/objects/write_def.tcl > $(TOP_BUILD)/logs/write_def.log 2>&1
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/picture.py $(TOP_RESULTS)/3_place.def $@ --lef $(TOP_SLICE_VIEWS)/csyn_slice.lef
top-picture: $(TOP_REPORTS)/top_placed.png

$(TOP_REPORTS)/top_timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/top/timing.tcl
	TOP_TIMING_REPORT=$@ $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/timing.tcl RUN_LOG_NAME_STEM=top_timing > /dev/null
	test -s $@
top-timing: $(TOP_REPORTS)/top_timing.txt

top-trial: top-place top-picture top-timing

# constraints and taps on the placed top, or on its netlist where CI does not place it
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/top.toml --early $< -D slice_views=$(TOP_SLICE_VIEWS) --out $(TOP_ROOT)/build/signoff_early_top

top-early-synth: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=$(TOP_SLICE_VIEWS) --out $(TOP_ROOT)/build/signoff_early_top_synth

top-clean:
	rm -rf $(TOP_BUILD)
