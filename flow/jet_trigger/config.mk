export DESIGN_NAME = jet_trigger
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_FLOW = $(PROJECT_ROOT)/flow/jet_trigger
SHARED_FLOW = $(PROJECT_ROOT)/flow
export PDK_ROOT ?= /opt/pdk
CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(PROJECT_ROOT)/build/views/sram
PARTITION_VIEWS = $(PROJECT_ROOT)/build/views/jet_finder
PARTITION_RESULTS = $(PROJECT_ROOT)/build/jet_finder/results/sky130hd/jet_finder/base
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# macros: the partition's abstract and run-time copies of the SRAM views
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef) $(PARTITION_VIEWS)/jet_finder.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_typical.lib) $(PARTITION_VIEWS)/jet_finder_typical.lib
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds) $(PARTITION_RESULTS)/6_final.gds

# corners, each with the macros' views
macro_libs = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_$(1).lib) $(PARTITION_VIEWS)/jet_finder_$(1).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(call macro_libs,slow)
export FAST_LIB_FILES = $(CELL_LIBERTY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(call macro_libs,fast)
export TYPICAL_LIB_FILES = $(CELL_LIBERTY)/sky130_fd_sc_hd__tt_025C_1v80.lib $(call macro_libs,typical)

# synthesis: the partition is the cell of its abstract, so its own RTL stays out
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/jet_finder%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/jet_trigger.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12475
# The top's paths have over 1.8 ns of slack at placement (run top-1), so its logic is mapped for area. The delay
# recipe of the partition gave 25,284 cells here and crowded met1 and met2 in the bands.
export ABC_AREA = 1

# floorplan: the plan's die, with the partition column, the SRAM column and their channels placed by script
export DIE_AREA = 0 0 2000 2900
export CORE_AREA = 4.6 5.44 1995.4 2894.56
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_swap.tcl
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_FLOW)/pins.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 16
# mask words placed beside their lanes, then the chains stitched
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_FLOW)/mask_words.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/mask_words_release.tcl
# The mask words and their AXI read mux gather in the input band beside P2, where a density of 0.50 packed 100 um
# squares to 88% and global routing overflowed there. At 0.35 the worst square holds 67%.
export PLACE_DENSITY = 0.35
# The top's paths have slack at placement and its congestion lies in wires across the partitions, not in cell density.
# With both modes on, the placer inflated the cells by 123% against an estimate that takes the partitions as full, and
# its own repair took out a fifth of the cell area in its last pass, after which the next stage added 43,000 buffers.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# Repair overfixes slew and capacitance, since the routes of the long wires here run well past the placement estimate.
# Global routing of top-6 found 880 slew misses that repair at placement had left, and repairing them there took half
# an hour. Repair at placement crashed with a margin of 50 (signal 11, twice on the same net count), and ran at 30.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export PRE_DETAIL_PLACE_TCL = $(SHARED_FLOW)/padding.tcl
# The channels between partitions have no rows, so a repair buffer that lands in the middle of one is 290 um from the
# nearest row, beyond the legalizer's default reach of 230 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {400 300}

# clock tree
export PRE_CTS_TCL = $(LEVEL_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_FLOW)/clock_attach.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# The clock mux ahead of the reference pins makes report_checks -from run without end.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/antennas.tcl
# Each round of antenna repair after detailed routing routes the whole top again, 25 to 40 minutes a round, and three
# rounds still left 36 nets (run top-7). Antennas are repaired at global route only, and what is left stands open.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
