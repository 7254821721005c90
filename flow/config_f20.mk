# Kowloon-SKB layout configuration of the 100 MHz grade (release 2.0)
# The grade runs release 1.3's flow with its floorplan, power grid, clock and
# repair scripts; only what its period calls for differs from flow/config.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# core clock period, read by the constraints; the project's makefile gives it
export CORE_PERIOD_NS ?= 10.0

# floorplan
# The flow's tie repair runs after this hook.
export FOOTPRINT_TCL = $(FLOW_DIR)/revision_ties.tcl

# placement
# The bus segments across the channel route round the grade's denser logic,
# up to 590 um where the inv_2 reaches the 0.75 ns slew limit at 320 um, and
# the repeaters are kept from repair. An inv_4 drives twice the wire.
export PASS_REPEATER_CELL = sky130_fd_sc_hd__inv_4

# clock tree
# The spare clusters are added once the tree is built.
export POST_CTS_TCL = $(FLOW_DIR)/cts_spares.tcl

# pins
# The scan ports take the places that they have in release 1.4's layout,
# which the project's makefile names.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scan_pins_fixed.tcl
export PIN_REFERENCE_DEF ?= $(PROJECT_DIR)/build/flow/results/sky130hd/kowloon_skb/e14/6_final.def
