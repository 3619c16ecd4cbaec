SHELL = /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

TOP = fvp
BUILD = build/$(TOP)

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram7_256x256 fakeregfile_128x64

# the slow corner's LVT libraries come ahead of SLVT, so registers and clock buffers are LVT,
# and the macros come last, since the first library sets the units.
SYNTH_LIBERTY = $(strip $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib))
SYNTH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# design
RTL = rtl/fvp_pkg.sv $(filter-out rtl/fvp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS = $(sort $(wildcard tb/models/*.v tb/models/*.sv))
CLOCK_GATE = ICGx1_ASAP7_75t_L
CLOCKS = clk_core hclk
FLOW_SDC = constraints/fvp_flow.sdc

# clk_core period of the constraints in ps. The layout is closed at the 1.2 GHz grade's 832 ps and
# signed off at both grades.
CORE_PERIOD_PS ?= 832
export CORE_PERIOD_PS
FLOW_SDC_FILES = $(FLOW_SDC) $(addprefix constraints/fvp_,clocks.sdc collar.sdc ports.sdc crossings.sdc)

.PHONY: all ci signoff model-check bench early synth equiv equiv-place lint clean FORCE
all: synth equiv
ci:
	@bash scripts/ci_steps.sh model-check ci-bench lint equiv place layout-check equiv-place early

# reference model self-test, and the committed vectors equal to those it writes now
model-check:
	python3 model/fvp_model.py --check
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# sign-off configurations, one a grade: clk_core at 1.0 GHz and at 1.2 GHz
SIGNOFF_CONFIGS = fvp fvp_1g2

# sign-off checks of the sources at each grade: lock, design, the testbench, its coverage and its
# mutants. The grades run side by side on 7 cores each, each into its own folder and log, and any
# that fails fails the target.
BENCH_CORES = 7
BENCH_CHECKS = lock,design,bench,coverage,mutants
bench:
	@$(call side_by_side,$(foreach config,$(SIGNOFF_CONFIGS),$(config):$(BENCH_CHECKS):$(BENCH_CORES)))

# the part of them that CI runs: all of them at 1.0 GHz, and the lock, design and testbench at
# 1.2 GHz, whose coverage and mutants run in make signoff
CI_BENCH = fvp:$(BENCH_CHECKS):10 fvp_1g2:lock,design,bench:4
ci-bench:
	@$(call side_by_side,$(CI_BENCH))

# $(call side_by_side,CONFIG:CHECKS:CORES ...)
side_by_side = mkdir -p build/signoff && jobs=; for run in $(1); do \
	  config=$${run%%:*}; rest=$${run\#*:}; checks=$${rest%%:*}; cores=$${rest\#*:}; \
	  out=build/signoff/bench$${config\#fvp}; \
	  signoff run signoff/$$config.toml -j $$cores --only $$checks --out $$out > $$out.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for run in $(1); do config=$${run%%:*}; cat build/signoff/bench$${config\#fvp}.log; done; exit $$status

# the whole sign-off from a clean build: the layout and its views, the project's own checks, and
# each grade's sign-off in turn, on 12 of the machine's 15 cores (make signoff SIGNOFF_ARGS=--record
# renews runs/signoff.csv)
SIGNOFF_ARGS ?=
OWN_CHECKS = corner-timing timing-model-check layout-check scan-shift four-state vt-mix reset-budget port-paths
signoff: finish
	@status=0; $(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j 12 $(SIGNOFF_ARGS) --out build/signoff/$$config || status=1; \
	done; exit $$status

# sign-off's early checks of the constraints and taps on the placed design
early: $(BUILD)/layout/4_place.odb
	signoff run signoff/fvp.toml --early $(BUILD)/layout/4_place.def --out build/signoff/early

# each stage keeps the sha256 sums of its inputs and its command in a stamp file, which is
# rewritten only when they differ, so a stage is redone when content changes and not on dates.
# $(call stamp,FILE,INPUTS,COMMAND TEXT)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(subst ','"'"',$(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
SYNTH_OUT = $(BUILD)/synth
SYNTH_COMMAND = $(call synth_run,$(SYNTH_OUT),$(TOP),$(RTL),$(FLOW_SDC),$(SYNTH_LIBERTY),$(SYNTH_LEF))

synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL) $(FLOW_SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIBERTY) $(SYNTH_LEF),$(SYNTH_VERSION) $(SYNTH_COMMAND) CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(SYNTH_OUT)/$(TOP).v: $(SYNTH_OUT)/inputs.sha256
	@echo "synthesis of $(TOP) into $(SYNTH_OUT)"
	@$(SYNTH_COMMAND)
	@$(call synth_slack_line,$(SYNTH_OUT))
	@cat $(SYNTH_OUT)/units.txt

# equivalence of the synthesized netlist with the rtl
EQUIV_OUT = $(BUILD)/equiv
EQUIV_COMMAND = $(call equiv_run,$(EQUIV_OUT),$(TOP),$(RTL),$(SYNTH_LIBERTY),$(SYNTH_OUT)/$(TOP).v,$(SYNTH_OUT)/stages,$(CLOCKS))

equiv: $(EQUIV_OUT)/result.txt

$(EQUIV_OUT)/inputs.sha256: $(SYNTH_OUT)/$(TOP).v FORCE
	$(call stamp,$@,$(SYNTH_OUT)/$(TOP).v $(RTL) $(SYNTH_LIBERTY),$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_COMMAND))

$(EQUIV_OUT)/result.txt: $(EQUIV_OUT)/inputs.sha256
	@echo "equivalence of $(SYNTH_OUT)/$(TOP).v with the rtl in $(EQUIV_OUT)"
	@$(EQUIV_COMMAND)

# equivalence of the placed, scan-inserted netlist with the rtl, in functional mode: scan_en
# is held low, and the scan outputs, which the rtl ties low, are left out of both sides
PLACED_EQUIV_OUT = $(BUILD)/equiv_place
PLACED_NETLIST = $(BUILD)/layout/4_place.v
PLACED_EQUIV_COMMAND = $(call equiv_run,$(PLACED_EQUIV_OUT),$(TOP),$(RTL),$(SYNTH_LIBERTY),$(PLACED_EQUIV_OUT)/netlist.v,$(SYNTH_OUT)/stages,$(CLOCKS),scan_en: 0,scan_out)

equiv-place: $(PLACED_EQUIV_OUT)/result.txt

$(PLACED_EQUIV_OUT)/netlist.v: $(PLACED_NETLIST) scripts/drop_outputs.py
	@mkdir -p $(dir $@)
	python3 scripts/drop_outputs.py $< $@ --ports scan_out

$(PLACED_EQUIV_OUT)/inputs.sha256: $(PLACED_EQUIV_OUT)/netlist.v FORCE
	$(call stamp,$@,$(PLACED_EQUIV_OUT)/netlist.v $(RTL) $(SYNTH_LIBERTY),$(SYNTH_VERSION) $(EQUIV_VERSION) $(PLACED_EQUIV_COMMAND))

$(PLACED_EQUIV_OUT)/result.txt: $(PLACED_EQUIV_OUT)/inputs.sha256
	@echo "equivalence of $(PLACED_NETLIST) with the rtl in $(PLACED_EQUIV_OUT)"
	@$(PLACED_EQUIV_COMMAND)

# rtl lint
lint:
	$(call lint_run,$(TOP),$(RTL),$(MODELS),$(MACROS),$(CLOCK_GATE))

clean:
	rm -rf $(BUILD)

FORCE:

-include flow/layout.mk
-include flow/finish.mk
-include flow/timing.mk
-include scripts/checks.mk
