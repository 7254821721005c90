# Kowloon-SKB layout configuration of f21-release, the 100 MHz grade laid
# out again (release 2.1)
# It runs f20-release's settings.

include $(dir $(lastword $(MAKEFILE_LIST)))config_f20.mk

# floorplan structures
# Row C of ring 1 keeps facing south, with no corner zones, because facing
# north lifted the grade's tree estimate over the limit, and ring 1's row C
# macro stands five gcell rows (34.5 um) south, which the floorplan document
# derives.
export PLAN_ROW_C_NORTH =
export PLAN_STRUCTURES =
export PLAN_ROW_C_SOUTH = 1 5
