# Kowloon-SKB build

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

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

.PHONY: all synth views floorplan place cts route gds signoff ci model bench \
	check-floorplan placed-def placed-netlist images equivalence early lock-design-bench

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
	flow/pdn.tcl flow/layers.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/clock_roots.tcl flow/scan_stitch.tcl \
	flow/pins.tcl flow/padding.tcl
CTS_INPUTS = $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS = $(STAMPS)/cts flow/global_route_pre.tcl flow/global_route_post.tcl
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

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/5_route.odb,$(FLOW) do-route)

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

images: placed-def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(WORK_HOME)/placed.def IMAGE_DIR=$(WORK_HOME)/images \
		SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef openroad -exit flow/save_images.tcl

# Sign-off
signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

early: placed-def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(WORK_HOME)/placed.def

lock-design-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# Models and bench
model:
	bash model/run_models.sh

bench:
	bash tests/run_bench.sh

# Continuous integration
ci: lock-design-bench synth place equivalence early check-floorplan
