SIM_THREADS ?= 4

# cell models without delays from the Liberty views. Clock gates and macros get none, so their
# models come from tb/models.
# $(call cell_models_run,OUTPUT,LIBERTY)
cell_models_run = mkdir -p $(dir $(1)) && \
  $(SYNTH) models $(addprefix --lib ,$(2)) -o $(1) > $(1).log 2>&1 \
  || { tail -n 20 $(1).log; rm -f $(1); exit 1; }

# four-state run of a testbench, which exits 1 on an error, a fatal or a failed assertion.
# The cell models have no timescale of their own.
# $(call sim_command,FILE_LIST,TOP,INCLUDE_DIRS,PLUSARGS)
sim_command = $(SIM) sim -f $(1) --top $(2) $(addprefix -I ,$(3)) --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4)

# options of a netlist run with the maximum delays of an SDF file at SCOPE. Timing checks only
# report, each into the report file, and the log gives a summary of the annotation.
# $(call sim_sdf_options,SCOPE,SDF,TIMING_CHECK_REPORT)
sim_sdf_options = -sdf max:$(1)=$(2) -sdf_mtm max -tchk_report $(3)

# fails where the log shows an SDF file not annotated in full or a timing check that fired
# $(call sim_sdf_verdict,CHECK,LOG,SDF,TIMING_CHECK_REPORT)
sim_sdf_verdict = $(PYTHON) $(TOOLS_DIR)/sdf_annotation.py --check $(1) --log $(2) --sdf $(3) --timing-checks $(4)
