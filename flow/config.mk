FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = svd_engine
export DESIGN_NICKNAME = svd_engine
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from our own synthesis step (flow/flow.mk), which also
# writes the flow's copy of the functional constraints.
export SDC_FILE = $(FLOW_DIR)/../constraints/svd_engine_func.sdc
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Repair sees setup at SS and hold at FF. The SRAM has one typical view,
# which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is set here alone, and every script takes its sizes from the
# block. It was fixed at RTL freeze for 62% of the free area, as derived in
# the specification.
export DIE_WIDTH ?= 285.3
export DIE_HEIGHT ?= 167.8
export CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { m = $(CORE_MARGIN); print m, m, $(DIE_WIDTH) - m, $(DIE_HEIGHT) - m }')
# The SRAM halo is 1 um on the pin side, which keeps rows clear of the pin
# edge, where every M4 pin needs its own access wire, and leaves 10 um of
# rows in a 12 um channel. The 2 um on the south side give the router room to
# turn round the macro's M1 to M4 obstruction above the logic band.
export MACRO_HALO_CHANNEL = 1.0
export MACRO_HALO_SOUTH = 2.0
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
# Slew and capacitance are repaired with a margin, since extraction after
# routing found up to 11% more slew than the estimates on some nets.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
# The scan chains are stitched by location after global placement, so that
# repair and legalization see their wires. The spare cells are placed and
# fixed next, so that the detailed placer legalizes the logic round them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Setup is repaired once more on the legal placement, where the wires are
# known.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# CLOCK TREE
# The tree is built at the slow corner with its skew bounded, so that the
# registers on port paths stay near the mean arrival. Timing is repaired in
# the hook once the constraints are read again with the tree. The flow has
# unset SDC_FILE by then, so the hook reads TREE_SDC_FILE.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Leaf clusters of at most 20 um keep the leaf wires short. Against the
# default clusters, extracted setup on register paths went from -2.4 to
# +6.5 ps and the global route's overflow from 142 to 10 tracks. The tree is
# built of plain buffers alone. Left free, the builder also took the delay
# cells HB1xp67 and HB2xp67, and on the netlist of release 1.2 one of them
# put the load unit's port registers 90 ps behind the mean arrival at SS,
# where the builder's own estimate gave a skew of 17 ps. The port clock ECO
# could not bring them back without losing setup (runs/release-1.3.rst).
CTS_BUFFERS = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_R)
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 40 -sink_clustering_max_diameter 20 \
    -buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/svd_engine_func.sdc)
export HOLD_SLACK_MARGIN = 10
# Repair aims past zero, since the extracted wires come out slower than the
# estimates of the tree and global route steps.
export SETUP_SLACK_MARGIN = 10
# The routed tree runs on M2 to M7, most of it on M3 and M4.
export CLOCK_WIRE_LAYERS ?= M4 M3

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# FINISHING
# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on them.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
