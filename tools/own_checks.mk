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

# Checks in turn
# Every check of the list runs even after one has failed. The target prints
# each result and fails at the end if any check failed.
OWN_CHECK_LIST ?= xprop xprop-netlist scan-shift clock-report grt-overflow
own_checks_makefile := $(firstword $(MAKEFILE_LIST))

own-checks:
	@summary=""; failed=0; count=0; \
	for check in $(OWN_CHECK_LIST); do \
		count=$$((count + 1)); \
		echo "checks: running $$check"; \
		if $(MAKE) --no-print-directory -f $(own_checks_makefile) $$check; then \
			result=PASS; \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "checks: $$check $$result"; \
		summary="$$summary$$check $$result\n"; \
	done; \
	[ $$count -gt 0 ] || { echo "checks: OWN_CHECK_LIST is empty"; exit 1; }; \
	echo "checks: summary"; \
	printf '%b' "$$summary" | sed 's/^/  /'; \
	echo "checks: $$((count - failed)) of $$count passed"; \
	[ $$failed -eq 0 ]

own-print-%:
	@echo '$($*)'

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(own_checks_goal)
