export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = lucerne_gme
export PLATFORM = asap7
export NUM_CORES ?= 8

# sources
RTL_FILES ?= $(PROJECT_ROOT)/rtl/lg_pkg.sv $(filter-out %/lg_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lucerne_gme_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# macros
SRAMS = fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
# the first Vt named gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang

# Registers keep their RTL names, which the sign-off comparison with the RTL pairs them by. The frontend
# leaves arrays as registers and processes unlowered, and flow/synth_keep.tcl lowers them without ROMs.
export SYNTH_SLANG_ARGS = --no-proc --no-implicit-memories

# only the units keep their hierarchy, by name in flow/synth_keep.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_UNITS = lg_lane_array lg_lane lg_match_writer lg_generator lg_scorer lg_refit lg_frame_ctrl lg_west_port lg_east_port lg_apb_bridge lg_regs
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# The stock adder map and the default mapping leave arithmetic too slow for 842 ps at this size. The ABC
# speed script still runs after synthesis.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_pads.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
# Repair fixes slew 30% and capacitance 20% beyond the Liberty limits, since routed wires come out longer than
# the estimate. Run 8 left 26 pins over 320 ps at SS with no margin, and run 10 left 23 at FF, up to 326.7 ps,
# with 20%, 28% over the repair's own target.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
# the hook buffers the ports itself, with the output buffers fixed at their pins
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/pre_global_place.tcl
export DONT_BUFFER_PORTS = 1
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/placement_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
# Smaller buffers serve the short, light nets above the clock gates, which toggle in idle. Leaf clusters of at
# most 12 sinks within 20 um keep the gated leaves under the 60 ps clock slew limit. CTS_ARGS replaces the
# flow's own arguments, so it repeats them.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# setup at SS fell by 6.6 to 14.6 ps from global route to the routed database in runs 9 and 10
export SETUP_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
# a marker report after each router iteration
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
# The platform has no diode cell, so repair after detailed routing can only route again: one round at most.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# final report
# sign-off and the project's own reports give the figures, and the stock metrics take minutes a stage
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final_report.tcl
