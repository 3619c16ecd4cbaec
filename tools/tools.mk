SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
EQUIV_THREADS = 4
EQUIV_WALL_S = 3600

# the comment by which the layout tool's timing views say that the early delays stand in the
# groups with an sdf_cond
VIEW_EARLY_NOTE = Early times stand in the groups with an sdf_cond.

# synthesis
# $(call synth_run,OUT_DIR,TOP,RTL,SDC,LIBERTY,LEF)
synth_run = mkdir -p $(1) && rm -rf $(1)/stages && \
  env SYNTH_DIR=$(1) DESIGN_TOP=$(2) RTL_FILES="$(3)" SDC_FILE=$(4) \
    LIBERTY_FILES="$(5)" LEF_FILES="$(6)" \
  $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; exit 1; }

# worst slack line of the synthesis log
# $(call synth_slack_line,OUT_DIR)
synth_slack_line = grep -h "FLOW-040" $(1)/synth.log

# rtl lint
# $(call lint_run,TOP,RTL,MODELS,MACROS,CLOCK_GATE)
lint_run = $(SYNTH) lint --rules chip --portable --rising-only --top $(1) \
  $(addprefix --ours ,$(3)) $(addprefix --blackbox ,$(4)) --gate $(5) $(2)

# equivalence of a netlist with the rtl
# the checker refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real folder, with the reference written and the netlist and stages copied into in/ below it
# $(call equiv_run,WORK_DIR,TOP,RTL,LIBERTY,NETLIST,STAGES,CLOCKS[,CONSTANTS,REMOVED_OUTPUTS])
equiv_run = rm -rf $(1)/in $(1)/result.txt && mkdir -p $(1)/in && \
  cp $(5) $(1)/in/netlist.v && cp -r $(6) $(1)/in/stages && \
  $(SYNTH) ref --top $(2) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(9)) -o $(1)/in/reference.v \
    --findings $(1)/reference.findings $(3) > $(1)/reference.log 2>&1 \
  || { tail -n 20 $(1)/reference.log; exit 1; }; \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(abspath $(lib))'))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
    echo "control_rule: off"; \
    $(if $(8),echo "constants: {$(8)}";) \
    echo "hints: ['in/stages']"; \
    echo "report_json: 'report.json'"; \
    echo "threads: $(EQUIV_THREADS)"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  } > $(1)/job.yaml && \
  (cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > equiv.log 2>&1); \
  status=$$?; tail -n 3 $(1)/equiv.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi; \
  grep -h "Verdict" $(1)/equiv.log > $(1)/result.txt

empty :=
space := $(empty) $(empty)
comma := ,
