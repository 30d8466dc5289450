# The tools that run each step, and their command lines.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_VERSION_WANTED := 0.19.0
PNR_VERSION_WANTED := 0.25.0

# synthesis: a Tcl script that reads its settings from the environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-04[06]"

# place and route: one stage script a session, OpenROAD commands
RUN_STAGE = $(PNR_TOOL) -exit
# procedures for the tool's own settings, sourced by the stages that use them
export PNR_HOOKS := tools/pnr_hooks.tcl

# simulation and equivalence
SIMULATE = $(SIM_TOOL) sim
PROVE = $(EQUIV_TOOL) --config
EQUIV_SUMMARY = $(PYTHON) tools/equiv_summary.py

# Equivalence of a netlist of the flow with the RTL. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below. Scan is held off and scan_out, which the RTL ties
# low and the chains drive, is taken off both sides. equiv_summary.py counts the
# compare points of the report into summary.txt and fails unless every one is proved.
# prove_netlist: folder, netlist, stages of synthesis
define prove_netlist
	@rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/in/reference.v --findings $(1)/in/reference.found $(RTL_FILES) > $(1)/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[9:0\] scan_out;/ wire [9:0] scan_out;/' $(2) > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'rx_fclk', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" > $(1)/job.yaml
	cd $(1) && { $(PROVE) job.yaml > run.log 2>&1; echo $$? > status.txt; }
	$(EQUIV_SUMMARY) $(1)/report.json --status "$$(cat $(1)/status.txt)" --out $(1)/summary.txt \
	  || (tail -5 $(1)/run.log; exit 1)
	@grep -h "Verdict" $(1)/run.log | sed 's/.*Verdict/Verdict/' | tee $(1)/verdict.txt
endef
space := $(subst ,, )
comma := ,
