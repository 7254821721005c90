# Kowloon-SKB layout configuration of r15-release, the 83.3 MHz grade laid
# out again (release 2.1)
# It runs release 1.3's flow at 12.0 ns with what the layout revisions of
# release 2.1 share with f20-release: the revision ties kept, the spare
# clusters added after the tree and the pins of e14-release.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The flow's tie repair runs after this hook.
export FOOTPRINT_TCL = $(FLOW_DIR)/revision_ties.tcl

# clock tree
# The spare clusters are added once the tree is built.
export POST_CTS_TCL = $(FLOW_DIR)/cts_spares.tcl

# pins
# The scan ports take the places that they have in release 1.4's layout,
# which the project's makefile names.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scan_pins_fixed.tcl
export PIN_REFERENCE_DEF ?= $(PROJECT_DIR)/build/flow/results/sky130hd/kowloon_skb/e14/6_final.def

# floorplan structures
# Row C of ring 1 faces north, the turning gcells at the corners of ring 1's
# west edge are kept free, and ring 1's row C macro stands four gcell rows
# (27.6 um) south, which the floorplan document derives.
export PLAN_ROW_C_NORTH = 1
export PLAN_STRUCTURES = corner_zones
export PLAN_CORNER_GCELLS = 3 3 5
export PLAN_ROW_C_SOUTH = 1 4

# area recovery after the tree
# The tree's repair leaves about +1.2 ns of setup slack, and the routed area
# would come out about 4,200 um2 over the goal. Every path keeps 1.0 ns of
# it, which leaves room for the 0.4 ns that routing has taken.
export CTS_RECOVER_PERCENT = 100
export CTS_RECOVER_SETUP_MARGIN = 1.0
