# Release 2.1 trial f21-base, no structure

include $(dir $(lastword $(MAKEFILE_LIST)))../config_f21.mk

export PLAN_ROW_C_NORTH =
export PLAN_ROW_C_SOUTH =
export PLAN_STRUCTURES =
