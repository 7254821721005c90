# Kowloon-SKB build

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include tools/own_checks.mk

SYNTH_NETLIST ?= build/synth/kowloon_skb.v
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/kowloon_skb.toml
FLOW_SDC = constraints/func.sdc

WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/sky130hd/kowloon_skb/base
STAMPS = $(WORK_HOME)/stamps
VIEWS = $(WORK_HOME)/views

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) SRAM_VIEWS=$(VIEWS)

SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8

# Libraries of each corner, the SRAM's typical view in all
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEW_LIB = $(VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
LIBS_ss_100C_1v60 = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEW_LIB)
LIBS_tt_025C_1v80 = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_VIEW_LIB)
LIBS_ff_n40C_1v95 = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEW_LIB)
CORNER_LIBS = SLOW_LIB_FILES="$(LIBS_ss_100C_1v60)" TYPICAL_LIB_FILES="$(LIBS_tt_025C_1v80)" \
	FAST_LIB_FILES="$(LIBS_ff_n40C_1v95)"
# extraction rules of each corner: slow with max RC, fast with min RC
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RULES_ss_100C_1v60 = $(RC_RULES).max.calibre
RULES_tt_025C_1v80 = $(RC_RULES).nom.calibre
RULES_ff_n40C_1v95 = $(RC_RULES).min.calibre
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)

.PHONY: layout-image all synth views floorplan place cts grt route gds signoff ci model bench \
	check-floorplan check-constraints placed-def placed-netlist images equivalence early \
	lock-design-bench timing-report handoff

all: gds

# Stage runner
# A stage runs again when the content of its inputs, or its settings, change.
# $(1) name, $(2) input files, $(3) settings, $(4) result, $(5) commands
define stage
	@mkdir -p $(STAMPS)
	@sum=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ] && [ -e $(4) ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running"; \
		rm -f $(STAMPS)/$(1); \
		( $(5) ) && echo $$sum > $(STAMPS)/$(1); \
	fi; \
	test -f $(STAMPS)/$(1)
endef

FLOW_SETTINGS = $(PNR_EXE) $(FLOW_HOME) $(PDK_ROOT)
VIEW_INPUTS = flow/sram_views.tcl $(SRAM_KIT)/lef/$(SRAM_NAME).lef \
	$(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOORPLAN_INPUTS = $(STAMPS)/views $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk \
	flow/plan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
	flow/pdn.tcl flow/layers.tcl flow/domain_regions.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/clock_roots.tcl flow/scan_stitch.tcl flow/scan_pins.tcl \
	flow/pins.tcl flow/padding.tcl flow/place_post.tcl
CTS_INPUTS = $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl
GRT_INPUTS = $(STAMPS)/cts flow/global_route_pre.tcl flow/global_route_post.tcl \
	flow/shift_repair.tcl constraints/shift.sdc
ROUTE_INPUTS = $(STAMPS)/grt flow/route_post.tcl
GDS_INPUTS = $(STAMPS)/route flow/gds_pins.py

SYNTH_INPUTS = rtl/files.f $(wildcard rtl/*.sv) $(FLOW_SDC) tools/synth.tcl

# Synthesis
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_CMD),$(SYNTH_NETLIST),$(SYNTH_CMD))

# SRAM run-time views
views:
	$(call stage,views,$(VIEW_INPUTS),,$(VIEWS)/$(SRAM_NAME).lef,tclsh flow/sram_views.tcl $(VIEWS))

# Layout stages
floorplan: views synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/2_floorplan.odb,\
		$(FLOW) do-yosys do-1_synth do-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/3_place.odb,$(FLOW) do-place)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/4_cts.odb,$(FLOW) do-cts)

# Global routing, then the repairs of the shift mode, which the flow does not time
grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(FLOW_SETTINGS) $(HOLD_MARGIN),$(RESULTS)/5_1_grt.odb,\
		$(FLOW) do-grt && \
		STAGE_DB=$(RESULTS)/5_1_grt.odb FUNC_SDC=$(FLOW_SDC) SHIFT_SDC=constraints/shift.sdc \
		HOLD_SLACK_MARGIN=$(HOLD_MARGIN) \
		$(CORNER_LIBS) FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit flow/shift_repair.tcl)

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/5_route.odb,\
		$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Pin shapes are copied from datatype 16 to 20, or the wires of a top above
# this block stop short of them.
gds: route
	$(call stage,gds,$(GDS_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/6_final.gds,\
		$(FLOW) do-finish do-gds && \
		klayout -b -r flow/gds_pins.py -rd gds=$(RESULTS)/6_final.gds)

# Placed database as DEF and netlist
placed-def: place
	$(call stage,placed-def,$(STAMPS)/place flow/write_placed.tcl,$(FLOW_SETTINGS),$(WORK_HOME)/placed.def,\
		PLACED_DB=$(RESULTS)/3_place.odb OUT_DIR=$(WORK_HOME) $(PNR_EXE) -exit flow/write_placed.tcl)

placed-netlist: placed-def

# Equivalence of the placed netlist with the RTL
equivalence: placed-netlist
	$(EQUIV_CMD) $(WORK_HOME)/placed.v

# Own checks
check-floorplan: place
	PLACED_DB=$(RESULTS)/3_place.odb SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_CONFIG=flow/config.mk \
		$(PNR_EXE) -exit scripts/check_floorplan.tcl

check-constraints: place
	for mode in func shift; do \
		PLACED_DB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$(LIBS_ss_100C_1v60)" \
			$(PNR_EXE) -exit flow/check_constraints.tcl || exit 1; \
	done

# Slack by clock and corner of the routed design, both modes
timing-report: gds
	for mode in func shift; do \
		STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=constraints/$$mode.sdc STAGE_SPEF=$(RESULTS)/6_final.spef \
			STAGE_PROPAGATED=1 $(CORNER_LIBS) FLOW_HOME=$(FLOW_HOME) \
			$(PNR_EXE) -exit flow/report_timing.tcl > $(WORK_HOME)/timing_$$mode.txt || exit 1; \
		grep -A40 '^corner ' $(WORK_HOME)/timing_$$mode.txt; \
	done

# Views for the chip top
# Each corner's Liberty and parasitics come from a session that loads only
# that corner. The views are timed without set_driving_cell, which would
# otherwise count the port driver into every arc of the model.
HANDOFF = build/handoff
# $(1) corner, $(2) 1 to write the abstract and the netlist too
define handoff_corner
	HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF)/scratch/func_views.sdc HANDOFF_CORNER=$(1) \
		HANDOFF_LIBS="$(LIBS_$(1))" HANDOFF_RULES=$(RULES_$(1)) HANDOFF_DIR=$(HANDOFF) HANDOFF_ABSTRACT=$(2) \
		$(PNR_EXE) -exit flow/handoff.tcl > $(HANDOFF)/scratch/$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF)/scratch/$(1).log; exit 1; }
	grep '^handoff:' $(HANDOFF)/scratch/$(1).log
endef

handoff: gds
	mkdir -p $(HANDOFF)/scratch
	grep -v 'set_driving_cell' constraints/func.sdc > $(HANDOFF)/scratch/func_views.sdc
	$(call handoff_corner,ss_100C_1v60,1)
	$(call handoff_corner,tt_025C_1v80,0)
	$(call handoff_corner,ff_n40C_1v95,0)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/kowloon_skb.gds
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	for file in kowloon_skb.gds kowloon_skb.lef kowloon_skb.v func.sdc shift.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),kowloon_skb_$(corner).lib kowloon_skb_$(corner).spef); do \
		test -s $(HANDOFF)/$$file || { echo "handoff: $$file missing"; exit 1; }; \
	done
	@echo "handoff: views in $(HANDOFF)"

images: placed-def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(WORK_HOME)/placed.def IMAGE_DIR=$(WORK_HOME)/images \
		SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef openroad -exit flow/save_images.tcl

# Sign-off
# The whole sign-off run first, then the project's own checks, each of which
# runs even when an earlier one failed; the target fails if any did.
signoff: gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

layout-image: gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(RESULTS)/6_final.def SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef \
		IMAGE_FILE=doc/images/kowloon_skb_layout.png openroad -threads 4 -exit flow/layout_image.tcl

early: placed-def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(WORK_HOME)/placed.def

lock-design-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci

# Models and bench
model:
	bash model/run_models.sh

bench:
	bash tests/run_bench.sh

# Continuous integration
ci: lock-design-bench synth place equivalence early check-floorplan check-constraints
