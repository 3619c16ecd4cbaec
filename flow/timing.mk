TIMING_MODES = func bist shift
TIMING_CORNERS = SS TT FF
TIMING_THREADS = 2
TIMING_RUNS = $(foreach grade,$(GRADES),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(grade)_$(mode)_$(corner))))

# the clock arrival report, which the period does not change, from the layout's own grade
CLOCK_GRADE = 1g2

.PHONY: corner-timing
corner-timing: $(LAYOUT_DIR)/8_timing.rpt

# worst slack of the final database by grade, mode and corner, one session each, with the period
# of the grade
# $(call corner_timing,GRADE,MODE,CORNER)
define corner_timing
$(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).sha256 $(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).rpt: \
  private CORE_PERIOD_PS = $(GRADE_PERIOD_$(1))
$(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).sha256: $(LAYOUT_DIR)/7_eco.odb layout-force
	@$$(call layout_stamp,$$@,flow/corner_timing.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/7_eco.odb \
	  $(LAYOUT_DIR)/7_eco.spef,$(1)_$(2)_$(3))
$(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).rpt: $(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).sha256
	export MODE=$(2) CORNER=$(3) TIMING_REPORT=$$@ \
	  $(if $(filter $(1)_$(2),$(CLOCK_GRADE)_func),CLOCK_REPORT=$(LAYOUT_DIR)/8_clock_$(3).rpt) && \
	  $$(call layout_run,8_timing_$(1)_$(2)_$(3),flow/corner_timing.tcl,$(TIMING_THREADS))
.PRECIOUS: $(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).sha256 $(LAYOUT_DIR)/8_timing_$(1)_$(2)_$(3).rpt
endef
timing_word = $(word $(1),$(subst _, ,$(2)))
$(foreach run,$(TIMING_RUNS),$(eval $(call corner_timing,$(call timing_word,1,$(run)),$(call timing_word,2,$(run)),$(call timing_word,3,$(run)))))

$(LAYOUT_DIR)/8_timing.rpt: $(foreach run,$(TIMING_RUNS),$(LAYOUT_DIR)/8_timing_$(run).rpt)
	{ echo "grade $$(head -n 1 $<)"; for report in $^; do name=$$(basename $$report .rpt); \
	  sed -n '2,$$p' $$report | sed "s/^/$$(echo $${name#8_timing_} | cut -d_ -f1) /"; done; } > $@
	cat $@

# the bus reset's input delay in func and bist, in ps
RESET_INPUT_PS = 1800

.PHONY: reset-budget port-paths

# the bus reset's budget in each func and bist SDC view of both grades
reset-budget:
	@$(PYTHON) scripts/check_reset_budget.py --views $(FINAL_DIR) --input-ps $(RESET_INPUT_PS) \
	  $(foreach grade,$(GRADES),--grade $(GRADE_NAME_$(grade))=$(GRADE_PERIOD_$(grade)))

# every path from an input to an output through logic alone, by grade and mode, with its setup
# at SS and hold at FF, from the SDC views and the extracted wires, one session each
# The open timer reads them, since the layout tool's timer gives no credit for the clock path that
# the two ports' reference register shares, and reads those paths 22.9 ps worse at SS and 13.3 ps
# at FF than sign-off.
PORT_PATH_VIEWS = $(foreach grade,$(GRADES),$(foreach mode,$(SDC_MODES),$(foreach corner,SS FF,\
  $(GRADE_NAME_$(grade))_$(mode)_$(corner))))
port-paths: $(VIEW_WORK)/port_paths.tsv
$(VIEW_WORK)/port_paths.tsv: $(foreach view,$(PORT_PATH_VIEWS),$(VIEW_WORK)/port_paths_$(view).tsv)
	cat $^ > $@ && cat $@
$(VIEW_WORK)/port_paths_%.tsv: $(FINAL_DIR)/%.sdc flow/port_paths.tcl flow/view_session.tcl
	corner=$$(echo $* | sed 's/.*_//') && export CORNER=$$corner VIEW_SDC=$< VIEW_NAME=$* PORT_PATHS=$@.part \
	  VIEW_SPEF=$(FINAL_DIR)/fvp_$$corner.spef VIEW_WORK=$(VIEW_WORK) && \
	  $(call view_run,$(OPENROAD),flow/port_paths.tcl,$(VIEW_WORK)/port_paths_$*.log) && mv $@.part $@
