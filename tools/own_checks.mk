# Own checks

own_checks_goal := $(.DEFAULT_GOAL)

OWN_CHECK_THREADS ?= 4

# layout results
OWN_RESULTS ?= build/flow/results/sky130hd/kowloon_skb/base
# netlist with stitched scan chains
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
# routed layout, and parasitics with %c for the corner (extracted when empty)
OWN_LAYOUT ?= $(OWN_RESULTS)/6_final.odb
OWN_SPEF ?=

# four-state reset test and scan shift test
XPROP_SIM ?= poppy sim --threads $(OWN_CHECK_THREADS) --build-threads $(OWN_CHECK_THREADS) -nospecify --seed 1 --top xprop_tb -f
SCAN_SIM ?= poppy sim --threads $(OWN_CHECK_THREADS) --build-threads $(OWN_CHECK_THREADS) -nospecify --seed 1 --top scan_shift_tb -f

# Run the clock report in the place-and-route tool, the only one that reads its .odb.
CLOCK_REPORT_TOOL ?= laypnr -exit -no_init -no_splash -threads $(OWN_CHECK_THREADS)

# router logs of global routing and of the shift repairs after it
OWN_LOGS ?= build/flow/logs/sky130hd/kowloon_skb/base
GRT_LOGS ?= $(OWN_LOGS)/5_1_grt.log $(OWN_LOGS)/5_1_shift_repair.log

export XPROP_SIM SCAN_SIM CLOCK_REPORT_TOOL

.PHONY: xprop xprop-netlist scan-shift clock-report grt-overflow own-checks

xprop:
	tests/xprop/run.sh

xprop-netlist:
	tests/xprop/run.sh $(OWN_NETLIST)

scan-shift:
	tests/scan/run.sh $(OWN_NETLIST)

clock-report:
	scripts/clock_report.sh $(if $(OWN_SPEF),-s $(OWN_SPEF)) $(OWN_LAYOUT)

grt-overflow:
	tools/grt_overflow.sh $(GRT_LOGS)

own-checks: xprop xprop-netlist scan-shift clock-report grt-overflow

own-print-%:
	@echo '$($*)'

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(own_checks_goal)
