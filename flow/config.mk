# Kowloon-SKB layout configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = kowloon_skb
export DESIGN_NICKNAME = kowloon_skb
export PLATFORM = sky130hd

# netlist and constraints
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/kowloon_skb.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE = $(FLOW_SDC)

# SRAM views
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_VIEWS ?= $(PROJECT_DIR)/build/flow/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM_NAME).gds

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# floorplan
# The outline is frozen at the RTL freeze: the 1.6:1 core that 45% starting
# utilization gave the frozen netlist and nine macros, on the row grid.
export DIE_AREA = 0 0 3254.56 2041.60
export CORE_AREA = 10.12 10.88 3244.38 2029.12
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/rail_vias.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export PLACE_DENSITY = 0.5
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scan_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends skew on timing unless a limit bounds it. Clusters
# of up to 200 um take one level out of the sparse trees of the design
# clocks, whose first loads spread over a millimetre. Hops of up to 1000 um
# replace the chains of small inverters that carried the core tree from
# the pin across the die. Against 500 um they took the latest core path
# from 16 cells to 10 and 41 cells off the core tree. With a slew of
# 0.25 ns at the registers, where the builder would aim at 0.17 ns from the
# libraries, the single core tree of run d20-slew had one level and 0.3 ns
# less.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.2 \
	-sink_clustering_max_diameter 200 -distance_between_buffers 1000 -max_slew 0.25 \
	-buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12 \
	sky130_fd_sc_hd__clkbuf_16}
# Last level of the core tree, built before the builder runs: each gate copy
# or free cell drives at most this many registers and this estimated load,
# with clock wire at this capacitance. The free side uses a clkbuf_4, whose
# output slew follows that of the gate cell, sdlclkp_4, at every load.
export CORE_LEAF_REGISTERS = 12
export CORE_LEAF_LOAD_FF = 34
export CORE_LEAF_WIRE_FF_PER_UM = 0.2
export CORE_LEAF_FREE_CELL = sky130_fd_sc_hd__clkbuf_4
export CORE_LEAF_GATE_CELLS = sdlclkp_4 sdlclkp_2
export CORE_LEAF_FREE_CELLS = clkbuf_4 clkbuf_8 clkdlybuf4s15_2 clkdlybuf4s18_2 bufbuf_8
export CORE_LEAF_INPUT_SLEW = 0.25
export CORE_CTS_ARGS = -max_skew 0.35
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# run
export NUM_CORES = 8
export OR_SEED = 1
