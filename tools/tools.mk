# Tool commands

# The including makefile keeps its own default goal.
tools_default_goal := $(.DEFAULT_GOAL)

# threads for each tool run
TOOL_THREADS ?= 4
# FIFO depth of the synthesized design, the top's own default unless given
FIFO_DEPTH ?= $(shell sed -n 's/.*parameter int FIFO_DEPTH = \([0-9]*\).*/\1/p' rtl/kowloon_skb.sv)
# slow-corner cell library
CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# SRAM library, typical only
SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# synthesis results: netlist, hints, register record, cell counts and reports
SYNTH_DIR ?= build/synth
# synthesized netlist, read by the layout flow and by sign-off
SYNTH_NETLIST ?= $(SYNTH_DIR)/kowloon_skb.v
# full synthesis command
SYNTH_CMD ?= gatesyn tools/synth.tcl $(SYNTH_DIR) $(FIFO_DEPTH) $(TOOL_THREADS)
# synthesis of the patched copy of the release 1.4 ECO, run in the copy's root
ECO_SYNTH_CMD ?= cd $(ECO_SRC) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(ECO_DIR))/synth $(FIFO_DEPTH) $(TOOL_THREADS)
# synthesis of the patched copy of the 100 MHz grade, run in the copy's root
GRADE_SYNTH_CMD ?= cd $(GRADE_SRC) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(GRADE_DIR))/synth $(FIFO_DEPTH) $(TOOL_THREADS)

# place and route program, in place of openroad in the layout flow
PNR_EXE ?= $(or $(shell command -v laypnr),laypnr)
# repair on routed wires, the routed ECO's one command of this program
ROUTED_REPAIR_TCL ?= tools/routed_repair.tcl

# synthesis hints that guide the equivalence proof
EQ_HINTS ?= $(SYNTH_DIR)/hints
# job folder, resolved past the build link because the checker refuses links
EQ_DIR ?= $(shell mkdir -p build && cd build && pwd -P)/eq
# wall-clock budget of the proof in seconds
EQ_BUDGET_S ?= 1800
# command that writes the reference from the RTL
EQ_REF_CMD ?= gatesyn ref
# proof command, run in the job folder
EQ_CMD ?= eqcheck
# equivalence of the netlist given as the last word with the RTL
EQUIV_CMD ?= sh -c '$(MAKE) --no-print-directory -f tools/tools.mk equivalence-job EQ_NETLIST="$$0"'

# design description that lists the bench and its runs
DESIGN_JSON ?= design.json
# results of the simulator runs
SIM_DIR ?= build/sim
# kit cell models for the cells that the RTL instantiates
SIM_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# simulator command
SIM_CMD ?= poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v

.PHONY: equivalence-job sim-bench sim-files

# synthesis at another FIFO depth, for sizing
build/synth_depth%/kowloon_skb.v: tools/synth.tcl constraints/func.sdc rtl/files.f $(shell cat rtl/files.f)
	gatesyn tools/synth.tcl $(@D) $* $(TOOL_THREADS)

# equivalence of EQ_NETLIST with the RTL
equivalence-job:
	@test -f "$(EQ_NETLIST)" || { echo "eq: no netlist '$(EQ_NETLIST)'"; exit 1; }
	@echo "eq: $(EQ_NETLIST) against the RTL in $(EQ_DIR)"
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log
	mkdir -p $(EQ_DIR)/in
	$(EQ_REF_CMD) --top kowloon_skb -G FIFO_DEPTH=$(FIFO_DEPTH) --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v -f rtl/files.f
	tclsh tools/eqcheck_prepare.tcl $(EQ_DIR) $(EQ_NETLIST) $(EQ_HINTS) $(EQ_BUDGET_S) $(TOOL_THREADS)
	cd $(EQ_DIR) && $(EQ_CMD) --config job.yaml
	@echo "eq: pass"

# sources of the bench
sim-files:
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"] + ["models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]))' > $(SIM_DIR)/files.f

# one bench run by its test name, as in 'make sim-workload'
sim-%: sim-files
	@top=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])'); \
	period=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])'); \
	echo "sim: +test=$*"; \
	$(SIM_CMD) --top $$top --seed 1 -f $(SIM_DIR)/files.f +test=$* +period_ns=$$period > $(SIM_DIR)/$*.log 2> $(SIM_DIR)/$*.err || { tail -n 20 $(SIM_DIR)/$*.log $(SIM_DIR)/$*.err; echo "sim: $* failed"; exit 1; }; \
	if grep -q 'BENCH FAIL' $(SIM_DIR)/$*.log || [ "$$(tail -n 1 $(SIM_DIR)/$*.log)" != "BENCH PASS" ]; then \
	    tail -n 20 $(SIM_DIR)/$*.log; echo "sim: $* did not end in BENCH PASS"; exit 1; \
	fi; \
	echo "sim: $* passed"

# every bench run that DESIGN_JSON lists, each ending in BENCH PASS
sim-bench: sim-files
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@top=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])'); \
	period=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])'); \
	count=0; \
	while read -r args; do \
	    count=$$((count + 1)); \
	    echo "sim: run $$count, $$args"; \
	    $(SIM_CMD) --top $$top --seed $$count -f $(SIM_DIR)/files.f $$args +period_ns=$$period > $(SIM_DIR)/run$$count.log 2> $(SIM_DIR)/run$$count.err || { tail -n 20 $(SIM_DIR)/run$$count.log $(SIM_DIR)/run$$count.err; echo "sim: run $$count failed"; exit 1; }; \
	    if grep -q 'BENCH FAIL' $(SIM_DIR)/run$$count.log || [ "$$(tail -n 1 $(SIM_DIR)/run$$count.log)" != "BENCH PASS" ]; then \
	        tail -n 20 $(SIM_DIR)/run$$count.log; echo "sim: run $$count did not end in BENCH PASS"; exit 1; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	[ $$count -gt 0 ] || { echo "sim: $(DESIGN_JSON) lists no run"; exit 1; }; \
	echo "sim: $$count runs passed"

.DEFAULT_GOAL := $(tools_default_goal)
