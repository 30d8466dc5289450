# Rajshahi-IM2C implementation flow

include tools/tools.mk

DESIGN_TOP := im2c
THREADS ?= 8
PYTHON ?= python3

# variants
# The compact derivative is the same design in a smaller outline. Its layout is
# built in a folder of its own from the block's synthesized netlist, with its own
# settings file, sign-off configuration, view names and pin reference.
VARIANT ?= base
ifeq ($(VARIANT),base)
BUILD ?= build/flow
SYNTH_BUILD ?= $(BUILD)
VARIANT_SETTINGS :=
SIGNOFF_CONFIG := signoff/im2c.toml
LIMITS := signoff/im2c.limits.toml
STREAMING_CONFIG := signoff/im2c-streaming.toml
VIEW_PREFIX := $(DESIGN_TOP)
DOC_VARIANT :=
PIN_SHAPES_REFERENCE := tests/cases/pin_shapes_1_0.tsv
else ifeq ($(VARIANT),compact)
BUILD ?= build/compact
SYNTH_BUILD ?= build/flow
VARIANT_SETTINGS := flow/settings_compact.tcl
SIGNOFF_CONFIG := signoff/im2c-compact.toml
LIMITS := signoff/im2c-compact.limits.toml
STREAMING_CONFIG := signoff/im2c-compact-streaming.toml
VIEW_PREFIX := $(DESIGN_TOP)_compact
DOC_VARIANT := _compact
PIN_SHAPES_REFERENCE := tests/cases/pin_shapes_compact.tsv
else
$(error VARIANT is base or compact, not $(VARIANT))
endif
FLOW_VARIANT := $(VARIANT)
# the floorplan check judges the variant's own frozen plan
FLOORPLAN_SETTINGS := flow/settings.tcl $(VARIANT_SETTINGS) --variant $(VARIANT)
FLOORPLAN_MUTATIONS := tests/cases/floorplan_bad/mutations$(DOC_VARIANT).json
SIGNOFF_VARS := -D build=$(BUILD)$(if $(filter compact,$(VARIANT)), -D synth_build=$(SYNTH_BUILD))

# design sources and constraints, in the order of the design description
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

# ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIB := $(LIB_DIR)/fakeram_256x64.lib
VT_LIST := R L SL
VT_NAME_R := RVT
VT_NAME_L := LVT
VT_NAME_SL := SLVT
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SS_LIBS := $(foreach vt,$(VT_LIST),$(call ss_libs,$(VT_NAME_$(vt)))) $(MACRO_LIB)
ff_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
FF_LIBS := $(foreach vt,$(VT_LIST),$(call ff_libs,$(VT_NAME_$(vt)))) $(MACRO_LIB)

# Cells that synthesis must not use: the platform's congestion list, flops without a
# scan twin (DFFHQx4, DFFLQx4), and scan flops and clock gates, which come only from
# the scan swap and from the wrappers.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

export FLOW_VARIANT DESIGN_TOP THREADS RTL_FILES SDC_FUNC SDC_SHIFT SIGNOFF_SDC_DIR PLATFORM_DIR TECH_LEF MACRO_LEF CELL_LEFS SYNTH_DONT_USE
export SYNTH_LIBS := $(SS_LIBS)
export FAST_LIBS := $(FF_LIBS)
export FLOW_BUILD := $(BUILD)

# content stamps
# A stage depends on a stamp that is rewritten only when the content of its inputs
# changes, so touching a file or a rebuild that gives the same bytes redoes nothing.
# The database before a stage is an input of its stamp and only an order for make.
# The stamp holds the checksums of the files that the stage reads and the values of
# the make variables that it reads, and nothing else of the Makefile, so a change to
# a later stage or to the documents leaves the earlier databases valid.
# stamp: files, variables
# The new stamp is written under a name of its own process, since the block and the
# derivative check the shared synthesis stamp side by side.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$($(name))';) } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: all synth floorplan place cts grt route final picture views measure equiv equiv-final ci-flow ci clean FORCE
.PHONY: scan-shift reset-check dft-selftest dft invariants final-checks signoff-run signoff lane-table worst-paths
all: place

SYNTH_DIR := $(SYNTH_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_VARS := SYNTHESIZE DESIGN_TOP THREADS SYNTH_LIBS SYNTH_DONT_USE SIGNOFF_SDC_DIR
# Every layout stage reads the settings, the functional constraints, the libraries
# and the kit's files.
FLOW_COMMON := flow/settings.tcl $(VARIANT_SETTINGS) $(SDC_FUNC)
FLOW_VARS := RUN_STAGE FLOW_VARIANT DESIGN_TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SYNTH_LIBS FAST_LIBS SYNTH_DONT_USE SIGNOFF_SDC_DIR

# synthesis
$(SYNTH_BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_VARS))

$(SYNTH_NETLIST): $(SYNTH_BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# layout stages, one database each
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "stage $(1)"
	STAGE=$(1) SYNTH_NETLIST=$(SYNTH_NETLIST) $(RUN_STAGE) $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
endef

$(BUILD)/stamps/2_1: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/floorplan.py $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/2_1 | $(SYNTH_NETLIST)
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/stamps/2_2: FORCE | $(BUILD)/2_1_floorplan.odb
	$(call stamp,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/2_2_pdn.odb: $(BUILD)/stamps/2_2 | $(BUILD)/2_1_floorplan.odb
	$(call run_stage,2_2_pdn,flow/pdn.tcl)

$(BUILD)/stamps/2_3: FORCE | $(BUILD)/2_2_pdn.odb
	$(call stamp,$(BUILD)/2_2_pdn.odb flow/scan_swap.tcl flow/scan.py $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/2_3_scan_swap.odb: $(BUILD)/stamps/2_3 | $(BUILD)/2_2_pdn.odb
	$(call run_stage,2_3_scan_swap,flow/scan_swap.tcl)

$(BUILD)/stamps/3_1: FORCE | $(BUILD)/2_3_scan_swap.odb
	$(call stamp,$(BUILD)/2_3_scan_swap.odb flow/scan_stitch.tcl flow/scan.py $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/3_1_scan_stitch.odb: $(BUILD)/stamps/3_1 | $(BUILD)/2_3_scan_swap.odb
	$(call run_stage,3_1_scan_stitch,flow/scan_stitch.tcl)

$(BUILD)/stamps/3_2: FORCE | $(BUILD)/3_1_scan_stitch.odb
	$(call stamp,$(BUILD)/3_1_scan_stitch.odb flow/place.tcl flow/scan_enable_tree.tcl flow/checks.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/3_2_place.odb: $(BUILD)/stamps/3_2 | $(BUILD)/3_1_scan_stitch.odb
	$(call run_stage,3_2_place,flow/place.tcl)

$(BUILD)/stamps/3_3: FORCE | $(BUILD)/3_2_place.odb
	$(call stamp,$(BUILD)/3_2_place.odb flow/spares.tcl flow/checks.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/3_3_spares.odb: $(BUILD)/stamps/3_3 | $(BUILD)/3_2_place.odb
	$(call run_stage,3_3_spares,flow/spares.tcl)

$(BUILD)/stamps/4_1: FORCE | $(BUILD)/3_3_spares.odb
	$(call stamp,$(BUILD)/3_3_spares.odb flow/cts.tcl flow/checks.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/4_1 | $(BUILD)/3_3_spares.odb
	$(call run_stage,4_1_cts,flow/cts.tcl)

$(BUILD)/stamps/5_1: FORCE | $(BUILD)/4_1_cts.odb
	$(call stamp,$(BUILD)/4_1_cts.odb flow/global_route.tcl flow/checks.tcl $(PNR_HOOKS) $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/5_1 | $(BUILD)/4_1_cts.odb
	$(call run_stage,5_1_grt,flow/global_route.tcl)

$(BUILD)/stamps/5_2: FORCE | $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb flow/shift_hold.tcl $(SDC_SHIFT) $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/5_2_shift_hold.odb: $(BUILD)/stamps/5_2 | $(BUILD)/5_1_grt.odb
	$(call run_stage,5_2_shift_hold,flow/shift_hold.tcl)

$(BUILD)/stamps/5_3: FORCE | $(BUILD)/5_2_shift_hold.odb
	$(call stamp,$(BUILD)/5_2_shift_hold.odb flow/detail_route.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/5_3_route.odb: $(BUILD)/stamps/5_3 | $(BUILD)/5_2_shift_hold.odb
	$(call run_stage,5_3_route,flow/detail_route.tcl)

$(BUILD)/stamps/5_4: FORCE | $(BUILD)/5_3_route.odb
	$(call stamp,$(BUILD)/5_3_route.odb flow/fill.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/5_4_fill.odb: $(BUILD)/stamps/5_4 | $(BUILD)/5_3_route.odb
	$(call run_stage,5_4_fill,flow/fill.tcl)

$(BUILD)/stamps/6_1: FORCE | $(BUILD)/5_4_fill.odb
	$(call stamp,$(BUILD)/5_4_fill.odb flow/final.tcl flow/checks.tcl $(FLOW_COMMON),$(FLOW_VARS))
$(BUILD)/6_final.odb: $(BUILD)/stamps/6_1 | $(BUILD)/5_4_fill.odb
	$(call run_stage,6_final,flow/final.tcl)

# GDS and picture
# The fakeram has no drawn layout in the platform, so its cell keeps the pins and
# outline of its LEF.
KLAYOUT ?= klayout
OPENROAD ?= openroad
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/6_final.def \
	  -rd out_file=$@ -rd "lef_files=$(TECH_LEF) $(CELL_LEFS)" -rd "gds_files=$(CELL_GDS)" > $(BUILD)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_gds.log; exit 1)
	@tail -1 $(BUILD)/logs/6_gds.log

# The floorplan picture colours the cells by unit and the routed one shows the wires.
$(BUILD)/6_final_units.txt: $(BUILD)/6_final.odb flow/picture.tcl
	PICTURE_VIEW=floorplan PICTURE_DEF=$(BUILD)/6_final.def PICTURE_SHAPES=$@ PICTURE_UNIT_MAP=$(BUILD)/6_final_unit_map.tsv \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/6_picture_units.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_picture_units.log; exit 1)
	@grep "left without a unit" $(BUILD)/logs/6_picture_units.log

$(BUILD)/6_final.png: $(BUILD)/6_final_units.txt flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd shapes_file=$< -rd out_file=$@ -rd width=640 > $(BUILD)/logs/6_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_picture.log; exit 1)

$(BUILD)/6_final_routed.png: $(BUILD)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_VIEW=routed PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/6_picture_routed.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_picture_routed.log; exit 1)

doc/layout$(DOC_VARIANT).png: $(BUILD)/6_final.png
	cp $< $@

doc/layout_routed$(DOC_VARIANT).png: $(BUILD)/6_final_routed.png
	cp $< $@

picture: doc/layout_routed$(DOC_VARIANT).png

# hand-off views
VIEWS := $(BUILD)/views
$(VIEWS)/$(VIEW_PREFIX)_ss.lib $(VIEWS)/$(VIEW_PREFIX)_ff.lib: $(VIEWS)/$(VIEW_PREFIX)_%.lib: $(BUILD)/6_final.odb $(SDC_FUNC) flow/views.tcl
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_MODE=func VIEW_CORNER=$* $(RUN_STAGE) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
$(VIEWS)/$(VIEW_PREFIX).lef: $(VIEWS)/$(VIEW_PREFIX)_ss.lib
$(VIEWS)/$(VIEW_PREFIX)_shift_ss.lib $(VIEWS)/$(VIEW_PREFIX)_shift_ff.lib: $(VIEWS)/$(VIEW_PREFIX)_shift_%.lib: $(BUILD)/6_final.odb $(SDC_SHIFT) flow/views.tcl
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_MODE=shift VIEW_CORNER=$* $(RUN_STAGE) flow/views.tcl > $(BUILD)/logs/views_shift_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_shift_$*.log; exit 1)
$(VIEWS)/$(VIEW_PREFIX)_func.sdc: $(SDC_FUNC)
$(VIEWS)/$(VIEW_PREFIX)_shift.sdc: $(SDC_SHIFT)
$(VIEWS)/$(VIEW_PREFIX)_func.sdc $(VIEWS)/$(VIEW_PREFIX)_shift.sdc: $(VIEWS)/$(VIEW_PREFIX)_%.sdc: $(BUILD)/6_final.odb flow/constraints_out.tcl
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_SDC=$(filter %.sdc,$^) VIEW_OUT=$@ $(RUN_STAGE) flow/constraints_out.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
$(VIEWS)/$(VIEW_PREFIX).v $(VIEWS)/$(VIEW_PREFIX).spef $(VIEWS)/$(VIEW_PREFIX).gds: $(VIEWS)/$(VIEW_PREFIX).%: $(BUILD)/6_final.%
	@mkdir -p $(VIEWS) $(BUILD)/logs
	cp $< $@

# The views against flat timing of the routed layout, at SS and FF in both modes.
# check-views reads the views that make views wrote, rewrites VIEW_TABLE
# and fails where a port path or a clock insertion differs by more than 2% of the
# clock's functional period. views-selftest passes only when the check reports a
# copy of the models whose checks at tx0_i[0] lie 60 ps later, the same at
# scan_in[0] in the shift models, and a copy of the abstract that lost the pin haddr[0].
VIEWS_CHECK ?= $(BUILD)/views_check
VIEW_TABLE ?= doc/view_timing$(DOC_VARIANT).rst
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --views $(VIEWS) --layout $(BUILD) --timer "$(RUN_STAGE)" --prefix $(VIEW_PREFIX)
.PHONY: check-views views-selftest

check-views: views
	$(CHECK_VIEWS) --work $(VIEWS_CHECK)/views --table $(VIEW_TABLE)

views-selftest: views
	rm -rf $(VIEWS_CHECK)/late_checks $(VIEWS_CHECK)/late_scan $(VIEWS_CHECK)/lost_pin
	! $(CHECK_VIEWS) --work $(VIEWS_CHECK)/late_checks --shift-arcs 'tx0_i[0]:60' > /dev/null
	grep -q '^FAIL ss func tx0_i\[0\] in setup: ' $(VIEWS_CHECK)/late_checks/report.txt
	grep -q '^FAIL ff func tx0_i\[0\] in hold: ' $(VIEWS_CHECK)/late_checks/report.txt
	! $(CHECK_VIEWS) --work $(VIEWS_CHECK)/late_scan --shift-arcs 'scan_in[0]:60' > /dev/null
	grep -q '^FAIL ss shift scan_in\[0\] in setup: ' $(VIEWS_CHECK)/late_scan/report.txt
	grep -q '^FAIL ff shift scan_in\[0\] in hold: ' $(VIEWS_CHECK)/late_scan/report.txt
	! $(CHECK_VIEWS) --work $(VIEWS_CHECK)/lost_pin --drop-lef-pin 'haddr[0]' > /dev/null
	grep -q '^FAIL ss func: pin haddr\[0\] is in the Liberty model but not in the LEF abstract' $(VIEWS_CHECK)/lost_pin/report.txt
	grep -q '^FAIL ss shift: pin haddr\[0\] is in the Liberty model but not in the LEF abstract' $(VIEWS_CHECK)/lost_pin/report.txt

# pin table of the integration notes, from the LEF abstract
# Whether the SRAM's clock pin counts as a register clock in the Liberty model: the
# model is written as laid out and with one macro's clock gate and buffer at zero
# delay, and its early clk_core tree delay must follow the earliest clock pin.
MACRO_PROBE ?= $(BUILD)/macro_view_probe
PROBE_MACRO ?= u_rx_snap0.u_ram
.PHONY: macro-view-probe
macro-view-probe: $(VIEWS)/$(VIEW_PREFIX)_ff.lib scripts/macro_view_probe.tcl
	@mkdir -p $(MACRO_PROBE)
	PROBE_MACRO=$(PROBE_MACRO) PROBE_OUT=$(MACRO_PROBE) $(RUN_STAGE) scripts/macro_view_probe.tcl > $(MACRO_PROBE)/probe.log 2>&1 \
	  || (tail -5 $(MACRO_PROBE)/probe.log; exit 1)
	@cat $(MACRO_PROBE)/report.txt

.PHONY: pin-table
pin-table: $(VIEWS)/$(VIEW_PREFIX).lef scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(VIEWS)/$(VIEW_PREFIX).lef --macro $(DESIGN_TOP) > doc/pins$(DOC_VARIANT).rst.new \
	  || (rm -f doc/pins$(DOC_VARIANT).rst.new; exit 1)
	mv doc/pins$(DOC_VARIANT).rst.new doc/pins$(DOC_VARIANT).rst

# The outline and every pin shape of the abstract must stay exactly those of release
# 1.0. pin-shapes-selftest passes only when the check fails on a copy of the abstract
# with haddr[0] moved 0.1 um along the north edge, and on a copy without haddr[0].
PIN_SHAPES_CHECK := $(BUILD)/pin_shapes
PIN_SHAPES = $(PYTHON) scripts/pin_shapes.py --macro $(DESIGN_TOP)
.PHONY: pin-shapes pin-shapes-selftest

pin-shapes: $(VIEWS)/$(VIEW_PREFIX).lef scripts/pin_shapes.py
	$(PIN_SHAPES) $(VIEWS)/$(VIEW_PREFIX).lef --reference $(PIN_SHAPES_REFERENCE)

pin-shapes-selftest: $(VIEWS)/$(VIEW_PREFIX).lef scripts/pin_shapes.py
	rm -rf $(PIN_SHAPES_CHECK) && mkdir -p $(PIN_SHAPES_CHECK)
	$(PIN_SHAPES) $(VIEWS)/$(VIEW_PREFIX).lef --copy $(PIN_SHAPES_CHECK)/moved_pin.lef --shift-pin 'haddr[0]:0.1'
	! $(PIN_SHAPES) $(PIN_SHAPES_CHECK)/moved_pin.lef --reference $(PIN_SHAPES_REFERENCE) > $(PIN_SHAPES_CHECK)/moved_pin.txt
	grep -q '^FAIL pin haddr\[0\]: input signal M5 .* of the LEF is not in the reference' $(PIN_SHAPES_CHECK)/moved_pin.txt
	$(PIN_SHAPES) $(VIEWS)/$(VIEW_PREFIX).lef --copy $(PIN_SHAPES_CHECK)/lost_pin.lef --drop-pin 'haddr[0]'
	! $(PIN_SHAPES) $(PIN_SHAPES_CHECK)/lost_pin.lef --reference $(PIN_SHAPES_REFERENCE) > $(PIN_SHAPES_CHECK)/lost_pin.txt
	grep -q '^FAIL pin haddr\[0\]: in the reference, not in the LEF' $(PIN_SHAPES_CHECK)/lost_pin.txt

# own measurements on the final layout: clock trees and receive lanes at SS and FF
MEASURE := $(BUILD)/measure
$(MEASURE)/sinks_%.tsv: $(BUILD)/6_final.odb scripts/clock_lanes.tcl
	@mkdir -p $(MEASURE)
	MEASURE_CORNER=$* MEASURE_ODB=$(BUILD)/6_final.odb MEASURE_SPEF=$(BUILD)/6_final.spef MEASURE_OUT=$(MEASURE) \
	  $(RUN_STAGE) scripts/clock_lanes.tcl > $(MEASURE)/$*.log 2>&1 || (tail -20 $(MEASURE)/$*.log; exit 1)

# The worst setup paths in func at SS and hold paths at FF, a line each with their units
# and clock arrivals, and the full reports beside them. SS_SPEF and FF_SPEF can name the
# sign-off run's own extraction, so that the slacks are the ones it reported.
SS_SPEF ?= $(BUILD)/6_final.spef
FF_SPEF ?= $(BUILD)/6_final.spef
PATH_COUNT ?= 5
worst-paths: $(BUILD)/6_final.odb scripts/worst_paths.tcl
	@mkdir -p $(MEASURE)
	PATHS_CORNER=ss PATHS_CHECK=setup PATHS_COUNT=$(PATH_COUNT) PATHS_ODB=$(BUILD)/6_final.odb PATHS_SDC=$(SDC_FUNC) \
	  PATHS_SPEF=$(SS_SPEF) PATHS_OUT=$(MEASURE)/worst_setup_ss.tsv $(RUN_STAGE) scripts/worst_paths.tcl > $(MEASURE)/worst_setup_ss.log 2>&1 \
	  || (tail -20 $(MEASURE)/worst_setup_ss.log; exit 1)
	PATHS_CORNER=ff PATHS_CHECK=hold PATHS_COUNT=$(PATH_COUNT) PATHS_ODB=$(BUILD)/6_final.odb PATHS_SDC=$(SDC_FUNC) \
	  PATHS_SPEF=$(FF_SPEF) PATHS_OUT=$(MEASURE)/worst_hold_ff.tsv $(RUN_STAGE) scripts/worst_paths.tcl > $(MEASURE)/worst_hold_ff.log 2>&1 \
	  || (tail -20 $(MEASURE)/worst_hold_ff.log; exit 1)
	@cat $(MEASURE)/worst_setup_ss.tsv $(MEASURE)/worst_hold_ff.tsv

floorplan: $(BUILD)/2_3_scan_swap.odb
place: $(BUILD)/3_2_place.odb
spares: $(BUILD)/3_3_spares.odb
cts: $(BUILD)/4_1_cts.odb
grt: $(BUILD)/5_2_shift_hold.odb
route: $(BUILD)/5_4_fill.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png
picture: doc/layout$(DOC_VARIANT).png
views: $(foreach view,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .lef _func.sdc _shift.sdc .v .spef .gds,$(VIEWS)/$(VIEW_PREFIX)$(view))
measure: $(MEASURE)/sinks_ss.tsv $(MEASURE)/sinks_ff.tsv
	$(PYTHON) scripts/clock_lanes.py $(MEASURE)

# The hand-off's clock and lane tables, from the measurement of the routed design
lane-table: measure
	{ echo ".. Made by make lane-table from scripts/clock_lanes.py on the routed design."; echo; \
	  echo "Receive lanes and clocks"; echo "========================"; echo; \
	  echo "Clock arrivals at every sink, macro clock pins included, at SS and FF:"; echo; \
	  cat $(MEASURE)/clocks.rst; echo; \
	  echo "Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the"; \
	  echo "lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:"; echo; \
	  cat $(MEASURE)/lanes.rst; } > doc/lanes$(DOC_VARIANT).rst

# clock gate branches and hold buffers of the routed layout
# The branch tables come from a timing session at each corner that walks the tree of
# BRANCH_CLOCK, and the SS session also writes the worst setup paths, which the hold
# table reads. Each self-test passes only when its check stops with its message on a
# broken copy: a missing SPEF, a SPEF without one leaf net of the tree, a netlist in
# which the first hold buffer drives nothing, a netlist cut short and a netlist in
# which a buffer that pads a scan input also drives an inverter. The hold check
# fails on any buffer that leads both to scan inputs and to other pins, and on more
# than HOLD_BUFFERS_MOST hold buffers in all.
BRANCH_CLOCK ?= clk_core
BRANCH_PATHS ?= 100
BRANCH_WORK ?= $(BUILD)/branches
BRANCH_CHECK ?= $(BUILD)/branches_check
BRANCH_SESSION = BRANCH_CLOCK=$(BRANCH_CLOCK) BRANCH_ODB=$(BUILD)/6_final.odb BRANCH_SDC=$(SDC_FUNC) \
  $(RUN_STAGE) scripts/clock_branches.tcl
HOLD_WORK ?= $(BUILD)/hold
HOLD_CHECK ?= $(BUILD)/hold_check
HOLD_BUFFERS_MOST ?= 1500
HOLD_TABLE = $(PYTHON) scripts/hold_buffers.py --paths $(BRANCH_WORK)/paths_ss.tsv --chains $(BUILD)/scan_chains.tsv
.PHONY: branch-table branch-table-selftest hold-check hold-table hold-table-selftest tree-picture

$(BRANCH_WORK)/tree_ss.tsv: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) scripts/clock_branches.tcl
	@mkdir -p $(BRANCH_WORK)
	BRANCH_CORNER=ss BRANCH_PATHS=$(BRANCH_PATHS) BRANCH_SPEF=$(BUILD)/6_final.spef BRANCH_OUT=$(BRANCH_WORK) \
	  $(BRANCH_SESSION) > $(BRANCH_WORK)/ss.log 2>&1 \
	  || (rm -f $@ $(BRANCH_WORK)/paths_ss.tsv; tail -5 $(BRANCH_WORK)/ss.log; exit 1)
$(BRANCH_WORK)/paths_ss.tsv: $(BRANCH_WORK)/tree_ss.tsv ;

$(BRANCH_WORK)/tree_ff.tsv: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) scripts/clock_branches.tcl
	@mkdir -p $(BRANCH_WORK)
	BRANCH_CORNER=ff BRANCH_SPEF=$(BUILD)/6_final.spef BRANCH_OUT=$(BRANCH_WORK) \
	  $(BRANCH_SESSION) > $(BRANCH_WORK)/ff.log 2>&1 || (rm -f $@; tail -5 $(BRANCH_WORK)/ff.log; exit 1)

branch-table: $(BRANCH_WORK)/tree_ss.tsv $(BRANCH_WORK)/tree_ff.tsv scripts/clock_branches.py
	$(PYTHON) scripts/clock_branches.py $(BRANCH_WORK) --table doc/clock_branches$(DOC_VARIANT).rst.new --tsv doc/clock_branches$(DOC_VARIANT).tsv.new \
	  || (rm -f doc/clock_branches$(DOC_VARIANT).rst.new doc/clock_branches$(DOC_VARIANT).tsv.new; exit 1)
	mv doc/clock_branches$(DOC_VARIANT).rst.new doc/clock_branches$(DOC_VARIANT).rst
	mv doc/clock_branches$(DOC_VARIANT).tsv.new doc/clock_branches$(DOC_VARIANT).tsv

branch-table-selftest: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/clock_branches.tcl
	rm -rf $(BRANCH_CHECK) && mkdir -p $(BRANCH_CHECK)/no_spef $(BRANCH_CHECK)/open_leaf
	! BRANCH_CORNER=ss BRANCH_SPEF=$(BRANCH_CHECK)/no_spef/6_final.spef BRANCH_OUT=$(BRANCH_CHECK)/no_spef \
	  $(BRANCH_SESSION) > $(BRANCH_CHECK)/no_spef/ss.log 2>&1
	grep -q "FAIL read: no parasitics at " $(BRANCH_CHECK)/no_spef/ss.log
	net=$$(awk '$$2 ~ /^clknet_leaf_[0-9]+_$(BRANCH_CLOCK)$$/ { print $$1; exit }' $(BUILD)/6_final.spef) && test -n "$$net" && \
	  awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(BUILD)/6_final.spef > $(BRANCH_CHECK)/open_leaf/6_final.spef
	! BRANCH_CORNER=ss BRANCH_SPEF=$(BRANCH_CHECK)/open_leaf/6_final.spef BRANCH_OUT=$(BRANCH_CHECK)/open_leaf \
	  $(BRANCH_SESSION) > $(BRANCH_CHECK)/open_leaf/ss.log 2>&1
	grep -q "FAIL read: the parasitics miss 1 clock nets of $(BRANCH_CLOCK), driven by clkbuf_leaf_" $(BRANCH_CHECK)/open_leaf/ss.log

hold-check: $(BUILD)/6_final.v $(BRANCH_WORK)/paths_ss.tsv scripts/hold_buffers.py
	@mkdir -p $(HOLD_WORK)
	$(HOLD_TABLE) $(BUILD)/6_final.v --table $(HOLD_WORK)/hold_buffers.rst --work $(HOLD_WORK) --most $(HOLD_BUFFERS_MOST) \
	  || (rm -f $(HOLD_WORK)/hold_buffers.rst; exit 1)

hold-table: hold-check
	cp $(HOLD_WORK)/hold_buffers.rst doc/hold_buffers$(DOC_VARIANT).rst

hold-table-selftest: $(BUILD)/6_final.v $(BRANCH_WORK)/paths_ss.tsv scripts/hold_buffers.py
	rm -rf $(HOLD_CHECK) && mkdir -p $(HOLD_CHECK)
	awk '!done && $$2 ~ /^hold[0-9]+$$/ { cut = 1 } cut && /\.Y\(/ { sub(/\.Y\([^)]*\)/, ".Y()"); cut = 0; done = 1 } { print }' \
	  $(BUILD)/6_final.v > $(HOLD_CHECK)/open_output.v
	! $(HOLD_TABLE) $(HOLD_CHECK)/open_output.v --table $(HOLD_CHECK)/open_output.rst --work $(HOLD_CHECK)/open_output \
	  > $(HOLD_CHECK)/open_output.txt
	grep -q "^FAIL hold[0-9]*: output Y drives nothing" $(HOLD_CHECK)/open_output.txt
	head -c 5000000 $(BUILD)/6_final.v > $(HOLD_CHECK)/cut_short.v
	! $(HOLD_TABLE) $(HOLD_CHECK)/cut_short.v --table $(HOLD_CHECK)/cut_short.rst --work $(HOLD_CHECK)/cut_short \
	  > $(HOLD_CHECK)/cut_short.txt
	grep -q "^FAIL read: .*cut_short.v ends before the module does" $(HOLD_CHECK)/cut_short.txt
	$(HOLD_TABLE) $(BUILD)/6_final.v --table $(HOLD_CHECK)/mixed.rst --work $(HOLD_CHECK)/mixed \
	  --mixed-copy $(HOLD_CHECK)/mixed.v
	! $(HOLD_TABLE) $(HOLD_CHECK)/mixed.v --table $(HOLD_CHECK)/mixed.rst --work $(HOLD_CHECK)/mixed \
	  > $(HOLD_CHECK)/mixed.txt
	grep -q "^FAIL hold[0-9]*: leads both to scan inputs and to other pins" $(HOLD_CHECK)/mixed.txt
	$(HOLD_TABLE) $(BUILD)/6_final.v --table $(HOLD_CHECK)/padded.rst --work $(HOLD_CHECK)/padded \
	  --padded-paths-copy $(HOLD_CHECK)/padded_paths.tsv
	! $(PYTHON) scripts/hold_buffers.py --paths $(HOLD_CHECK)/padded_paths.tsv --chains $(BUILD)/scan_chains.tsv \
	  $(BUILD)/6_final.v --table $(HOLD_CHECK)/padded.rst --work $(HOLD_CHECK)/padded > $(HOLD_CHECK)/padded.txt
	grep -q "^FAIL 1 of the 100 worst setup endpoints have hold buffers before their pins" $(HOLD_CHECK)/padded.txt

# The clock tree picture draws the buffers, the sinks and the routed wires of each
# branch in a colour of its own, over the cells.
$(BRANCH_WORK)/tree_shapes.txt: $(BUILD)/6_final.def $(BRANCH_WORK)/tree_ss.tsv scripts/clock_tree_picture.tcl
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_TREE=$(BRANCH_WORK)/tree_ss.tsv PICTURE_CLOCK=$(BRANCH_CLOCK) PICTURE_SHAPES=$@ \
	  $(OPENROAD) -no_init -exit scripts/clock_tree_picture.tcl > $(BRANCH_WORK)/picture_shapes.log 2>&1 \
	  || (rm -f $@; tail -20 $(BRANCH_WORK)/picture_shapes.log; exit 1)

doc/clock_tree$(DOC_VARIANT).png: $(BRANCH_WORK)/tree_shapes.txt scripts/clock_tree_picture.py
	$(KLAYOUT) -zz -r scripts/clock_tree_picture.py -rd shapes_file=$< -rd out_file=$@ -rd width=640 \
	  > $(BRANCH_WORK)/picture.log 2>&1 || (tail -20 $(BRANCH_WORK)/picture.log; exit 1)

tree-picture: doc/clock_tree$(DOC_VARIANT).png

# hold margin of the route stage
# The hold slack of every func endpoint at SS and FF, once on the global routes of the
# last route-stage database and once on the routed layout with the sign-off's own
# extraction, joined by endpoint into doc/hold_margin.rst. The sign-off readings are
# taken again on every call, because SIGNOFF_OUT is set further down and its SPEF files
# cannot be prerequisites here. hold-margin-selftest passes only when a timing session
# stops with its message on a missing SPEF and on a SPEF without one driven net, and the
# join on a reading with a line cut short, a reading that lost an endpoint under the
# window and a reading with no endpoint under it.
HOLD_MARGIN_ROUTE_ODB ?= $(BUILD)/5_2_shift_hold.odb
HOLD_MARGIN_FINAL_ODB ?= $(BUILD)/6_final.odb
HOLD_MARGIN_SPEF ?= $(SIGNOFF_OUT)/parasitics
HOLD_MARGIN_WORK ?= $(BUILD)/hold_margin
HOLD_MARGIN_CHECK ?= $(HOLD_MARGIN_WORK)/selftest
HOLD_MARGIN_READINGS := $(foreach corner,ss ff,$(HOLD_MARGIN_WORK)/route_$(corner).tsv $(HOLD_MARGIN_WORK)/signoff_$(corner).tsv)
.PHONY: hold-margin hold-margin-selftest

# hold_session, hold_reading: corner, database, parasitics, reading
hold_session = HOLD_CORNER=$(1) HOLD_ODB=$(2) HOLD_PARASITICS=$(3) HOLD_OUT=$(4) $(RUN_STAGE) scripts/hold_correlation.tcl
define hold_reading
	@mkdir -p $(dir $(4))
	$(call hold_session,$(1),$(2),$(3),$(4)) > $(basename $(4)).log 2>&1 \
	  || (rm -f $(4); tail -5 $(basename $(4)).log; exit 1)
endef

# hold_join: folder of the readings, table
hold_join = $(PYTHON) scripts/hold_correlation.py --table $(2) --bands 17,20,30,40 \
  $(foreach corner,ss ff,--corner $(corner) $(1)/route_$(corner).tsv $(1)/signoff_$(corner).tsv)

$(HOLD_MARGIN_WORK)/route_ss.tsv $(HOLD_MARGIN_WORK)/route_ff.tsv: $(HOLD_MARGIN_WORK)/route_%.tsv: \
  $(HOLD_MARGIN_ROUTE_ODB) $(FLOW_COMMON) scripts/hold_correlation.tcl scripts/timing_reading.tcl
	$(call hold_reading,$*,$(HOLD_MARGIN_ROUTE_ODB),global_routing,$@)

$(HOLD_MARGIN_WORK)/signoff_ss.tsv $(HOLD_MARGIN_WORK)/signoff_ff.tsv: $(HOLD_MARGIN_WORK)/signoff_%.tsv: \
  $(HOLD_MARGIN_FINAL_ODB) $(FLOW_COMMON) scripts/hold_correlation.tcl scripts/timing_reading.tcl FORCE
	$(call hold_reading,$*,$(HOLD_MARGIN_FINAL_ODB),$(HOLD_MARGIN_SPEF)/$(subst ss,SS,$(subst ff,FF,$*)).spef,$@)

hold-margin: $(HOLD_MARGIN_READINGS) scripts/hold_correlation.py
	$(call hold_join,$(HOLD_MARGIN_WORK),doc/hold_margin$(DOC_VARIANT).rst.new) || (rm -f doc/hold_margin$(DOC_VARIANT).rst.new; exit 1)
	mv doc/hold_margin$(DOC_VARIANT).rst.new doc/hold_margin$(DOC_VARIANT).rst

hold-margin-selftest: $(HOLD_MARGIN_READINGS) scripts/hold_correlation.py
	rm -rf $(HOLD_MARGIN_CHECK) && mkdir -p $(HOLD_MARGIN_CHECK)/no_spef $(HOLD_MARGIN_CHECK)/open_net
	! $(call hold_session,ss,$(HOLD_MARGIN_FINAL_ODB),$(HOLD_MARGIN_CHECK)/no_spef/SS.spef,$(HOLD_MARGIN_CHECK)/no_spef/signoff_ss.tsv) \
	  > $(HOLD_MARGIN_CHECK)/no_spef/signoff_ss.log 2>&1
	grep -q "FAIL read: no parasitics at $(HOLD_MARGIN_CHECK)/no_spef/SS.spef$$" $(HOLD_MARGIN_CHECK)/no_spef/signoff_ss.log
	awk '$$1 == "*D_NET" && !done { skip = 1; done = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(HOLD_MARGIN_SPEF)/SS.spef > $(HOLD_MARGIN_CHECK)/open_net/SS.spef
	! $(call hold_session,ss,$(HOLD_MARGIN_FINAL_ODB),$(HOLD_MARGIN_CHECK)/open_net/SS.spef,$(HOLD_MARGIN_CHECK)/open_net/signoff_ss.tsv) \
	  > $(HOLD_MARGIN_CHECK)/open_net/signoff_ss.log 2>&1
	rm $(HOLD_MARGIN_CHECK)/open_net/SS.spef
	grep -q "FAIL read: the parasitics miss 1 driven nets, the first driven by " $(HOLD_MARGIN_CHECK)/open_net/signoff_ss.log
	for case in cut_line lost_endpoint empty; do mkdir -p $(HOLD_MARGIN_CHECK)/$$case && \
	  cp $(HOLD_MARGIN_READINGS) $(HOLD_MARGIN_CHECK)/$$case/ || exit 1; done
	awk -F'\t' -v OFS='\t' '!done && $$1 == "hold" { print $$1, $$2; done = 1; next } { print }' \
	  $(HOLD_MARGIN_WORK)/signoff_ff.tsv > $(HOLD_MARGIN_CHECK)/cut_line/signoff_ff.tsv
	! $(call hold_join,$(HOLD_MARGIN_CHECK)/cut_line,$(HOLD_MARGIN_CHECK)/cut_line/table.rst) > $(HOLD_MARGIN_CHECK)/cut_line/report.txt
	grep -q "^FAIL read: $(HOLD_MARGIN_CHECK)/cut_line/signoff_ff.tsv line [0-9]* is not a reading line: 'hold" \
	  $(HOLD_MARGIN_CHECK)/cut_line/report.txt
	pin=$$(awk -F'\t' '$$1 == "hold" { print $$3; exit }' $(HOLD_MARGIN_WORK)/route_ff.tsv) && test -n "$$pin" && \
	  awk -F'\t' -v OFS='\t' -v pin="$$pin" '$$3 == pin { kind = $$1; next } \
	    $$1 == "end" { if (kind == "hold") $$2 -= 1; else $$3 -= 1 } { print }' \
	    $(HOLD_MARGIN_WORK)/signoff_ff.tsv > $(HOLD_MARGIN_CHECK)/lost_endpoint/signoff_ff.tsv && \
	  ! $(call hold_join,$(HOLD_MARGIN_CHECK)/lost_endpoint,$(HOLD_MARGIN_CHECK)/lost_endpoint/table.rst) \
	    > $(HOLD_MARGIN_CHECK)/lost_endpoint/report.txt && \
	  grep -F "FAIL join ff: $$pin is at " $(HOLD_MARGIN_CHECK)/lost_endpoint/report.txt \
	    | grep -q " ps in the route-stage reading and missing from the sign-off reading$$"
	awk -F'\t' '/^#/ || $$1 == "reading" { print } END { print "end\t0\t0" }' \
	  $(HOLD_MARGIN_WORK)/route_ss.tsv > $(HOLD_MARGIN_CHECK)/empty/route_ss.tsv
	! $(call hold_join,$(HOLD_MARGIN_CHECK)/empty,$(HOLD_MARGIN_CHECK)/empty/table.rst) > $(HOLD_MARGIN_CHECK)/empty/report.txt
	grep -q "^FAIL read: $(HOLD_MARGIN_CHECK)/empty/route_ss.tsv holds no endpoint under [0-9]* ps$$" \
	  $(HOLD_MARGIN_CHECK)/empty/report.txt
	test ! -e $(HOLD_MARGIN_CHECK)/cut_line/table.rst -a ! -e $(HOLD_MARGIN_CHECK)/lost_endpoint/table.rst \
	  -a ! -e $(HOLD_MARGIN_CHECK)/empty/table.rst

# clock and hold table of the SRAM macros
# Four timing sessions read every macro's input pins, its clock gate's enable and
# its read paths: the last route-stage database on the global routes, loaded at
# both corners as the repair saw it, and the routed layout on the sign-off's own
# extraction, one corner per session. The sign-off sessions also read the clock
# arrivals at the macro, its gate and the registers that drive its inputs. The
# join counts the hold buffers of each macro in the routed netlist and writes
# MACRO_TABLE. The sign-off readings are taken again on every call, because their
# SPEF files lie under SIGNOFF_OUT. macro-table-selftest passes only when a timing
# session stops with its message on a missing SPEF and on a SPEF without one driven
# net, and the join on a reading with a line cut short, a reading without one macro
# and a reading that ends before its end line.
MACRO_ROUTE_ODB ?= $(BUILD)/5_2_shift_hold.odb
MACRO_FINAL_ODB ?= $(BUILD)/6_final.odb
MACRO_SPEF ?= $(SIGNOFF_OUT)/parasitics
MACRO_WORK ?= $(BUILD)/macro_clocks
MACRO_CHECK ?= $(MACRO_WORK)/selftest
MACRO_TABLE ?= doc/macro_clocks$(DOC_VARIANT).rst
MACRO_NAMES ?= u_fac u_mat u_rx_snap0 u_rx_snap1 u_tx_snap0 u_tx_snap1 u_tx_snap2 u_tx_snap3
MACRO_READINGS := $(foreach stage,route signoff,$(foreach corner,ss ff,$(MACRO_WORK)/$(stage)_$(corner).tsv))
.PHONY: macro-table macro-table-selftest

# macro_session, macro_reading: corner, database, parasitics, reading
macro_session = MACRO_CORNER=$(1) MACRO_ODB=$(2) MACRO_PARASITICS=$(3) MACRO_OUT=$(4) $(RUN_STAGE) scripts/macro_clocks.tcl
define macro_reading
	@mkdir -p $(dir $(4))
	$(call macro_session,$(1),$(2),$(3),$(4)) > $(basename $(4)).log 2>&1 \
	  || (rm -f $(4); tail -5 $(basename $(4)).log; exit 1)
endef

# macro_join: folder of the readings, table
macro_join = $(PYTHON) scripts/macro_clocks.py --table $(2) --netlist $(BUILD)/6_final.v --macros "$(MACRO_NAMES)" \
  $(foreach corner,ss ff,--corner $(corner) $(1)/route_$(corner).tsv $(1)/signoff_$(corner).tsv)

$(MACRO_WORK)/route_ss.tsv $(MACRO_WORK)/route_ff.tsv: $(MACRO_WORK)/route_%.tsv: \
  $(MACRO_ROUTE_ODB) $(FLOW_COMMON) scripts/macro_clocks.tcl scripts/timing_reading.tcl
	$(call macro_reading,$*,$(MACRO_ROUTE_ODB),global_routing,$@)

$(MACRO_WORK)/signoff_ss.tsv $(MACRO_WORK)/signoff_ff.tsv: $(MACRO_WORK)/signoff_%.tsv: \
  $(MACRO_FINAL_ODB) $(FLOW_COMMON) scripts/macro_clocks.tcl scripts/timing_reading.tcl FORCE
	$(call macro_reading,$*,$(MACRO_FINAL_ODB),$(MACRO_SPEF)/$(subst ss,SS,$(subst ff,FF,$*)).spef,$@)

macro-table: $(MACRO_READINGS) $(BUILD)/6_final.v scripts/macro_clocks.py
	$(call macro_join,$(MACRO_WORK),$(MACRO_TABLE).new) || (rm -f $(MACRO_TABLE).new; exit 1)
	mv $(MACRO_TABLE).new $(MACRO_TABLE)

macro-table-selftest: $(MACRO_READINGS) $(BUILD)/6_final.v scripts/macro_clocks.py
	rm -rf $(MACRO_CHECK) && mkdir -p $(MACRO_CHECK)/no_spef $(MACRO_CHECK)/open_net
	! $(call macro_session,ff,$(MACRO_FINAL_ODB),$(MACRO_CHECK)/no_spef/FF.spef,$(MACRO_CHECK)/no_spef/signoff_ff.tsv) \
	  > $(MACRO_CHECK)/no_spef/signoff_ff.log 2>&1
	grep -q "FAIL read: no parasitics at $(MACRO_CHECK)/no_spef/FF.spef$$" $(MACRO_CHECK)/no_spef/signoff_ff.log
	awk '$$1 == "*D_NET" && !done { skip = 1; done = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(MACRO_SPEF)/FF.spef > $(MACRO_CHECK)/open_net/FF.spef
	! $(call macro_session,ff,$(MACRO_FINAL_ODB),$(MACRO_CHECK)/open_net/FF.spef,$(MACRO_CHECK)/open_net/signoff_ff.tsv) \
	  > $(MACRO_CHECK)/open_net/signoff_ff.log 2>&1
	rm $(MACRO_CHECK)/open_net/FF.spef
	grep -q "FAIL read: the parasitics miss 1 driven nets, the first driven by " $(MACRO_CHECK)/open_net/signoff_ff.log
	for case in cut_line lost_macro cut_short; do mkdir -p $(MACRO_CHECK)/$$case && \
	  cp $(MACRO_READINGS) $(MACRO_CHECK)/$$case/ || exit 1; done
	awk -F'\t' -v OFS='\t' '!done && $$1 == "pin" { print $$1, $$2, $$3; done = 1; next } { print }' \
	  $(MACRO_WORK)/signoff_ss.tsv > $(MACRO_CHECK)/cut_line/signoff_ss.tsv
	! $(call macro_join,$(MACRO_CHECK)/cut_line,$(MACRO_CHECK)/cut_line/table.rst) > $(MACRO_CHECK)/cut_line/report.txt
	grep -q "^FAIL read: $(MACRO_CHECK)/cut_line/signoff_ss.tsv line [0-9]* is not a reading line: 'pin" \
	  $(MACRO_CHECK)/cut_line/report.txt
	macro=$$(awk -F'\t' '$$1 == "macro" { print $$2; exit }' $(MACRO_WORK)/route_ff.tsv) && test -n "$$macro" && \
	  awk -F'\t' -v OFS='\t' -v macro="$$macro" '$$1 == "pin" && index($$2, macro "/") == 1 { pins++; next } \
	    $$1 != "pin" && $$2 == macro { next } $$1 == "end" { $$2 -= 1; $$3 -= pins } { print }' \
	    $(MACRO_WORK)/route_ff.tsv > $(MACRO_CHECK)/lost_macro/route_ff.tsv && \
	  ! $(call macro_join,$(MACRO_CHECK)/lost_macro,$(MACRO_CHECK)/lost_macro/table.rst) \
	    > $(MACRO_CHECK)/lost_macro/report.txt && \
	  grep -qF "FAIL read: $(MACRO_CHECK)/lost_macro/route_ff.tsv has no reading of $${macro%%.*}" \
	    $(MACRO_CHECK)/lost_macro/report.txt
	awk '$$1 != "end"' $(MACRO_WORK)/signoff_ff.tsv > $(MACRO_CHECK)/cut_short/signoff_ff.tsv
	! $(call macro_join,$(MACRO_CHECK)/cut_short,$(MACRO_CHECK)/cut_short/table.rst) > $(MACRO_CHECK)/cut_short/report.txt
	grep -q "^FAIL read: $(MACRO_CHECK)/cut_short/signoff_ff.tsv ends before its end line$$" \
	  $(MACRO_CHECK)/cut_short/report.txt

# congestion map of the global routes
# The wires of every gcell of the global-routed database set against the router's
# adjusted capacity, by the named regions of REGIONS and by layer, into
# doc/congestion.rst with a picture of the worse direction of each gcell. The table
# and picture are written only once every check of the map and regions passed. The map
# session routes the layout once more without signal nets to learn the blocked tracks,
# and never writes the database. congestion-selftest passes only when the table stops
# with its message on a map cut short, a map with a line it cannot read and a regions
# file with a box outside the core, and leaves no table or picture behind for any.
CONGESTION_ODB ?= $(BUILD)/5_1_grt.odb
CONGESTION_WORK ?= $(BUILD)/congestion
CONGESTION_CHECK ?= $(CONGESTION_WORK)/selftest
CONGESTION_DOC ?= doc/congestion$(DOC_VARIANT)
REGIONS ?= tests/cases/congestion_regions$(DOC_VARIANT).tsv
.PHONY: congestion-map congestion-selftest

# congestion_table: map, regions, table and picture without their suffix
congestion_table = $(PYTHON) scripts/congestion_map.py $(1) --regions $(2) --table $(3).rst --picture $(3).png

$(CONGESTION_WORK)/gcells.tsv: $(CONGESTION_ODB) $(FLOW_COMMON) scripts/congestion_map.tcl
	@mkdir -p $(CONGESTION_WORK)
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_OUT=$@ $(RUN_STAGE) scripts/congestion_map.tcl > $(CONGESTION_WORK)/gcells.log 2>&1 \
	  || (rm -f $@; tail -5 $(CONGESTION_WORK)/gcells.log; exit 1)

congestion-map: $(CONGESTION_WORK)/gcells.tsv scripts/congestion_map.py scripts/rst_table.py scripts/layout_view.py
	test -n "$(REGIONS)"
	@mkdir -p $(dir $(CONGESTION_DOC))
	$(call congestion_table,$<,$(REGIONS),$(CONGESTION_DOC))

congestion-selftest: $(CONGESTION_WORK)/gcells.tsv scripts/congestion_map.py
	test -n "$(REGIONS)"
	rm -rf $(CONGESTION_CHECK) && mkdir -p $(CONGESTION_CHECK)
	head -c $$(($$(wc -c < $<) / 2)) $< > $(CONGESTION_CHECK)/cut_short.tsv
	! $(call congestion_table,$(CONGESTION_CHECK)/cut_short.tsv,$(REGIONS),$(CONGESTION_CHECK)/cut_short) \
	  > $(CONGESTION_CHECK)/cut_short.txt
	grep -q "^FAIL read: $(CONGESTION_CHECK)/cut_short.tsv is cut short in line [0-9]*$$" $(CONGESTION_CHECK)/cut_short.txt
	awk -F'\t' -v OFS='\t' '!done && $$1 == "gcell" { $$8 = "x"; done = 1 } { print }' $< > $(CONGESTION_CHECK)/bad_line.tsv
	! $(call congestion_table,$(CONGESTION_CHECK)/bad_line.tsv,$(REGIONS),$(CONGESTION_CHECK)/bad_line) \
	  > $(CONGESTION_CHECK)/bad_line.txt
	grep -q "^FAIL read: $(CONGESTION_CHECK)/bad_line.tsv line [0-9]* is not a map line: 'gcell" $(CONGESTION_CHECK)/bad_line.txt
	{ cat $(REGIONS); echo; awk -F'\t' -v OFS='\t' \
	  '$$1 == "core" { print "beyond the core", $$4 / 1000 - 5, $$3 / 1000 + 5, $$4 / 1000 + 1, $$3 / 1000 + 10 }' $<; } \
	  > $(CONGESTION_CHECK)/outside.tsv
	! $(call congestion_table,$<,$(CONGESTION_CHECK)/outside.tsv,$(CONGESTION_CHECK)/outside) > $(CONGESTION_CHECK)/outside.txt
	grep -q "^FAIL region beyond the core: .* um lies outside the core (" $(CONGESTION_CHECK)/outside.txt
	for case in cut_short bad_line outside; do \
	  test ! -e $(CONGESTION_CHECK)/$$case.rst -a ! -e $(CONGESTION_CHECK)/$$case.png || exit 1; done

# hold of the port paths
# The worst hold slack from each group of input ports and to each group of output
# ports, at FF on the sign-off's own extraction, into PORT_WORK/ports_ff.tsv. It fails
# where a group holds by less than PORT_HOLD_GOAL_PS, the hold goal of the block, and
# port-hold-selftest passes only when a goal above the measured slack fails.
PORT_WORK ?= $(BUILD)/port_hold
PORT_HOLD_GOAL_PS ?= 10
port_session = PORT_CORNER=ff PORT_ODB=$(BUILD)/6_final.odb PORT_PARASITICS=$(SIGNOFF_OUT)/parasitics/FF.spef \
  PORT_GOAL=$(1) PORT_OUT=$(2) $(RUN_STAGE) scripts/port_hold.tcl
.PHONY: port-hold port-hold-selftest

port-hold: $(BUILD)/6_final.odb scripts/port_hold.tcl scripts/timing_reading.tcl
	@mkdir -p $(PORT_WORK)
	$(call port_session,$(PORT_HOLD_GOAL_PS),$(PORT_WORK)/ports_ff.tsv) > $(PORT_WORK)/ports_ff.log 2>&1 \
	  || (tail -5 $(PORT_WORK)/ports_ff.log; exit 1)
	@grep -v "^#" $(PORT_WORK)/ports_ff.tsv

port-hold-selftest: $(BUILD)/6_final.odb scripts/port_hold.tcl scripts/timing_reading.tcl
	@mkdir -p $(PORT_WORK)
	! $(call port_session,1000,$(PORT_WORK)/high_goal.tsv) > $(PORT_WORK)/high_goal.log 2>&1
	grep -q "FAIL hold under the goal of 1000 ps: transmit reference " $(PORT_WORK)/high_goal.log

# The netlists come with their databases.
$(BUILD)/3_2_place.v: $(BUILD)/3_2_place.odb ;
$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# equivalence of the placed and the routed netlist with the RTL
# The folder is given as the shell sees it, since the checker refuses a path through
# the build link and make can only resolve it once the folder exists.
$(BUILD)/stamps/equiv: FORCE | $(BUILD)/3_2_place.odb
	$(call stamp,$(BUILD)/3_2_place.v $(RTL_FILES) tools/tools.mk tools/equiv_summary.py,THREADS SS_LIBS)
$(BUILD)/equiv/verdict.txt: $(BUILD)/stamps/equiv $(BUILD)/3_2_place.odb
	$(call prove_netlist,$$(realpath -m $(BUILD))/equiv,$(BUILD)/3_2_place.v,$(SYNTH_DIR)/stages)

$(BUILD)/stamps/equiv_final: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.v $(RTL_FILES) tools/tools.mk tools/equiv_summary.py,THREADS SS_LIBS)
$(BUILD)/equiv_final/verdict.txt: $(BUILD)/stamps/equiv_final $(BUILD)/6_final.odb
	$(call prove_netlist,$$(realpath -m $(BUILD))/equiv_final,$(BUILD)/6_final.v,$(SYNTH_DIR)/stages)

equiv: $(BUILD)/equiv/verdict.txt
equiv-final: $(BUILD)/equiv_final/verdict.txt

# scan shift and reset checks
# They run on the routed netlist unless DFT_NETLIST names another, such as the
# placed one. Each writes report.txt into its own folder under DFT_BUILD, and
# dft-selftest passes only when each check reports the fault of a broken copy.
DFT_BUILD ?= $(BUILD)/dft
DFT_NETLIST ?= $(BUILD)/6_final.v
export SIMULATE

scan-shift: $(DFT_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(DFT_NETLIST) --chains $(BUILD)/scan_chains.tsv --work $(DFT_BUILD)/scan

reset-check: $(DFT_NETLIST)
	$(PYTHON) scripts/reset_check.py --work $(DFT_BUILD)/reset
	$(PYTHON) scripts/reset_check.py --netlist $(DFT_NETLIST) --work $(DFT_BUILD)/reset_netlist

dft-selftest: $(DFT_NETLIST)
	rm -rf $(DFT_BUILD)/scan_cut $(DFT_BUILD)/reset_mutant $(DFT_BUILD)/reset_done_seen
	$(PYTHON) scripts/scan_shift.py $(DFT_NETLIST) --chains $(BUILD)/scan_chains.tsv --cut 4 \
	  --work $(DFT_BUILD)/scan_cut > /dev/null || true
	grep -q "^FAIL chain 4: [1-9][0-9]* of" $(DFT_BUILD)/scan_cut/report.txt
	$(PYTHON) scripts/reset_check.py --drop-reset rtl/canceller_out.sv:ul_frame \
	  --work $(DFT_BUILD)/reset_mutant > /dev/null || true
	grep -q "^FAIL ul_frame unknown in [1-9]" $(DFT_BUILD)/reset_mutant/report.txt
	! $(PYTHON) scripts/reset_check.py --drop-reset rtl/regs.sv:done_seen \
	  --work $(DFT_BUILD)/reset_done_seen > /dev/null
	grep -q "^FAIL STATUS\[13\] done_seen unknown in [1-9]" $(DFT_BUILD)/reset_done_seen/report.txt

dft: scan-shift reset-check dft-selftest

# scan enable in capture
# The sign-off times scan_en in shift mode and checks its nets' slew and capacitance.
# This adds what a tester needs, the settling time before a capture edge and the
# release time after it, at every clock gate and scan flop enable at SS and FF on the
# routed layout. It fails where an enable pin is off the scan_en tree or the settling
# time is longer than SCAN_ENABLE_BUDGET_PS, the 30% of the shift period that a port
# gets. scan-enable-selftest passes only when a budget shorter than the measured
# settling time fails. SS_SPEF and FF_SPEF can name the sign-off run's own extraction.
SCAN_ENABLE := $(DFT_BUILD)/scan_enable
SCAN_ENABLE_BUDGET_PS ?= 3000
SCAN_ENABLE_SPEF_ss = $(SS_SPEF)
SCAN_ENABLE_SPEF_ff = $(FF_SPEF)
SCAN_ENABLE_CHECK = $(PYTHON) scripts/scan_enable.py $(SCAN_ENABLE)
.PHONY: scan-enable scan-enable-selftest

$(SCAN_ENABLE)/pins_%.tsv: $(BUILD)/6_final.odb $(SDC_SHIFT) scripts/scan_enable.tcl
	@mkdir -p $(SCAN_ENABLE)
	ENABLE_CORNER=$* ENABLE_ODB=$(BUILD)/6_final.odb ENABLE_SPEF=$(SCAN_ENABLE_SPEF_$*) ENABLE_OUT=$(SCAN_ENABLE) \
	  $(RUN_STAGE) scripts/scan_enable.tcl > $(SCAN_ENABLE)/$*.log 2>&1 || (tail -20 $(SCAN_ENABLE)/$*.log; exit 1)

scan-enable: $(SCAN_ENABLE)/pins_ss.tsv $(SCAN_ENABLE)/pins_ff.tsv scripts/scan_enable.py
	$(SCAN_ENABLE_CHECK) --budget-ps $(SCAN_ENABLE_BUDGET_PS) --report $(SCAN_ENABLE)/report.txt

scan-enable-selftest: $(SCAN_ENABLE)/pins_ss.tsv $(SCAN_ENABLE)/pins_ff.tsv scripts/scan_enable.py
	rm -f $(SCAN_ENABLE)/short_budget.txt
	! $(SCAN_ENABLE_CHECK) --budget-ps 100 --report $(SCAN_ENABLE)/short_budget.txt > /dev/null
	grep -q "^FAIL settling time [0-9.]* ps at [SF][SF] .* exceeds the budget of 100.0 ps" $(SCAN_ENABLE)/short_budget.txt

# The bench with the invariants of three units bound into them, apart from the sign-off
# bench, which must not reach inside the design.
invariants:
	sh tests/mutants/invariants.sh $(BUILD)/invariants

# checks of the final layout: the stage's own (SLVT share among them) and the
# floorplan and scan targets, utilization included
final-checks: $(BUILD)/6_final.def
	@cat $(BUILD)/reports/final_checks.txt
	$(PYTHON) scripts/check_floorplan.py --routed $(BUILD)/6_final.def $(FLOORPLAN_SETTINGS)
	@! grep -q "^FAIL" $(BUILD)/reports/final_checks.txt

# power tables of the power document
# gate-table counts the registers and macros behind each clock gate of the routed
# netlist. power-table sets the power by unit of the sign-off run beside that of an
# earlier run, whose power/instances.tsv POWER_BEFORE names. The renamed cells of
# both take the units of their layout pictures, the unit map of this build and that
# of the earlier build, which POWER_BEFORE_UNITS names.
POWER_BEFORE ?=
POWER_BEFORE_UNITS ?=
POWER_BEFORE_LABEL ?= release 1.0
POWER_AFTER_LABEL ?= this build
.PHONY: gate-table power-table

gate-table: $(BUILD)/6_final.v scripts/gate_table.py
	$(PYTHON) scripts/gate_table.py $(BUILD)/6_final.v --run "$(POWER_AFTER_LABEL)" > doc/gates$(DOC_VARIANT).rst.new \
	  || (rm -f doc/gates$(DOC_VARIANT).rst.new; exit 1)
	mv doc/gates$(DOC_VARIANT).rst.new doc/gates$(DOC_VARIANT).rst

power-table: scripts/power_table.py $(BUILD)/6_final_units.txt
	test -n "$(POWER_BEFORE)" -a -n "$(POWER_BEFORE_UNITS)"
	$(PYTHON) scripts/power_table.py --before $(POWER_BEFORE) --before-label "$(POWER_BEFORE_LABEL)" \
	  --before-units $(POWER_BEFORE_UNITS) --units $(BUILD)/6_final_unit_map.tsv \
	  --after $(SIGNOFF_OUT)/power/instances.tsv --after-label "$(POWER_AFTER_LABEL)" \
	  --limits $(LIMITS) > doc/power_units$(DOC_VARIANT).rst.new || (rm -f doc/power_units$(DOC_VARIANT).rst.new; exit 1)
	mv doc/power_units$(DOC_VARIANT).rst.new doc/power_units$(DOC_VARIANT).rst

# spare cells
# spare-check holds the final layout to the list of spares that the spare stage
# wrote, and spare-table also writes their table into doc/spares.rst. spare-selftest
# passes only when the check reports a copy of the layout that lost a spare and a
# copy in which a spare drives a net. With SPARE_USED, the change list of an ECO, the
# check holds the spares that the ECO uses to their new nets and every spare to its
# place in SPARE_BEFORE, the layout that the ECO started from. The self-test then also
# wants to see a copy of the change list that gives a used input another net
# (SPARE_CLAIM) and a layout in which a used input is back on its tie net (SPARE_UNDO)
# fail.
SPARE_DEF ?= $(BUILD)/6_final.def
SPARE_WORK ?= $(BUILD)/spares_check
SPARE_USED ?=
SPARE_CHECK = $(PYTHON) scripts/spare_table.py $(SPARE_DEF) flow/settings.tcl --spares $(BUILD)/spares.tsv \
  --chains $(BUILD)/scan_chains.tsv$(if $(SPARE_USED), --used $(SPARE_USED) --before $(SPARE_BEFORE))
.PHONY: spares spare-check spare-table spare-selftest

spare-check: $(SPARE_DEF)
	$(SPARE_CHECK)

spare-table: $(SPARE_DEF)
	$(SPARE_CHECK) --table doc/spares$(DOC_VARIANT).rst

spare-selftest: $(SPARE_DEF)
	rm -rf $(SPARE_WORK)
	! $(SPARE_CHECK) --drop spare_nand2_0 --work $(SPARE_WORK)/dropped > /dev/null
	grep -q "^FAIL spare_nand2_0 is missing" $(SPARE_WORK)/dropped/report.txt
	! $(SPARE_CHECK) --connect spare_inv_0 --work $(SPARE_WORK)/connected > /dev/null
	grep -q "^FAIL spare_inv_0 output Y drives " $(SPARE_WORK)/connected/report.txt
ifneq ($(SPARE_USED),)
	! $(SPARE_CHECK) --claim $(SPARE_CLAIM) --work $(SPARE_WORK)/claimed > /dev/null
	grep -q "^FAIL $(subst /, input ,$(firstword $(subst =, ,$(SPARE_CLAIM)))) is on " $(SPARE_WORK)/claimed/report.txt
	! $(SPARE_CHECK) --undo $(SPARE_UNDO) --work $(SPARE_WORK)/undone > /dev/null
	grep -q "^FAIL $(subst /, input ,$(SPARE_UNDO)) is on spare_tie_net_" $(SPARE_WORK)/undone/report.txt
endif

# The flow as CI runs it: through placement, with the placement checks, the
# floorplan and scan targets and the equivalence of the placed netlist.
ci-flow: place equiv
	@cat $(BUILD)/reports/checks.txt
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_2_place.def $(FLOORPLAN_SETTINGS)
	$(PYTHON) scripts/floorplan_mutants.py --jobs 4 $(BUILD)/3_2_place.def $(FLOORPLAN_SETTINGS) --cases $(FLOORPLAN_MUTATIONS)
	@! grep -q "^FAIL" $(BUILD)/reports/checks.txt

# planned floorplan of the compact derivative
# The area budget by region, the planned pins and the picture of the plan, from the
# floorplan stage and the regions of doc/compact_plan.tsv. With PLAN_PLACED, the
# unit shapes of a layout picture, the table also gives the cell area that the
# layout put in each region.
PLAN_WORK := $(BUILD)/plan
PLAN_PLACED ?=
.PHONY: compact-plan

compact-plan: $(BUILD)/2_1_floorplan.odb scripts/plan_budget.py doc/compact_plan.tsv flow/picture.py $(PLAN_PLACED)
	@test "$(VARIANT)" = compact
	@mkdir -p $(PLAN_WORK)
	$(PYTHON) scripts/plan_budget.py $(BUILD)/2_1_floorplan.def doc/compact_plan.tsv --table doc/compact_budget.rst \
	  --shapes $(PLAN_WORK)/shapes.txt --pins doc/compact_pins.rst $(if $(PLAN_PLACED),--placed $(PLAN_PLACED))
	$(KLAYOUT) -zz -r flow/picture.py -rd shapes_file=$(PLAN_WORK)/shapes.txt -rd out_file=doc/compact_plan.png -rd width=640 \
	  > $(PLAN_WORK)/picture.log 2>&1 || (tail -20 $(PLAN_WORK)/picture.log; exit 1)

# The placed layout of the block must stay that of its recorded sign-off run while the
# derivative changes. place-checksum writes the reference from a placed build of the
# block, and place-check fails where the placed DEF of this build differs from it.
PLACE_REFERENCE := tests/cases/place_block.sha256
.PHONY: place-checksum place-check ci-design ci-layout

place-checksum: $(BUILD)/3_2_place.odb
	@test "$(VARIANT)" = base
	{ echo "# Made by make place-checksum from the placed DEF of the block's recorded layout"; \
	  sha256sum $(BUILD)/3_2_place.def | cut -d' ' -f1; } > $(PLACE_REFERENCE)

place-check: $(BUILD)/3_2_place.odb
	@test "$(VARIANT)" = base
	test "$$(sha256sum $(BUILD)/3_2_place.def | cut -d' ' -f1)" = "$$(grep -v '^#' $(PLACE_REFERENCE))" \
	  || (echo "FAIL the placed layout differs from the recorded one"; exit 1)
	@echo "PASS the placed layout equals the recorded one"

# everything that runs on a landing
# The design's checks, the block's flow and the derivative's flow run side by side
# once the shared synthesis is done.
ci-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci
	$(MAKE) invariants
	$(MAKE) rx-unit rx-unit-selftest

ci-layout: ci-flow $(if $(filter base,$(VARIANT)),place-check)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(BUILD)/3_2_place.def --out $(BUILD)/signoff_early

ci:
	$(MAKE) synth
	$(MAKE) -j 3 --output-sync=target ci-design ci-layout ci-compact

.PHONY: ci-compact
ci-compact:
	$(MAKE) VARIANT=compact ci-layout

# capture check of the clock gates
# In a capture cycle (scan_mode 1, scan_en 0) every clock gate must follow its own
# enable, which holds only while the gates take scan_en as their test enable.
# capture-selftest passes only when all 42 gates fail on copies of the netlist in
# which every gate's test enable is scan_mode or tied high.
CAPTURE_NETLIST ?= $(BUILD)/6_final.v
.PHONY: capture-check capture-selftest

capture-check: $(CAPTURE_NETLIST)
	$(PYTHON) scripts/capture_check.py $(CAPTURE_NETLIST) --work $(DFT_BUILD)/capture

# capture_broken: test enable, its name in the report
define capture_broken
	rm -rf $(DFT_BUILD)/capture_$(1)
	! $(PYTHON) scripts/capture_check.py $(CAPTURE_NETLIST) --test-enable $(1) \
	  --work $(DFT_BUILD)/capture_$(1) > /dev/null
	test "$$(grep -c "^FAIL [^ ]* *clk_core *$(2) .*  GCLK passes [1-9][0-9]* of [1-9][0-9]* edges with ENA held 0$$" \
	  $(DFT_BUILD)/capture_$(1)/report.txt)" -eq 42
	grep -q "^SUMMARY 42 clock gates, 0 pass, 42 fail$$" $(DFT_BUILD)/capture_$(1)/report.txt
endef

capture-selftest: $(CAPTURE_NETLIST)
	$(call capture_broken,scan_mode,scan_mode)
	$(call capture_broken,high,1'b1)

# unit testbench of the bridge and the register file
# host_run.sh builds from the tree that holds it, so the self-test copies rtl/ and
# tests/unit/ side by side. The copy swaps the two branches of done_seen, so that a
# clearing write wins over a completion in its own cycle, and every run must then
# fail on that case.
UNIT_BUILD ?= $(BUILD)/unit
.PHONY: unit unit-selftest

unit:
	sh tests/unit/host_run.sh $$(realpath -m $(UNIT_BUILD))/host

unit-selftest:
	rm -rf $(UNIT_BUILD)/clear_wins && mkdir -p $(UNIT_BUILD)/clear_wins/tests
	cp -r rtl $(UNIT_BUILD)/clear_wins/
	cp -r tests/unit $(UNIT_BUILD)/clear_wins/tests/
	perl -0pi -e 's/( *end else if \(update_done\) begin\n.*\n)( *end else if \(write_now && op_addr == ADDR_STATUS && op_wdata\[13\]\) begin\n.*\n)/$$2$$1/' \
	  $(UNIT_BUILD)/clear_wins/rtl/regs.sv
	! cmp -s rtl/regs.sv $(UNIT_BUILD)/clear_wins/rtl/regs.sv
	! sh $(UNIT_BUILD)/clear_wins/tests/unit/host_run.sh $$(realpath -m $(UNIT_BUILD))/clear_wins/work
	runs=$$(grep -c '^+' tests/unit/host_runs.txt) && test "$$runs" -gt 0 && \
	  test "$$(grep -l 'STATUS\[13\] reads 0 after a completion in the execution cycle of the clearing write, expected 1$$' \
	  $(UNIT_BUILD)/clear_wins/work/*.log | wc -l)" -eq "$$runs"

# unit testbench of the receive path
# Every test runs with seeds 1 to 3 in two builds, one with the design's
# synchronizer and one with tests/unit/rx_sync_cell.sv, which takes each bit that
# changed within a core cycle of an edge from either side of its change. The
# self-test puts two old faults back into copies of rtl/, tests/unit/ and model/:
# a read control without the restart at the first valid, whose drift runs must
# all lose the pairing, and a Gray copy of the read pointer that jumps with a
# flush, whose flush runs with the synchronizer model must all count an overflow
# and decode a read pointer that read_gray never held.
RX_CHECK = FLOW_HOME=$(FLOW_HOME) $(PYTHON)
RX_NO_RESTART := $(UNIT_BUILD)/rx_no_restart
RX_GRAY_JUMP := $(UNIT_BUILD)/rx_gray_jump
.PHONY: rx-unit rx-unit-selftest

rx-unit:
	$(RX_CHECK) tests/unit/rx_check.py --verilator $$(realpath -m $(UNIT_BUILD))/rx --seeds 3

rx-unit-selftest:
	rm -rf $(RX_NO_RESTART) && mkdir -p $(RX_NO_RESTART)/tests
	cp -r rtl model $(RX_NO_RESTART)/
	cp -r tests/unit $(RX_NO_RESTART)/tests/
	perl -pi -e 's/(assign realign_restart =) realign /$$1 0 && realign /' $(RX_NO_RESTART)/rtl/rx_read_ctrl.sv
	! cmp -s rtl/rx_read_ctrl.sv $(RX_NO_RESTART)/rtl/rx_read_ctrl.sv
	! $(RX_CHECK) $(RX_NO_RESTART)/tests/unit/rx_check.py --verilator $$(realpath -m $(RX_NO_RESTART))/work \
	  --tests drift --seeds 3 > $(RX_NO_RESTART)/check.txt
	test "$$(grep -c '^FAIL \(plain\|skew\)/drift_[123]\.log' $(RX_NO_RESTART)/check.txt)" -eq 6
	test "$$(grep -l '^BENCH ERROR cycle [0-9]*: pairing [0-9]* after gap [1-9]' \
	  $(RX_NO_RESTART)/work/*/drift_*.log | wc -l)" -eq 6
	rm -rf $(RX_GRAY_JUMP) && mkdir -p $(RX_GRAY_JUMP)/tests
	cp -r rtl model $(RX_GRAY_JUMP)/
	cp -r tests/unit $(RX_GRAY_JUMP)/tests/
	perl -pi -e 's/binary_to_gray\(read_crossing_next\)/binary_to_gray(read_pointer_next)/' $(RX_GRAY_JUMP)/rtl/rx_fifo.sv
	! cmp -s rtl/rx_fifo.sv $(RX_GRAY_JUMP)/rtl/rx_fifo.sv
	! $(RX_CHECK) $(RX_GRAY_JUMP)/tests/unit/rx_check.py --verilator $$(realpath -m $(RX_GRAY_JUMP))/work \
	  --tests flush --sync skew --seeds 3 > $(RX_GRAY_JUMP)/check.txt
	test "$$(grep -c '^FAIL skew/flush_[123]\.log' $(RX_GRAY_JUMP)/check.txt)" -eq 3
	test "$$(grep -l '^BENCH ERROR cycle [0-9]*: overflow with the rates matched$$' \
	  $(RX_GRAY_JUMP)/work/skew/flush_*.log | wc -l)" -eq 3
	test "$$(grep -l '^BENCH ERROR time [0-9]* ps: the write side decodes read pointer [0-9]*, read_gray held' \
	  $(RX_GRAY_JUMP)/work/skew/flush_*.log | wc -l)" -eq 3

# sign-off
# Every stage is built again from nothing, then the sign-off command and our own
# checks run in turn. A failed step does not stop the ones after it, and the
# target fails at the end if any step did. The results stand in SIGNOFF_RESULTS.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_RESULTS := $(BUILD)/signoff_results.txt
SIGNOFF_STEPS := final equiv-final views check-views views-selftest pin-shapes pin-shapes-selftest picture \
  signoff-run power-streaming measure final-checks spare-check spare-selftest scan-shift reset-check dft-selftest \
  capture-check capture-selftest invariants unit unit-selftest rx-unit rx-unit-selftest scan-enable scan-enable-selftest \
  branch-table-selftest hold-check hold-table-selftest port-hold port-hold-selftest

# SIGNOFF_FLAGS takes --record, to renew runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=
signoff-run: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# power of the stream alone, in the window that signoff/im2c-streaming.toml sets after
# the workload's tap updates
STREAMING_OUT := $(BUILD)/signoff_streaming
STREAMING_FIGURES := power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw \
  sequential_power_mw combinational_power_mw macro_power_mw workload_ns workload_energy_nj
.PHONY: power-streaming

power-streaming: $(BUILD)/6_final.gds
	signoff run $(STREAMING_CONFIG) --only power $(SIGNOFF_VARS) -j $(THREADS) --out $(STREAMING_OUT)
	@$(PYTHON) -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']; \
	  print('\n'.join(f'{name} {figures[name]:.3f}' for name in sys.argv[2:]))" \
	  $(STREAMING_OUT)/report.json $(STREAMING_FIGURES)

signoff:
	$(MAKE) --no-print-directory clean
	@mkdir -p $(BUILD)
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$step" >> $(SIGNOFF_RESULTS); \
	done; \
	echo; cat $(SIGNOFF_RESULTS); exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
