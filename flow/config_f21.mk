# Kowloon-SKB layout configuration of f21-release, the 100 MHz grade laid
# out again (release 2.1)
# It runs f20-release's settings.

include $(dir $(lastword $(MAKEFILE_LIST)))config_f20.mk

# release 2.1 structures
export PLAN_ROW_C_NORTH = 1
export PLAN_STRUCTURES = corner_zones
export PLAN_CORNER_GCELLS = 3 3 5
export PLAN_HUB_WEST_UM = 300
