# Kowloon-SKB layout configuration of f22-release, the 100 MHz grade of
# release 2.3
# It runs f20-release's settings and structure, with row C of ring 1 facing
# south and no corner zones.

include $(dir $(lastword $(MAKEFILE_LIST)))config_f20.mk
