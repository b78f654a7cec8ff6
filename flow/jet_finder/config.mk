export DESIGN_NAME = jet_finder
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_FLOW = $(PROJECT_ROOT)/flow/jet_finder
SHARED_FLOW = $(PROJECT_ROOT)/flow
export PDK_ROOT ?= /opt/pdk
CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBERTY)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB_FILES = $(CELL_LIBERTY)/sky130_fd_sc_hd__tt_025C_1v80.lib

# synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/jet_pkg.sv \
  $(PROJECT_ROOT)/rtl/jet_compare_swap.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/jet_finder*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/jet_finder.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12475
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export PARTITION_UTILIZATION = 50
export PRE_FLOORPLAN_TCL = $(LEVEL_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_swap.tcl
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_FLOW)/pins.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_RESIZE_TCL = $(LEVEL_FLOW)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(SHARED_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_FLOW)/port_buffers_release.tcl

# clock tree
export PRE_CTS_TCL = $(SHARED_FLOW)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_FLOW)/post_cts.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Repair overfixes slew and capacitance, because the routed parasitics and the antenna diodes added after routing
# exceed the placement estimates. With no margin 25 pins were over their slew limit after routing, and with 30% still 9,
# most of them driving a diode.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/antennas.tcl
