include tools/sim.mk

CHECKS_DIR = build/checks
CHECK_SECONDS = 1800

.PHONY: scan-shift four-state vt-mix power-breakdown

# $(call need_files,CHECK,FILES)
need_files = for file in $(2); do \
  [ -f $$file ] || { echo "FAIL $(1): $$file is missing"; exit 1; }; done

# the models of tb/models for the cells that CELL_MODELS leaves out, for a netlist run
# $(call models_beside,CELL_MODELS)
models_beside = $$(for model in $(MODELS); do name=$$(basename $${model%.*}); \
  grep -q "^module $$name\b" $(1) || echo $$model; done)

# The layout grows the macros' clock gates, and the cell models leave every clock gate out, so
# each larger gate of the netlist gets the project's ICGx1 model under its own name.
# $(call gate_models,NETLIST,OUTPUT)
gate_models = for cell in $$(grep -o '^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* ' $(1) | sort -u); do \
  [ $$cell = ICGx1_ASAP7_75t_L ] || sed "s/^module ICGx1_ASAP7_75t_L\b/module $$cell/" tb/models/ICGx1_ASAP7_75t_L.v; \
  done > $(2)

# $(call need_cell_models,CHECK,OUTPUT)
need_cell_models = ( $(call cell_models_run,$(2),$(SYNTH_LIBERTY)) ) \
  || { echo "FAIL $(1): no cell models from the Liberty views"; exit 1; }

# scan shift through every chain of the final netlist with the routed layout's delays at SS (make
# sdf), at the specification's shift clock of 100 MHz on both clocks, once at each end of the
# window that the shift constraints give clk_core's edge less hclk's at the pins. A run fails on a
# missing SDF, one not annotated in full, or a timing check that fires. SCAN_OFFSETS_NS takes other
# offsets in ns, negative where clk_core comes first.
SCAN_NETLIST ?= $(FINAL_DIR)/fvp.v
SCAN_CHAIN_LIST ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_OFFSETS_NS ?= -2 2
SCAN_PERIOD_NS = 10
SCAN_DIR = $(CHECKS_DIR)/scan_shift

# The kit's models with specify blocks are RVT only. Each flavor of the netlist gets a copy under
# its own cell names, at 1 ps precision so that no SDF delay rounds to 10 ps, and without the
# clock gates, which keep the project's model.
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_FLAVORS = L SL
scan_cell_models = for flavor in $(SCAN_FLAVORS); do \
  sed -e '/^module ICG/,/^endmodule/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
    -e 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' $(SCAN_KIT_MODELS); done > $(1)

# one run at the loop's offset, judged by the testbench and then by the annotation
SCAN_LOG = $(SCAN_DIR)/scan_shift_$$offset.log
SCAN_TIMING_CHECKS = $(SCAN_DIR)/timing_checks_$$offset.tsv
SCAN_PLUSARGS = +period_ns=$(SCAN_PERIOD_NS) +offset_ns=$$offset \
  $(call sim_sdf_options,scan_shift_tb.dut,$(SCAN_SDF),$(SCAN_TIMING_CHECKS))
SCAN_COMMAND = $(call sim_command,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR),$(SCAN_PLUSARGS)); \
  status=\$$?; $(call sim_sdf_verdict,scan-shift,$(SCAN_LOG),$(SCAN_SDF),$(SCAN_TIMING_CHECKS)) || status=1; \
  exit \$$status

scan-shift:
	@$(call need_files,scan-shift,$(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SDF) $(MODELS))
	@$(if $(SCAN_KIT_MODELS),,echo "FAIL scan-shift: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1)
	@$(if $(strip $(SCAN_OFFSETS_NS)),,echo "FAIL scan-shift: SCAN_OFFSETS_NS names no offset"; exit 1)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call scan_cell_models,$(SCAN_DIR)/cells.v)
	@$(PYTHON) scripts/scan_chain_map.py --chains $(SCAN_CHAIN_LIST) --output $(SCAN_DIR)/scan_chain_map.svh
	@$(call gate_models,$(SCAN_NETLIST),$(SCAN_DIR)/gates.v)
	@printf '%s\n' $(SCAN_DIR)/cells.v $(call models_beside,$(SCAN_DIR)/cells.v) $(SCAN_DIR)/gates.v $(SCAN_NETLIST) \
	  scripts/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan shift of $(SCAN_NETLIST) with the delays of $(SCAN_SDF) in $(SCAN_DIR)"
	@status=0; for offset in $(SCAN_OFFSETS_NS); do \
	  scripts/run_check.sh scan-shift $(SCAN_LOG) $(CHECK_SECONDS) "$(SCAN_COMMAND)" || status=1; \
	done; exit $$status

# four-state simulation from an unknown start through both resets, idle cycles, a bus access
# and a few pixel beats, on the rtl and then on the final netlist (FOUR_STATE_NETLIST= leaves the
# netlist out). FOUR_STATE_PATCH=FILE runs a patched copy of the rtl instead.
FOUR_STATE_NETLIST ?= $(FINAL_DIR)/fvp.v
FOUR_STATE_PATCH ?=
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_RTL = $(if $(FOUR_STATE_PATCH),$(patsubst rtl/%,$(FOUR_STATE_DIR)/rtl/%,$(RTL)),$(RTL))
FOUR_STATE_LABEL = $(if $(FOUR_STATE_PATCH),patched-rtl,rtl)

four-state:
	@$(call need_files,four-state,$(RTL) $(MODELS) $(FOUR_STATE_PATCH) $(FOUR_STATE_NETLIST))
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@$(if $(FOUR_STATE_PATCH),cp -r rtl $(FOUR_STATE_DIR)/ && patch -s -d $(FOUR_STATE_DIR) -p1 < $(FOUR_STATE_PATCH) \
	  || { echo "FAIL four-state: $(FOUR_STATE_PATCH) does not apply"; exit 1; })
	@printf '%s\n' $(FOUR_STATE_RTL) $(MODELS) scripts/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl.f
	@echo "four-state simulation in $(FOUR_STATE_DIR)"
	@status=0; \
	scripts/run_check.sh four-state $(FOUR_STATE_DIR)/rtl.log $(CHECK_SECONDS) \
	  "$(call sim_command,$(FOUR_STATE_DIR)/rtl.f,four_state_tb,,+label=$(FOUR_STATE_LABEL))" || status=1; \
	if [ -n "$(FOUR_STATE_NETLIST)" ]; then \
	  $(call need_cell_models,four-state,$(FOUR_STATE_DIR)/cells.v); \
	  $(call gate_models,$(FOUR_STATE_NETLIST),$(FOUR_STATE_DIR)/gates.v); \
	  printf '%s\n' $(FOUR_STATE_DIR)/cells.v $(call models_beside,$(FOUR_STATE_DIR)/cells.v) \
	    $(FOUR_STATE_DIR)/gates.v $(FOUR_STATE_NETLIST) scripts/four_state_tb.sv \
	    > $(FOUR_STATE_DIR)/netlist.f; \
	  scripts/run_check.sh four-state $(FOUR_STATE_DIR)/netlist.log $(CHECK_SECONDS) \
	    "$(call sim_command,$(FOUR_STATE_DIR)/netlist.f,four_state_tb,,+label=netlist)" || status=1; \
	fi; \
	exit $$status

# share of SLVT cells among the standard cells, against the specification's limit in percent
VT_MIX_INPUT ?= $(FINAL_DIR)/fvp.v
VT_MIX_LIMIT = 28

vt-mix:
	@$(PYTHON) scripts/vt_mix.py --input $(VT_MIX_INPUT) --limit $(VT_MIX_LIMIT)

# power and cells by class on the workload, read from a finished sign-off folder and the layout
# that it judged, outside make signoff
POWER_SIGNOFF_DIR ?= build/signoff/fvp
POWER_DEF ?= $(LAYOUT_DIR)/7_eco.def
POWER_CHAIN_LIST ?= $(LAYOUT_DIR)/scan_chains.tsv
POWER_LIBERTY_DIR ?= $(LIB_DIR)
POWER_DIR = $(CHECKS_DIR)/power_breakdown

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF_DIR) --def $(POWER_DEF) \
	  --chains $(POWER_CHAIN_LIST) --liberty $(POWER_LIBERTY_DIR) \
	  --tsv $(POWER_DIR)/power_breakdown.tsv --rst $(POWER_DIR)/power_breakdown.rst
