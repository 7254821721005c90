# Kowloon-SKB build

# Speed grade and layout revision: empty for the 83.3 MHz grade's base flow
# (r13-release, which the release 1.4 ECO e14-release starts from), f100 for
# the 100 MHz grade of release 2.0 (f20-release), r15 and f21 for the layout
# revisions of release 2.1 of the 83.3 MHz and 100 MHz grades, and r16 and
# f22 for those of release 2.3. Each of these implements the release 1.4
# sources with patches of its own, in a copy of its own, as a variant of the
# same flow with its own netlist, layout settings and stage records.
GRADE ?=
GRADE_PERIOD_NS = 10.0
SLOW_REVISIONS = r15 r16
FAST_REVISIONS = f21 f22
REVISIONS = $(SLOW_REVISIONS) $(FAST_REVISIONS)
ifeq ($(GRADE),f100)
GRADE_DIR = build/f20
FLOW_VARIANT = f20
FLOW_CONFIG = flow/config_f20.mk
CORE_PERIOD_NS = $(GRADE_PERIOD_NS)
SIGNOFF_CONFIG = signoff/kowloon_skb_f100.toml
SIGNOFF_OUT = build/signoff/kowloon_skb_f100
else ifneq ($(filter $(REVISIONS),$(GRADE)),)
GRADE_DIR = build/$(GRADE)
FLOW_VARIANT = $(GRADE)
FLOW_CONFIG = flow/config_$(GRADE).mk
SIGNOFF_CONFIG = signoff/kowloon_skb_$(GRADE).toml
# The run's folder takes the configuration's name, the one ahead of its first
# table.
SIGNOFF_OUT := build/signoff/$(shell sed -n '/^\[/q; s/^name = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG))
ifneq ($(filter $(FAST_REVISIONS),$(GRADE)),)
CORE_PERIOD_NS = $(GRADE_PERIOD_NS)
endif
else ifneq ($(GRADE),)
$(error GRADE is empty, f100, r15, f21, r16 or f22, not $(GRADE))
endif
# Layout trials
# A trial runs a layout revision's flow with the settings file
# flow/trials/TRIAL.mk, which includes the revision's own, as a variant of
# the trial's name with its own stage records.
TRIAL ?=
ifneq ($(TRIAL),)
ifneq ($(filter r15 f21,$(GRADE)),)
ifeq ($(wildcard flow/trials/$(TRIAL).mk),)
$(error no settings file flow/trials/$(TRIAL).mk)
endif
GRADE_CONFIG := $(FLOW_CONFIG)
FLOW_VARIANT = $(TRIAL)
FLOW_CONFIG = flow/trials/$(TRIAL).mk
else ifeq ($(filter r15-% f21-%,$(MAKECMDGOALS)),)
$(error TRIAL=$(TRIAL) needs GRADE=r15 or GRADE=f21, or a target r15-... or f21-...)
endif
endif

ifneq ($(GRADE),)
GRADE_SRC = $(GRADE_DIR)/src
SYNTH_DIR = $(GRADE_DIR)/synth
SYNTH_SOURCE = $(GRADE_SRC)/
SYNTH_CMD = $(GRADE_SYNTH_CMD)
HANDOFF = build/handoff_$(FLOW_VARIANT)
CHECK_WORK = build/check_views_$(FLOW_VARIANT)
OWN_RESULTS = $(CURDIR)/build/flow/results/sky130hd/kowloon_skb/$(FLOW_VARIANT)
OWN_LOGS = $(CURDIR)/build/flow/logs/sky130hd/kowloon_skb/$(FLOW_VARIANT)
CURRENT_RUN = $(SIGNOFF_OUT)
RECOVERY_RUN = $(SIGNOFF_OUT)
export XPROP_WORK = $(CURDIR)/build/own_checks/xprop_$(FLOW_VARIANT)
export SCAN_WORK = $(CURDIR)/build/own_checks/scan_$(FLOW_VARIANT)
export CLOCK_REPORT_DIR = $(CURDIR)/build/own_checks/clock_$(FLOW_VARIANT)
endif

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include tools/own_checks.mk

SYNTH_NETLIST ?= build/synth/kowloon_skb.v
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/kowloon_skb.toml
FLOW_SDC = constraints/func.sdc

# Layout variant: base is release 1.3's layout at 83.3 MHz. A speed grade
# runs the same stages as a variant of its own, with its own netlist, its
# own layout settings (a file that includes flow/config.mk), its core period
# in CORE_PERIOD_NS, which the constraints read, and its own stage records.
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/sky130hd/kowloon_skb/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/sky130hd/kowloon_skb/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
VIEWS = $(WORK_HOME)/views
ifneq ($(CORE_PERIOD_NS),)
export CORE_PERIOD_NS
endif

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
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
HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(sort flow/config.mk $(FLOW_CONFIG)) | tail -n 1)

.PHONY: layout-image all synth views floorplan place cts grt route eco gds signoff ci model bench \
	check-floorplan check-constraints signoff-run placed-def placed-netlist images equivalence early \
	lock-design-bench timing-report handoff check-views scan-en-settle recovery-report buffer-count \
	power-classes congestion-report signoff-run-eco eco-xprop eco-xprop-netlist eco-scan-shift \
	eco-clock-report eco-clock-compare current-density current-density-test eco-current-density placement-report \
	timestamp-window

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

# Settings of the layout files that the command line or the environment sets
# over them
# Every stage record hashes them with its inputs, so such a setting reruns
# the stages that read it. The variant names the records' own folder.
SETTING_NAMES := $(sort $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(wildcard flow/config*.mk flow/trials/*.mk)) \
	$(filter PLAN_%,$(.VARIABLES)))
SETTING_OVERRIDES = $(strip $(foreach name,$(SETTING_NAMES),\
	$(if $(filter command% environment% override,$(origin $(name))),$(name)=$($(name)))))
FLOW_SETTINGS = $(PNR_EXE) $(FLOW_HOME) $(PDK_ROOT)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))$(if \
	$(SETTING_OVERRIDES), $(SETTING_OVERRIDES))
VIEW_INPUTS = flow/sram_views.tcl $(SRAM_KIT)/lef/$(SRAM_NAME).lef \
	$(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOORPLAN_INPUTS = $(STAMPS)/views $(SYNTH_NETLIST) $(FLOW_SDC) $(sort flow/config.mk $(FLOW_CONFIG)) \
	flow/plan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
	flow/pdn.tcl flow/rail_vias.tcl flow/layers.tcl flow/domain_regions.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/clock_roots.tcl flow/scan_stitch.tcl flow/scan_pins.tcl \
	flow/pins.tcl flow/padding.tcl flow/place_post.tcl flow/pass_place.tcl
CTS_INPUTS = $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/core_leaves.tcl
GRT_INPUTS = $(STAMPS)/cts flow/global_route_pre.tcl flow/global_route_post.tcl \
	flow/shift_repair.tcl constraints/shift.sdc
ROUTE_INPUTS = $(STAMPS)/grt
ECO_INPUTS = $(STAMPS)/route flow/eco.tcl $(ROUTED_REPAIR_TCL)
GDS_INPUTS = $(STAMPS)/eco flow/gds_pins.py

# The grade's own hooks, and the layout whose pins it keeps
ifneq ($(GRADE),)
PIN_REFERENCE_DEF = $(ECO_RESULTS)/6_final.def
PLACE_INPUTS += flow/scan_pins_fixed.tcl $(PIN_REFERENCE_DEF)
FLOORPLAN_INPUTS += flow/revision_ties.tcl
CTS_INPUTS += flow/cts_spares.tcl flow/spares.tcl flow/padding.tcl flow/plan.tcl
export PIN_REFERENCE_DEF
endif

# The layout structures of the layout revisions, the 100 MHz grade's settings
# under those of its revisions, and a trial's revision settings
ifneq ($(filter $(REVISIONS),$(GRADE)),)
FLOORPLAN_INPUTS += flow/corner_zones.tcl flow/hub_region.tcl $(GRADE_CONFIG)
endif
ifneq ($(filter $(FAST_REVISIONS),$(GRADE)),)
FLOORPLAN_INPUTS += flow/config_f20.mk
endif

SYNTH_INPUTS = $(SYNTH_SOURCE)rtl/files.f $(wildcard $(SYNTH_SOURCE)rtl/*.sv) $(FLOW_SDC) tools/synth.tcl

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
		$(CORNER_LIBS) FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit flow/shift_repair.tcl \
		> $(LOGS)/5_1_shift_repair.log 2>&1 || \
		{ tail -n 20 $(LOGS)/5_1_shift_repair.log; exit 1; })

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/5_2_route.odb,$(FLOW) do-5_2_route)

# Routed ECO: repair on the routed wires, route the changes and fill the rows
# The session writes its database only once its own checks have passed, so a
# database of an earlier run is removed first and the new one looked for.
ECO_DB = $(RESULTS)/5_3_eco.odb
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(FLOW_SETTINGS),$(ECO_DB),\
		rm -f $(ECO_DB) && \
		ROUTED_REPAIR_TCL=$(abspath $(ROUTED_REPAIR_TCL)) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco && \
		test -f $(ECO_DB))

# Pin shapes are copied from datatype 16 to 20, or the wires of a top above
# this block stop short of them.
gds: eco
	$(call stage,gds,$(GDS_INPUTS),$(FLOW_SETTINGS),$(RESULTS)/6_final.gds,\
		cp $(ECO_DB) $(RESULTS)/5_route.odb && cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc && \
		$(FLOW) do-finish do-gds && \
		klayout -b -r flow/gds_pins.py -rd gds=$(RESULTS)/6_final.gds)

# Release 1.4 functional ECO
# The ECO patches a copy of the sources, synthesizes it, and carries the
# changed cone into the routed database of the base flow, with spare cells.
# Its layout is the FLOW_VARIANT e14 of the same flow.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_WORK = $(ECO_DIR)/work
ECO_PATCH = eco/release-1.4.patch
ECO_NETLIST = $(ECO_DIR)/synth/kowloon_skb.v
ECO_VARIANT = e14
ECO_RESULTS = $(WORK_HOME)/results/sky130hd/kowloon_skb/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/sky130hd/kowloon_skb/$(ECO_VARIANT)
ECO_THREADS = 8
ECO_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM_NAME).lef
ECO_LIBS = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEW_LIB)
ECO_ENDPOINTS = $(foreach bit,8 9 10 11 12 13 14 15,u_cmd.resp_data_q[$(bit)]$$_DFF_P_/D)
ECO_SOURCES = $(ECO_PATCH) $(SYNTH_INPUTS) design.json $(wildcard tb/*.sv) $(wildcard doc/*.rst) \
	scripts/eco_design.py
ECO_PNR = $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS)
ECO_FLOW = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)
leaf_rule = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS ?= //p' $(FLOW_HOME)/platforms/sky130hd/config.mk)

.PHONY: eco-source eco-synth functional-eco eco-gds layout-image-eco handoff-eco

# Patched copy of the sources in FOLDER/src, with a design description for
# sign-off in FOLDER
# $(1) stage, $(2) folder, $(3) input files, $(4) patches in the order applied
define source_copy
	$(call stage,$(1),$(3),,$(2)/design.json,\
		rm -rf $(2)/src && mkdir -p $(2)/src && \
		tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(2)/src && \
		$(foreach patch,$(4),patch -s -p1 --no-backup-if-mismatch -d $(2)/src < $(patch) && ) \
		python3 scripts/eco_design.py $(2)/src/design.json $(2)/design.json $(2)/src)
endef

eco-source:
	$(call source_copy,eco-source,$(ECO_DIR),$(ECO_SOURCES),$(ECO_PATCH))

eco-synth: eco-source
	$(call stage,eco-synth,$(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/constraints/func.sdc tools/synth.tcl,\
		$(ECO_SYNTH_CMD),$(ECO_NETLIST),$(ECO_SYNTH_CMD))

# Cone, edit, routing with every other net held, and the routed repair
FUNCTIONAL_ECO_INPUTS = $(ECO_NETLIST) $(STAMPS)/gds flow/eco_cone.tcl flow/functional_eco.tcl \
	flow/spares.tcl flow/eco_route.tcl scripts/def_splice.py flow/eco_import.tcl
functional-eco: eco-synth gds
	$(call stage,functional-eco,$(FUNCTIONAL_ECO_INPUTS),$(FLOW_SETTINGS) $(ECO_THREADS),$(ECO_RESULTS)/5_3_eco.odb,\
		rm -rf $(ECO_WORK) $(ECO_RESULTS) && mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS) && \
		ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(ECO_LIBS)" ECO_NETLIST=$(ECO_NETLIST) ECO_ENDPOINTS='$(ECO_ENDPOINTS)' \
			ECO_CONE=$(ECO_WORK)/cone.tcl $(ECO_PNR) flow/eco_cone.tcl > $(ECO_WORK)/cone.log 2>&1 && \
		grep '^eco_cone:' $(ECO_WORK)/cone.log && \
		ECO_START_DB=$(RESULTS)/6_final.odb ECO_LIBS="$(ECO_LIBS)" ECO_FAST_LIBS="$(LIBS_ff_n40C_1v95)" \
			ECO_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ECO_CONE=$(ECO_WORK)/cone.tcl \
			ECO_SPARES=flow/spares.tcl ECO_OUT=$(ECO_WORK) FILL_CELLS="$(ECO_FILL_CELLS)" \
			CORE_LEAF_REGISTERS=$(call leaf_rule,CORE_LEAF_REGISTERS) CORE_LEAF_LOAD_FF=$(call leaf_rule,CORE_LEAF_LOAD_FF) \
			CORE_LEAF_WIRE_FF_PER_UM=$(call leaf_rule,CORE_LEAF_WIRE_FF_PER_UM) \
			$(ECO_PNR) flow/functional_eco.tcl > $(ECO_WORK)/edit.log 2>&1 && \
		grep '^functional_eco:' $(ECO_WORK)/edit.log && \
		ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/edited.def ECO_CHANGED_NETS=$(ECO_WORK)/changed_nets.txt \
			ECO_OUT=$(ECO_WORK) MIN_ROUTING_LAYER=$(call leaf_rule,MIN_ROUTING_LAYER) \
			MAX_ROUTING_LAYER=$(call leaf_rule,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call leaf_rule,MIN_CLK_ROUTING_LAYER) \
			$(ECO_PNR) flow/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 && \
		grep '^eco_route:' $(ECO_WORK)/route.log && \
		python3 scripts/def_splice.py $(ECO_WORK)/edited.def $(ECO_WORK)/routed.def $(ECO_WORK)/changed_nets.txt \
			$(ECO_WORK)/spliced.def && \
		ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/spliced.def ECO_DB=$(ECO_RESULTS)/5_3_eco.odb \
			ECO_OUT=$(ECO_WORK) $(ECO_PNR) flow/eco_import.tcl > $(ECO_WORK)/import.log 2>&1 && \
		grep '^eco_import:' $(ECO_WORK)/import.log && \
		cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc && test -f $(ECO_RESULTS)/5_3_eco.odb)

# GDS of the ECO, through the same pin step as the base layout
eco-gds: functional-eco
	$(call stage,eco-gds,$(STAMPS)/functional-eco flow/gds_pins.py,$(FLOW_SETTINGS),$(ECO_RESULTS)/6_final.gds,\
		cp $(ECO_RESULTS)/5_3_eco.odb $(ECO_RESULTS)/5_route.odb && \
		cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc && \
		$(ECO_FLOW) do-finish do-gds > $(ECO_WORK)/finish.log 2>&1 && \
		klayout -b -r flow/gds_pins.py -rd gds=$(ECO_RESULTS)/6_final.gds)

# Release 2.0: the 100 MHz grade
F20_DIR = build/f20
GRADE_PATCH = eco/release-2.0.patch
GRADE_RESULTS = $(WORK_HOME)/results/sky130hd/kowloon_skb/f20
GRADE_SOURCES = $(ECO_SOURCES) $(GRADE_PATCH) $(wildcard tests/xprop/*)

.PHONY: grade-source grade-xprop-rtl layout-image-grade

# Copy of the sources with both patches, and its design description
grade-source:
	$(call source_copy,grade-source,$(F20_DIR),$(GRADE_SOURCES),$(ECO_PATCH) $(GRADE_PATCH))

# Any target of this makefile on the grade, as in 'make grade-place'
# The grade's layout keeps the pins of e14-release, so that layout comes first.
grade-%: grade-source eco-gds
	$(MAKE) --no-print-directory GRADE=f100 $*

# Four-state reset test on the grade's RTL, in its copy
grade-xprop-rtl: grade-source
	cd $(F20_DIR)/src && CORE_PERIOD_NS=$(GRADE_PERIOD_NS) XPROP_WORK=$(CURDIR)/build/own_checks/xprop_f20 \
		tests/xprop/run.sh

# Own checks of a grade or a revision, after its whole sign-off run
LAYOUT_CHECKS = signoff-run check-floorplan xprop-rtl xprop-netlist scan-shift clock-report grt-overflow \
	current-density handoff check-views scan-en-settle timestamp-window
GRADE_CHECKS = $(addprefix grade-,$(LAYOUT_CHECKS))

# Layout revisions of both grades
# Each copy takes its grade's patches and then a revision patch, and runs
# the whole flow with the revision ties, the spare clusters after the tree
# and the pins of e14-release. Release 2.1 laid out r15, the 83.3 MHz grade
# (revision 0x15), and f21, the 100 MHz grade (revision 0x21). Release 2.3
# mends the RTL of both grades in a patch of its own and lays them out again
# as r16 (revision 0x16) and f22 (revision 0x22).
R15_PATCH = eco/release-2.1-r15.patch
R15_PATCHES = $(ECO_PATCH) $(R15_PATCH)
R15_SOURCES = $(ECO_SOURCES) $(R15_PATCH) $(wildcard tests/xprop/*)
F21_PATCH = eco/release-2.1-f21.patch
F21_PATCHES = $(ECO_PATCH) $(GRADE_PATCH) $(F21_PATCH)
F21_SOURCES = $(GRADE_SOURCES) $(F21_PATCH)
MEND_PATCH = eco/release-2.3.patch
R16_PATCH = eco/release-2.3-r16.patch
R16_PATCHES = $(ECO_PATCH) $(MEND_PATCH) $(R16_PATCH)
R16_SOURCES = $(ECO_SOURCES) $(MEND_PATCH) $(R16_PATCH) $(wildcard tests/xprop/*) $(wildcard models/*.sv)
F22_PATCH = eco/release-2.3-f22.patch
F22_PATCHES = $(ECO_PATCH) $(GRADE_PATCH) $(MEND_PATCH) $(F22_PATCH)
F22_SOURCES = $(GRADE_SOURCES) $(MEND_PATCH) $(F22_PATCH) $(wildcard models/*.sv)

# Copy, targets and reset test of a revision
# $(1) revision, $(2) prefix of its patch and source lists
define revision_rules
.PHONY: $(1)-source $(1)-xprop-rtl

$(1)-source:
	$$(call source_copy,$(1)-source,build/$(1),$$($(2)_SOURCES),$$($(2)_PATCHES))

# Any target of this makefile on the revision, as in 'make $(1)-place'
$(1)-%: $(1)-source eco-gds
	$$(MAKE) --no-print-directory GRADE=$(1) $$*

$(1)-xprop-rtl: $(1)-source
	cd build/$(1)/src && $(if $(filter $(FAST_REVISIONS),$(1)),CORE_PERIOD_NS=$$(GRADE_PERIOD_NS) )XPROP_WORK=$$(CURDIR)/build/own_checks/xprop_$(1) \
		tests/xprop/run.sh
endef

$(eval $(call revision_rules,r15,R15))
$(eval $(call revision_rules,f21,F21))
$(eval $(call revision_rules,r16,R16))
$(eval $(call revision_rules,f22,F22))

# Placed database as DEF and netlist
placed-def: place
	$(call stage,placed-def,$(STAMPS)/place flow/write_placed.tcl,$(FLOW_SETTINGS),$(WORK_HOME)/placed.def,\
		PLACED_DB=$(RESULTS)/3_place.odb OUT_DIR=$(WORK_HOME) $(PNR_EXE) -exit flow/write_placed.tcl)

placed-netlist: placed-def

# Equivalence of the placed netlist with the RTL
equivalence: placed-netlist
	$(EQUIV_CMD) $(WORK_HOME)/placed.v

# Own checks
# A layout setting as the flow takes it: from the command line or the
# environment, else the last value of the settings files
layout_setting = $(if $(filter command% environment% override,$(origin $(1))),$($(1)),$(shell \
	cat $(filter-out $(FLOW_CONFIG),$(sort flow/config.mk $(GRADE_CONFIG))) $(FLOW_CONFIG) \
	| sed -n 's/^export $(1) = *//p' | tail -n 1))
check-floorplan: place
	PLACED_DB=$(RESULTS)/3_place.odb SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_CONFIG=flow/config.mk \
		PLAN_ROW_C_NORTH="$(call layout_setting,PLAN_ROW_C_NORTH)" PLAN_ROW_C_SOUTH="$(call layout_setting,PLAN_ROW_C_SOUTH)" \
		$(PNR_EXE) -exit scripts/check_floorplan.tcl

check-constraints: place
	for mode in func shift; do \
		PLACED_DB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$(LIBS_ss_100C_1v60)" \
			$(PNR_EXE) -exit flow/check_constraints.tcl || exit 1; \
	done

# Stage that makes the routed layout of RESULTS
# Set it empty on the command line to read a copy of a routed layout in
# another RESULTS folder without running the layout flow.
ROUTED_STAGE = gds

# Slack by clock and corner of the routed design, both modes
TIMING_DIR = $(WORK_HOME)
timing-report: $(ROUTED_STAGE)
	mkdir -p $(TIMING_DIR)
	for mode in func shift; do \
		STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=constraints/$$mode.sdc STAGE_SPEF=$(RESULTS)/6_final.spef \
			STAGE_PROPAGATED=1 $(CORNER_LIBS) FLOW_HOME=$(FLOW_HOME) \
			$(PNR_EXE) -exit flow/report_timing.tcl > $(TIMING_DIR)/timing_$$mode.txt || exit 1; \
		grep -A40 -e "^corner " -e "^gating" $(TIMING_DIR)/timing_$$mode.txt; \
	done

# Views for the chip top
# Each Liberty view comes from a session that loads only one corner and one
# mode. The views are timed without set_driving_cell, which would otherwise
# count the port driver into every arc of the model. The functional session
# of a corner extracts its parasitics, and the shift session reads them.
HANDOFF ?= build/handoff
VIEW_THREADS = 8
# $(1) corner, $(2) mode, $(3) 1 to extract, $(4) 1 to write the abstract and the netlist too
define handoff_view
	HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF)/scratch/$(2)_views.sdc HANDOFF_CORNER=$(1) \
		HANDOFF_MODE=$(2) HANDOFF_LIBS="$(LIBS_$(1))" HANDOFF_RULES=$(if $(filter 1,$(3)),$(RULES_$(1))) \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_ABSTRACT=$(4) \
		$(PNR_EXE) -threads $(VIEW_THREADS) -exit flow/handoff.tcl > $(HANDOFF)/scratch/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF)/scratch/$(1)_$(2).log; exit 1; }
	grep -e '^handoff:' -e '^worst slack' $(HANDOFF)/scratch/$(1)_$(2).log
endef

# The routed layout at the three corners, each with its own parasitics
VIEW_SESSION = VIEW_DB=$(RESULTS)/6_final.odb VIEW_CORNERS="$(HANDOFF_CORNERS)" \
	$(foreach corner,$(HANDOFF_CORNERS),VIEW_LIBS_$(corner)="$(LIBS_$(corner))" \
		VIEW_SPEF_$(corner)=$(HANDOFF)/kowloon_skb_$(corner).spef)

# Slack of the routed layout under the SDC $(2), into $(1).log and $(1).txt
define sdc_slack
	$(VIEW_SESSION) SLACK_SDC=$(2) $(PNR_EXE) -threads $(VIEW_THREADS) -exit scripts/sdc_slack.tcl \
		> $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	@echo "handoff: slack with $(2)"
	@grep '^slack:' $(1).log | tee $(1).txt
	@test $$(wc -l < $(1).txt) -gt 2 || { echo "handoff: no slack in $(1).log"; exit 1; }
endef

# Standalone SDC of mode $(1), and its slack against the project's SDC
define handoff_sdc
	$(VIEW_SESSION) SDC_SOURCE=constraints/$(1).sdc SDC_OUT=$(HANDOFF)/$(1).sdc \
		$(PNR_EXE) -threads $(VIEW_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF)/scratch/$(1)_sdc.log 2>&1 \
		|| { tail -20 $(HANDOFF)/scratch/$(1)_sdc.log; exit 1; }
	grep '^handoff_sdc:' $(HANDOFF)/scratch/$(1)_sdc.log
	$(call sdc_slack,$(HANDOFF)/scratch/$(1)_project,constraints/$(1).sdc)
	$(call sdc_slack,$(HANDOFF)/scratch/$(1)_standalone,$(HANDOFF)/$(1).sdc)
	cmp -s $(HANDOFF)/scratch/$(1)_project.txt $(HANDOFF)/scratch/$(1)_standalone.txt \
		|| { echo "handoff: $(HANDOFF)/$(1).sdc times the layout unlike constraints/$(1).sdc"; exit 1; }
	@echo "handoff: $(HANDOFF)/$(1).sdc gives the slack of constraints/$(1).sdc"
endef

handoff: $(ROUTED_STAGE)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/scratch
	grep -v 'set_driving_cell' constraints/func.sdc > $(HANDOFF)/scratch/func_views.sdc
	grep -v 'set_driving_cell' constraints/shift.sdc > $(HANDOFF)/scratch/shift_views.sdc
	$(call handoff_view,ss_100C_1v60,func,1,1)
	$(call handoff_view,ss_100C_1v60,shift,0,0)
	$(call handoff_view,tt_025C_1v80,func,1,0)
	$(call handoff_view,tt_025C_1v80,shift,0,0)
	$(call handoff_view,ff_n40C_1v95,func,1,0)
	$(call handoff_view,ff_n40C_1v95,shift,0,0)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/kowloon_skb.gds
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	for file in kowloon_skb.gds kowloon_skb.lef kowloon_skb.v func.sdc shift.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),kowloon_skb_$(corner).lib kowloon_skb_$(corner)_shift.lib \
			kowloon_skb_$(corner).spef); do \
		test -s $(HANDOFF)/$$file || { echo "handoff: $$file missing"; exit 1; }; \
	done
	@echo "handoff: views in $(HANDOFF)"

# Read-back of the hand-off views
# Every corner's views are read in fresh sessions, as a macro from the LEF
# and the mode's Liberty and as the netlist with its parasitics, and timed in
# both modes with the standalone SDC. Run it after make handoff, or name
# another folder of views in CHECK_VIEWS_DIR.
CHECK_VIEWS_DIR ?= $(HANDOFF)
CHECK_WORK ?= build/check_views
CHECK_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_KIT)/lef/$(SRAM_NAME).lef
check-views:
	rm -rf $(CHECK_WORK)
	CHECK_TOOL="$(PNR_EXE) -threads $(VIEW_THREADS) -exit" CHECK_VIEWS=$(CHECK_VIEWS_DIR) \
		CHECK_WORK=$(CHECK_WORK) CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_LEFS="$(CHECK_LEFS)" \
		$(foreach corner,$(HANDOFF_CORNERS),CHECK_LIBS_$(corner)="$(LIBS_$(corner))") \
		bash scripts/check_views.sh

# Settle time of scan_en at ss
# Both modes hold scan_en by case analysis, so no view times it. This takes
# its latest arrival at every scan flop and clock gate, on the routed layout
# with the ss parasitics of make handoff.
SETTLE_SPEF = $(HANDOFF)/kowloon_skb_ss_100C_1v60.spef
SETTLE_LOG = $(HANDOFF)/scratch/scan_en_settle.log
scan-en-settle:
	@test -s $(SETTLE_SPEF) || { echo "scan_en_settle: no $(SETTLE_SPEF), run make handoff first"; exit 1; }
	SETTLE_DB=$(RESULTS)/6_final.odb SETTLE_LIBS="$(LIBS_ss_100C_1v60)" SETTLE_SPEF=$(SETTLE_SPEF) \
		$(PNR_EXE) -threads $(VIEW_THREADS) -exit scripts/scan_en_settle.tcl > $(SETTLE_LOG) 2>&1 \
		|| { tail -20 $(SETTLE_LOG); exit 1; }
	grep '^scan_en_settle:' $(SETTLE_LOG)

# Window of the timestamp crossing at every corner
# It reads each corner's SPEF of make handoff, the parasitics that the chip
# top times the block with.
WINDOW_DIR = $(WORK_HOME)/timestamp_window/$(FLOW_VARIANT)
timestamp-window:
	$(foreach corner,$(HANDOFF_CORNERS),WINDOW_LIBS_$(corner)="$(LIBS_$(corner))") FLOW_HOME=$(FLOW_HOME) \
		scripts/timestamp_window.sh $(PNR_EXE) $(RESULTS) $(WINDOW_DIR) $(HANDOFF)

# Congestion of the first global route by layer, gcell edge and net class
# The route is taken again from the clock tree stage, as the global route
# stage takes it, and its routes are kept for the report.
CONGESTION_DIR ?= build/congestion
CONGESTION_RUN ?= unnamed
CONGESTION_IMAGE ?= $(CONGESTION_DIR)/congestion_map.png
congestion-report: cts
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	CONGESTION_DB=$(RESULTS)/4_cts.odb CONGESTION_SDC=$(RESULTS)/4_cts.sdc CONGESTION_LIBS="$(LIBS_ss_100C_1v60)" \
		CONGESTION_OUT=$(CONGESTION_DIR) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
		$(PNR_EXE) -threads 8 -exit scripts/congestion_dump.tcl > $(CONGESTION_DIR)/dump.log 2>&1 \
		|| { tail -n 20 $(CONGESTION_DIR)/dump.log; exit 1; }
	python3 scripts/congestion_report.py $(CONGESTION_DIR) flow/plan.tcl $(CONGESTION_RUN) $(CONGESTION_IMAGE) \
		> $(CONGESTION_DIR)/report.txt || { cat $(CONGESTION_DIR)/report.txt; exit 1; }
	sed -n '/overflow by place/,/nets through/p' $(CONGESTION_DIR)/report.txt

# Reports of a placement before it is routed
# The congestion of its first global route, its cell area at placement and
# after the tree with the routed area projected from it, and its clock
# estimates. Each report runs even when one before it failed, and the target
# fails unless the route has no track over, the tree keeps its margin and
# the projection holds.
PLACEMENT_REPORT_DIR = build/reports/$(FLOW_VARIANT)
PLACEMENT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM_NAME).lef
# The routed tree has come out up to 0.02 ns over its placement estimate.
TREE_GATE_NS = 3.33
# r13-release grew 14,502 um2 from its tree to its routed layout.
AREA_GROWTH_UM2 ?= 14502
AREA_GOAL_UM2 ?= $(if $(filter f100 $(FAST_REVISIONS),$(GRADE)),470000,450000)
placement-report: cts
	rm -rf $(PLACEMENT_REPORT_DIR) && mkdir -p $(PLACEMENT_REPORT_DIR)
	@failed=""; \
	$(MAKE) --no-print-directory congestion-report CONGESTION_DIR=$(PLACEMENT_REPORT_DIR)/congestion \
		CONGESTION_RUN=$(FLOW_VARIANT) CONGESTION_IMAGE=$(PLACEMENT_REPORT_DIR)/congestion/map.png \
		> $(PLACEMENT_REPORT_DIR)/congestion.log 2>&1 || failed="$$failed congestion"; \
	grep -e 'tracks over' -e 'row C move' $(PLACEMENT_REPORT_DIR)/congestion/report.txt; \
	grep -q ' 0 tracks over$$' $(PLACEMENT_REPORT_DIR)/congestion/report.txt || failed="$$failed overflow"; \
	for stage in 3_place 4_cts; do \
		mkdir -p $(PLACEMENT_REPORT_DIR)/$$stage; \
		PLACED_DB=$(RESULTS)/$$stage.odb OUT_DIR=$(PLACEMENT_REPORT_DIR)/$$stage $(PNR_EXE) -exit flow/write_placed.tcl \
			> $(PLACEMENT_REPORT_DIR)/$$stage.log 2>&1 || failed="$$failed $$stage"; \
		python3 scripts/area_ledger.py $(if $(filter $(SLOW_REVISIONS),$(GRADE)),--growth $(AREA_GROWTH_UM2) --goal $(AREA_GOAL_UM2)) \
			$(PLACEMENT_REPORT_DIR)/$$stage/placed.def "$(FLOW_VARIANT) $$stage" $(PLACEMENT_LEFS) \
			> $(PLACEMENT_REPORT_DIR)/area_$$stage.txt || failed="$$failed area_$$stage"; \
		grep '^area_ledger: [cp]' $(PLACEMENT_REPORT_DIR)/area_$$stage.txt; \
	done; \
	CLOCK_REPORT_DIR=$(CURDIR)/$(PLACEMENT_REPORT_DIR)/clock scripts/clock_report.sh $(RESULTS)/4_cts.odb \
		> $(PLACEMENT_REPORT_DIR)/clock.log 2>&1 || failed="$$failed clock"; \
	grep -e '^aim .* insertion' -e 'REPORT' $(PLACEMENT_REPORT_DIR)/clock.log; \
	awk -F'\t' 'NR > 1 && $$4 == "all" && $$8 + 0 > latest { latest = $$8; at = $$3 " " $$1 " " $$2 } \
		END { printf "placement_report: latest insertion %.3f ns (%s), at most %.2f ns before routing\n", \
			latest, at, $(TREE_GATE_NS); exit !(latest > 0 && latest <= $(TREE_GATE_NS)) }' \
		$(PLACEMENT_REPORT_DIR)/clock/clock_report.tsv || failed="$$failed tree_margin"; \
	echo "placement_report: $(FLOW_VARIANT) in $(PLACEMENT_REPORT_DIR)$${failed:+, failed:$$failed}"; \
	[ -z "$$failed" ]

images: placed-def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(WORK_HOME)/placed.def IMAGE_DIR=$(WORK_HOME)/images \
		SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef openroad -exit flow/save_images.tcl

# Sign-off
# The whole sign-off run first, then the floorplan check and the other own
# checks. Each runs even when an earlier one failed, and the target fails at
# the end if any did.
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

# Sign-off of the ECO layout, with the own checks that run on both layouts
ECO_SIGNOFF_CONFIG = signoff/kowloon_skb_eco.toml
ECO_SIGNOFF_OUT = build/signoff/kowloon_skb-eco
ECO_OWN = OWN_RESULTS=$(ECO_RESULTS) OWN_NETLIST=$(ECO_RESULTS)/6_final.v OWN_LAYOUT=$(ECO_RESULTS)/6_final.odb

signoff-run-eco:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG)

eco-xprop:
	cd $(ECO_SRC) && XPROP_WORK=$(CURDIR)/build/own_checks/xprop_e14 tests/xprop/run.sh

eco-xprop-netlist:
	XPROP_WORK=$(CURDIR)/build/own_checks/xprop_e14 $(MAKE) --no-print-directory xprop-netlist $(ECO_OWN)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_OWN)

eco-clock-report:
	CLOCK_REPORT_DIR=$(CURDIR)/build/own_checks/clock_e14 $(MAKE) --no-print-directory clock-report $(ECO_OWN)

# Every clock of the ECO layout within 5 ps of the base layout at ss
eco-clock-compare:
	python3 scripts/clock_compare.py build/own_checks/clock/clock_report.tsv \
		build/own_checks/clock_e14/clock_report.tsv ss_100C_1v60 0.005

# Current density of the supply network against the technology LEF
CURRENT_RUN ?= build/signoff/kowloon_skb
CURRENT_DEF ?= $(RESULTS)/6_final.def
CURRENT_MACRO_LEFS ?= $(VIEWS)/$(SRAM_NAME).lef
CURRENT_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

current-density:
	python3 scripts/current_density.py $(CURRENT_RUN) $(CURRENT_DEF) $(CURRENT_TECH_LEF) \
		$(addprefix --macro-lef ,$(CURRENT_MACRO_LEFS))

current-density-test:
	CURRENT_RUN=$(CURRENT_RUN) CURRENT_DEF=$(CURRENT_DEF) CURRENT_TECH_LEF=$(CURRENT_TECH_LEF) \
		CURRENT_MACRO_LEFS="$(CURRENT_MACRO_LEFS)" tests/current_density/run.sh

eco-current-density:
	$(MAKE) --no-print-directory current-density CURRENT_RUN=$(ECO_SIGNOFF_OUT) CURRENT_DEF=$(ECO_RESULTS)/6_final.def

BASE_CHECKS = signoff-run check-floorplan $(OWN_CHECK_LIST) current-density current-density-test
ECO_CHECKS = signoff-run-eco eco-xprop eco-xprop-netlist eco-scan-shift eco-clock-report eco-clock-compare \
	eco-current-density
# The current density check's own test runs on each released layout.
RELEASE_CHECKS = $(foreach revision,r16 f22,$(addprefix $(revision)-,$(LAYOUT_CHECKS) current-density-test))

# Released layouts: r16 and f22 of release 2.3, each with its own
# configuration and checks
# The layouts before them keep their targets and check lists.
signoff: r16-gds f22-gds
	@$(MAKE) --no-print-directory own-checks OWN_CHECK_LIST="$(RELEASE_CHECKS)"

# Buffers, inverters, delay and tie cells of the layout by cause
buffer-count: gds
	scripts/buffer_count.sh $(RESULTS)

# Recovery and removal report of the last whole sign-off run
RECOVERY_RUN ?= build/signoff/kowloon_skb
RECOVERY_RUN_NAME ?= unnamed
RECOVERY_COMMIT ?= $(shell git rev-parse --short HEAD)

recovery-report:
	python3 scripts/recovery_report.py $(RECOVERY_RUN) $(RECOVERY_RUN_NAME) $(RECOVERY_COMMIT)

# Power of a whole sign-off run by cell class
SIGNOFF_OUT ?= build/signoff/kowloon_skb
POWER_CLASSES_TABLE ?= $(SIGNOFF_OUT)/power_classes.rst
POWER_RUN_NAME ?=

power-classes:
	POWER_RUN=$(SIGNOFF_OUT) POWER_RUN_NAME="$(POWER_RUN_NAME)" POWER_TABLE=$(POWER_CLASSES_TABLE) \
		openroad -threads 4 -no_init -no_splash -exit scripts/power_classes.tcl

# The README shows the 83.3 MHz grade's released layout, r16, and the notes
# the 100 MHz grade's beside it.
LAYOUT_IMAGE = doc/images/kowloon_skb$(if $(filter f22,$(GRADE)),_f22)_layout.png
layout-image: gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(RESULTS)/6_final.def SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef \
		IMAGE_FILE=$(LAYOUT_IMAGE) openroad -threads 4 -exit flow/layout_image.tcl

# Views of the ECO's layout, which release 1.4 hands off
handoff-eco: eco-gds
	$(MAKE) --no-print-directory handoff RESULTS=$(abspath $(ECO_RESULTS)) ROUTED_STAGE= HANDOFF=build/handoff_e14

# Picture of the ECO's layout, the one that the README shows
layout-image-eco: eco-gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(ECO_RESULTS)/6_final.def SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef \
		IMAGE_FILE=doc/images/kowloon_skb_layout.png openroad -threads 4 -exit flow/layout_image.tcl

# Picture of the 100 MHz grade's layout, beside that of e14-release
layout-image-grade: grade-gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(GRADE_RESULTS)/6_final.def SRAM_LEF=$(VIEWS)/$(SRAM_NAME).lef \
		IMAGE_FILE=doc/images/kowloon_skb_f20_layout.png openroad -threads 4 -exit flow/layout_image.tcl

early: placed-def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(WORK_HOME)/placed.def

# Lock, design and bench checks of every configuration that make signoff
# signs off, the coverage and mutants on r16's patched copy
lock-design-bench: r16-source f22-source
	$(SIGNOFF) run signoff/kowloon_skb_r16.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_r16
	$(SIGNOFF) run signoff/kowloon_skb_f22.toml --only lock,design,bench -j 6 --out build/signoff_ci_f22

# Models and bench
model:
	bash model/run_models.sh

bench:
	bash tests/run_bench.sh

# Continuous integration
ci: lock-design-bench synth place equivalence early check-floorplan check-constraints
