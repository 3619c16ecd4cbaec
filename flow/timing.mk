TIMING_MODES = func bist shift
TIMING_CORNERS = SS TT FF
TIMING_THREADS = 2
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(LAYOUT_DIR)/8_timing_$(mode)_$(corner).rpt))

.PHONY: corner-timing
corner-timing: $(LAYOUT_DIR)/8_timing.rpt

# worst slack of the final database by mode and corner, one session each
$(LAYOUT_DIR)/8_timing_%.sha256: $(LAYOUT_DIR)/7_eco.odb layout-force
	@$(call layout_stamp,$@,flow/corner_timing.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/7_eco.spef,$*)
$(LAYOUT_DIR)/8_timing_%.rpt: $(LAYOUT_DIR)/8_timing_%.sha256
	mode=$$(echo $* | cut -d_ -f1) && corner=$$(echo $* | cut -d_ -f2) && \
	  export MODE=$$mode CORNER=$$corner && $(call layout_run,8_timing_$*,flow/corner_timing.tcl,$(TIMING_THREADS))

.PRECIOUS: $(LAYOUT_DIR)/8_timing_%.sha256 $(LAYOUT_DIR)/8_timing_%.rpt

$(LAYOUT_DIR)/8_timing.rpt: $(TIMING_REPORTS)
	{ head -n 1 $<; for report in $^; do sed -n '2,$$p' $$report; done; } > $@
	cat $@
