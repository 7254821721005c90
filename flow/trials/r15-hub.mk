# Release 2.1 trial r15-hub, r15-zones with a region for the aligner and the
# framer in the bus channel above column 1

include $(dir $(lastword $(MAKEFILE_LIST)))../config_r15.mk

export PLAN_ROW_C_NORTH = 1
export PLAN_ROW_C_SOUTH =
export PLAN_STRUCTURES = corner_zones hub_region
export PLAN_CORNER_GCELLS = 3 3 5
export PLAN_HUB_WEST_UM = 300
export CTS_RECOVER_PERCENT =
