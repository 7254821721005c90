# Release 2.1 trial r15-flip, row C of ring 1 facing north

include $(dir $(lastword $(MAKEFILE_LIST)))../config_r15.mk

export PLAN_ROW_C_NORTH = 1
export PLAN_ROW_C_SOUTH =
export PLAN_STRUCTURES =
export CTS_RECOVER_PERCENT =
