# csyn_slice on ASAP7 for OpenROAD-flow-scripts; flow/slice.mk sets the paths and runs it
export DESIGN_NAME = csyn_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7

SLICE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW = $(SLICE_ROOT)/flow/slice
COMMON_FLOW = $(SLICE_ROOT)/flow/common
MACRO_VIEWS ?= $(SLICE_ROOT)/build/views

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SLICE_FILES)
export SDC_FILE = $(SLICE_ROOT)/constraints/slice.sdc
export SLICE_SDC = $(SDC_FILE)
export SLICE_MODE = flow

# macros: kit abstracts, run-time Liberty copies without internal power
SLICE_MACROS = fakeregfile_64x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(MACRO_VIEWS)/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries: LVT first, so flops and the clock tree are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan: a 1:1.5 portrait outline with 1.08 um of margin, frozen with the
# RTL. Routed on 90.72 x 136.08 um, the slice had 4,361 um2 of cells and the
# macros, keep-outs and pockets took 3,820 um2 of the core. With the revision's
# 8% more logic (4,710 um2) at 55%, the core is 8,564 + 3,820 = 12,384 um2, so
# (W - 2.16) (1.5 W - 2.16) = 12,384 gives W = 92.66 um: 1,716 sites wide and
# 515 rows tall.
export SLICE_WIDTH ?= 92.664
export SLICE_HEIGHT ?= 139.05
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(SLICE_WIDTH) - 1.08" | bc) $(shell echo "$(SLICE_HEIGHT) - 1.08" | bc)
export FOOTPRINT_TCL = $(SLICE_FLOW)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(SLICE_FLOW)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/detail_place.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement, then scan chains by location
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# After the tree each chain visits its flops in 5 ps steps of clock arrival,
# latest first, which took the scan inputs short of 6 ps of hold from 617 to 170.
export SCAN_SKEW_STEP = 5

# clock tree and repair
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0

# Hold is repaired to 6 ps, which flat timing at the top loses against the slice alone.
export HOLD_SLACK_MARGIN = 6

# final timing with the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_report.tcl
