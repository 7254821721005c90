# Release 2.1 trial r15-zones, row C of ring 1 facing north and the turning
# gcells at the corners of ring 1's west edge kept free

include $(dir $(lastword $(MAKEFILE_LIST)))../config_r15.mk

export PLAN_ROW_C_NORTH = 1
export PLAN_ROW_C_SOUTH =
export PLAN_STRUCTURES = corner_zones
export PLAN_CORNER_GCELLS = 3 3 5
export CTS_RECOVER_PERCENT =
