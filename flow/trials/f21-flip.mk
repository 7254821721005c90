# Release 2.1 trial f21-flip, row C of ring 1 facing north

include $(dir $(lastword $(MAKEFILE_LIST)))../config_f21.mk

export PLAN_ROW_C_NORTH = 1
export PLAN_ROW_C_SOUTH =
export PLAN_STRUCTURES =
