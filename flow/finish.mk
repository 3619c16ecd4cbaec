FINAL_DIR ?= build/fvp/final
VIEW_WORK = $(FINAL_DIR)/work
PYTHON_EXE ?= python3
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

# settings by stage
CTS_THREADS = 8
ROUTE_THREADS = 8
ECO_THREADS = 8
VIEW_THREADS = 4
SPEF_CORNERS = SS TT FF
SDC_MODES = func bist shift
MODEL_VIEWS = func_SS func_TT func_FF shift_SS

# grades of the hand-off: the clk_core period of each in ps, and the name that its SDC views start
# with. The timing views serve both grades, since no arc depends on the period, and are written
# from the views of the first.
GRADES = 1g0 1g2
GRADE_PERIOD_1g0 = 1000
GRADE_PERIOD_1g2 = 832
GRADE_NAME_1g0 = fvp
GRADE_NAME_1g2 = fvp_1g2
MODEL_GRADE = 1g0
SDC_VIEWS = $(foreach grade,$(GRADES),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SPEF_CORNERS),\
  $(GRADE_NAME_$(grade))_$(mode)_$(corner))))
CTS_HOOK ?= $(wildcard tools/cts_hook.tcl)
ROUTE_HOOK ?= $(wildcard tools/route_hook.tcl)
ROUTED_HOOK ?= $(wildcard tools/routed_hook.tcl)
ECO_HOOK ?= $(wildcard tools/eco_hook.tcl)
FINISH_HOOK ?= $(wildcard tools/finish_hook.tcl)
FINISH_ENV = CTS_HOOK=$(CTS_HOOK) ROUTE_HOOK=$(ROUTE_HOOK) ROUTED_HOOK=$(ROUTED_HOOK) \
  ECO_HOOK=$(ECO_HOOK) FINISH_HOOK=$(FINISH_HOOK) FINAL_DIR=$(FINAL_DIR) VIEW_WORK=$(VIEW_WORK)
ROUTING_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER)
TIMING_SCRIPTS = flow/timing.tcl flow/libraries.tcl $(LAYOUT_CONSTRAINTS)

# views of the kit for the stream
# The macros have no layout in the kit, so they stay empty cells of the GDS.
CELL_FLAVORS = L SL
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,$(CELL_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS = $(foreach flavor,$(CELL_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram7_256x256|fakeregfile_128x64

.PHONY: cts route eco finish gds views picture sdf unit-picture timing-model-check

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_final.odb
eco: $(LAYOUT_DIR)/7_eco.odb
finish: gds views picture sdf
gds: $(FINAL_DIR)/fvp.gds
views: $(foreach view,$(MODEL_VIEWS),$(FINAL_DIR)/fvp_$(view).lib) $(FINAL_DIR)/fvp.lef $(FINAL_DIR)/fvp.v \
  $(foreach corner,$(SPEF_CORNERS),$(FINAL_DIR)/fvp_$(corner).spef) \
  $(foreach view,$(SDC_VIEWS),$(FINAL_DIR)/$(view).sdc) $(FINAL_DIR)/fvp_pins.csv
picture: $(FINAL_DIR)/fvp.png
unit-picture: $(FINAL_DIR)/fvp_units.png

# clock tree and repair at both corners
$(LAYOUT_DIR)/5_cts.sha256: $(LAYOUT_DIR)/4_place.odb layout-force
	@$(call layout_stamp,$@,flow/cts.tcl flow/scan_reorder.tcl flow/scan_stitch.tcl $(TIMING_SCRIPTS) \
	  $(LAYOUT_DIR)/4_place.odb $(CTS_HOOK),$(ROUTING_SETTINGS) $(SCAN_CHAINS) $(LAYOUT_MODES))
$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha256
	export $(FINISH_ENV) && $(call layout_run,5_cts,flow/cts.tcl,$(CTS_THREADS))

# global and detailed route, fill
$(LAYOUT_DIR)/6_final.sha256: $(LAYOUT_DIR)/5_cts.odb layout-force
	@$(call layout_stamp,$@,flow/route.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/5_cts.odb $(ROUTE_HOOK) $(ROUTED_HOOK),\
	  $(ROUTING_SETTINGS) $(LAYOUT_MODES))
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256
	export $(FINISH_ENV) && $(call layout_run,6_final,flow/route.tcl,$(ROUTE_THREADS))

# repair of the last violations on the extracted route
$(LAYOUT_DIR)/7_eco.sha256: $(LAYOUT_DIR)/6_final.odb layout-force
	@$(call layout_stamp,$@,flow/eco.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef \
	  $(ECO_HOOK),$(ROUTING_SETTINGS) $(LAYOUT_MODES))
$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.sha256
	export $(FINISH_ENV) && $(call layout_run,7_eco,flow/eco.tcl,$(ECO_THREADS))

# sessions of the hand-off views, logged in the work folder
# $(call view_run,TOOL,SCRIPT,LOG)
view_run = env $(LAYOUT_ENV) $(1) -exit -no_splash -threads $(VIEW_THREADS) -log $(3) $(2) > /dev/null \
  || { tail -n 20 $(3); exit 1; }

# constraints by grade, mode and corner, each read once with the sign-off's helper on the routed
# layout and written flat with its port delays resolved, then read alone and held to the same
# slack by clock. The sign-off reads each corner in a session of its own, and the register that
# its helper takes as the reference for the port delays differs between corners. Each grade's
# targets get its period, in their commands and their stamps, and pass it on to nothing that they
# depend on.
SDC_HELPER = /opt/signoff/sdc.tcl
CROSSING_CONFIG = signoff/fvp_common.toml

# $(call sdc_view,NAME,MODE,CORNER,PERIOD)
define sdc_view
$(VIEW_WORK)/$(1)_sdc.sha256 $(FINAL_DIR)/$(1).sdc: private CORE_PERIOD_PS = $(4)
$(VIEW_WORK)/$(1)_sdc.sha256: $(LAYOUT_DIR)/7_eco.odb layout-force
	@$$(call layout_stamp,$$@,flow/sdc_view.tcl flow/sdc_check.tcl flow/view_session.tcl $(TIMING_SCRIPTS) \
	  $(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/7_eco.spef $(SDC_HELPER) $(CROSSING_CONFIG),$(2)_$(3) $(OPENROAD_VERSION))
$(FINAL_DIR)/$(1).sdc: $(VIEW_WORK)/$(1)_sdc.sha256
	@export MODE=$(2) CORNER=$(3) VIEW_SPEF=$(LAYOUT_DIR)/7_eco.spef VIEW_WORK=$(VIEW_WORK) \
	  MODE_SDC=constraints/fvp_$(2).sdc VIEW_SDC=$(VIEW_WORK)/$(1).sdc \
	  VIEW_SLACK=$(VIEW_WORK)/$(1)_sdc_slack.rpt CROSSING_CONFIG=$(CROSSING_CONFIG) && \
	$$(call view_run,$(OPENROAD),flow/sdc_view.tcl,$(VIEW_WORK)/sdc_view_$(1).log) && \
	env $(LAYOUT_ENV) $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) -log $(VIEW_WORK)/sdc_check_$(1).log \
	  flow/sdc_check.tcl > /dev/null; \
	status=$$$$?; sed -n '/^clock /,$$$$p' $(VIEW_WORK)/sdc_check_$(1).log; \
	if grep -E '^\[(WARNING|ERROR)' $(VIEW_WORK)/sdc_check_$(1).log; then status=1; fi; \
	if [ $$$$status -ne 0 ]; then echo "FAIL sdc view $(1): see $(VIEW_WORK)/sdc_check_$(1).log"; exit 1; fi; \
	cp $(VIEW_WORK)/$(1).sdc $$@ && echo "PASS sdc view $(1): read alone with no warning, same slack by clock"
.PRECIOUS: $(VIEW_WORK)/$(1)_sdc.sha256 $(FINAL_DIR)/$(1).sdc
endef
$(foreach grade,$(GRADES),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SPEF_CORNERS),\
  $(eval $(call sdc_view,$(GRADE_NAME_$(grade))_$(mode)_$(corner),$(mode),$(corner),$(GRADE_PERIOD_$(grade)))))))

$(VIEW_WORK)/fvp_%_model.sdc: $(FINAL_DIR)/fvp_%.sdc
	grep -v '^set_driving_cell' $< > $@
.PRECIOUS: $(VIEW_WORK)/fvp_%_model.sdc

# timing view of each mode and corner in a session of its own; the functional sessions also
# write the parasitics of their corner, and the typical one the abstract and the netlist
# The writer derates the check arcs but not the delay arcs, so each view is written into the work
# folder and its delay tables then scaled by the derates of its constraints. The guard covers the
# interpolation of the tables at the top, which read an arc up to 1.47 ps better than the block's
# own on the release 1.2 layout and up to 2.26 ps on release 1.3's (the setup of ahb_hwdata[2] in
# func at FF in both).
VIEW_GUARD_PS = 3
MODEL_SDC_NAME = $(GRADE_NAME_$(MODEL_GRADE))
# $(call model_view,MODE,CORNER)
define model_view
$(VIEW_WORK)/fvp_$(1)_$(2)_lib.sha256 $(FINAL_DIR)/fvp_$(1)_$(2).lib: private CORE_PERIOD_PS = $(GRADE_PERIOD_$(MODEL_GRADE))
$(VIEW_WORK)/fvp_$(1)_$(2)_lib.sha256: $(LAYOUT_DIR)/7_eco.odb $(VIEW_WORK)/$(MODEL_SDC_NAME)_$(1)_$(2)_model.sdc layout-force
	@$$(call layout_stamp,$$@,flow/finish.tcl flow/min_period.tcl flow/derate_view.py $(TIMING_SCRIPTS) $(LAYOUT_DIR)/7_eco.odb \
	  $(VIEW_WORK)/$(MODEL_SDC_NAME)_$(1)_$(2)_model.sdc $(FINISH_HOOK),$(1) $(2) $(VIEW_GUARD_PS))
$(FINAL_DIR)/fvp_$(1)_$(2).lib: $(VIEW_WORK)/fvp_$(1)_$(2)_lib.sha256
	export $(FINISH_ENV) MODE=$(1) CORNER=$(2) MODEL_SDC=$(VIEW_WORK)/$(MODEL_SDC_NAME)_$(1)_$(2)_model.sdc \
	  MODEL_LIB=$(VIEW_WORK)/fvp_$(1)_$(2)_written.lib MODEL_PERIODS=$(VIEW_WORK)/fvp_$(1)_$(2)_periods.tsv && \
	  $$(call view_run,$(PNR),flow/finish.tcl,$(VIEW_WORK)/views_$(1)_$(2).log)
	$(PYTHON) flow/derate_view.py --sdc $(VIEW_WORK)/$(MODEL_SDC_NAME)_$(1)_$(2)_model.sdc \
	  --input $(VIEW_WORK)/fvp_$(1)_$(2)_written.lib --early-note '$(VIEW_EARLY_NOTE)' \
	  --periods $(VIEW_WORK)/fvp_$(1)_$(2)_periods.tsv --guard $(VIEW_GUARD_PS) --output $$@
.PRECIOUS: $(VIEW_WORK)/fvp_$(1)_$(2)_lib.sha256 $(FINAL_DIR)/fvp_$(1)_$(2).lib
endef
$(foreach view,$(MODEL_VIEWS),$(eval $(call model_view,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))
$(FINAL_DIR)/fvp.lef $(FINAL_DIR)/fvp.v: $(FINAL_DIR)/fvp_func_TT.lib ;
$(FINAL_DIR)/fvp_%.spef: $(FINAL_DIR)/fvp_func_%.lib ;

# delays of the routed layout at SS for the scan shift simulation, written beside the views or to
# SCAN_SDF
SCAN_SDF ?= $(FINAL_DIR)/fvp_SS.sdf
sdf: $(SCAN_SDF)
$(SCAN_SDF).sha256: $(LAYOUT_DIR)/7_eco.odb $(FINAL_DIR)/fvp_SS.spef layout-force
	@$(call layout_stamp,$@,flow/sdf.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/7_eco.odb $(FINAL_DIR)/fvp_SS.spef,)
$(SCAN_SDF): $(SCAN_SDF).sha256
	export SDF_SPEF=$(FINAL_DIR)/fvp_SS.spef SDF_FILE=$@ && \
	  $(call view_run,$(PNR),flow/sdf.tcl,$(basename $@)_sdf.log)

# pin order from the routed layout
$(FINAL_DIR)/fvp_pins.csv: $(LAYOUT_DIR)/7_eco.odb flow/pin_order.py
	mkdir -p $(VIEW_WORK) && $(PYTHON) flow/pin_order.py --def $(LAYOUT_DIR)/7_eco.def --output $@ \
	  > $(VIEW_WORK)/pins.txt && cat $(VIEW_WORK)/pins.txt

# each timing view read back at a top with one instance of the block, against the routed block's
# own timing of the same ports in the same mode and corner, at each grade with that grade's
# constraints and SDC view: setup, hold and the max and min clock to output. MODEL_LIB_DIR=FOLDER
# takes the views from another folder, with their reports in MODEL_CHECK_DIR.
MODEL_LIB_DIR ?= $(FINAL_DIR)
MODEL_CHECK_DIR ?= $(VIEW_WORK)/model_check
MODEL_CHECK_PORTS_func = pix_* res_* ahb_*
MODEL_CHECK_PORTS_shift = pix_* res_* ahb_* scan_in* scan_out*

# No arc of a view may read better at the top than the block's own, and every arc must lie within
# this share of its path delays.
MODEL_CHECK_SHARE = 0.05
PORT_TIMING_ENV = SIDE=$(1) MODE=$(2) CORNER=$(3) PORT_PATTERNS='$(MODEL_CHECK_PORTS_$(2))' VIEW_WORK=$(VIEW_WORK) \
  PORT_DELAYS='max min' MODE_SDC=constraints/fvp_$(2).sdc VIEW_SDC=$(FINAL_DIR)/$(4)_$(2)_$(3).sdc \
  VIEW_SPEF=$(FINAL_DIR)/fvp_$(3).spef BLOCK_LEF=$(FINAL_DIR)/fvp.lef BLOCK_NETLIST=$(FINAL_DIR)/fvp.v \
  MODEL_LIB=$(MODEL_LIB_DIR)/fvp_$(2)_$(3).lib

# $(call port_timing_rules,GRADE,MODE,CORNER)
define port_timing_rules
$(VIEW_WORK)/ports_block_$(1)_$(2)_$(3).tsv $(MODEL_CHECK_DIR)/ports_model_$(1)_$(2)_$(3).tsv: \
  private CORE_PERIOD_PS = $(GRADE_PERIOD_$(1))
$(VIEW_WORK)/ports_block_$(1)_$(2)_$(3).tsv: $(FINAL_DIR)/fvp_$(3).spef $(FINAL_DIR)/$(GRADE_NAME_$(1))_$(2)_$(3).sdc \
    flow/port_timing.tcl flow/min_period.tcl flow/view_session.tcl $(TIMING_SCRIPTS)
	export $(call PORT_TIMING_ENV,block,$(2),$(3),$(GRADE_NAME_$(1))) PORT_TIMING=$$@ \
	  MIN_PERIODS=$(VIEW_WORK)/periods_block_$(1)_$(2)_$(3).tsv && \
	  $$(call view_run,$(PNR),flow/port_timing.tcl,$(VIEW_WORK)/ports_block_$(1)_$(2)_$(3).log)
$(MODEL_CHECK_DIR)/ports_model_$(1)_$(2)_$(3).tsv: $(MODEL_LIB_DIR)/fvp_$(2)_$(3).lib \
    $(FINAL_DIR)/$(GRADE_NAME_$(1))_$(2)_$(3).sdc $(FINAL_DIR)/fvp.lef $(FINAL_DIR)/fvp.v flow/port_timing.tcl $(TIMING_SCRIPTS)
	mkdir -p $(MODEL_CHECK_DIR) && export $(call PORT_TIMING_ENV,model,$(2),$(3),$(GRADE_NAME_$(1))) PORT_TIMING=$$@ \
	  TOP_NETLIST=$(MODEL_CHECK_DIR)/fvp_top_$(1)_$(2)_$(3).v TOP_SDC=$(MODEL_CHECK_DIR)/fvp_top_$(1)_$(2)_$(3).sdc && \
	  $$(call view_run,$(OPENROAD),flow/port_timing.tcl,$(MODEL_CHECK_DIR)/ports_model_$(1)_$(2)_$(3).log)
endef
$(foreach grade,$(GRADES),$(foreach view,$(MODEL_VIEWS),\
  $(eval $(call port_timing_rules,$(grade),$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view)))))))
MODEL_CHECKS = $(foreach grade,$(GRADES),$(addprefix $(grade)_,$(MODEL_VIEWS)))

# The minimum period of each clock in a view must be the block's own at each grade, which the
# block side of the check finds with the grade's constraints, and at SS no longer than the grade's
# clk_core period, so that a top at either grade reads no period violation at the clock pin.
MIN_PERIOD_TOLERANCE_PS = 1
PERIOD_LIMIT_VIEWS = func_SS
# $(call period_check,GRADE,VIEW)
period_check = $(PYTHON) scripts/check_min_period.py --view $(MODEL_LIB_DIR)/fvp_$(2).lib \
  --block $(VIEW_WORK)/periods_block_$(1)_$(2).tsv --label $(1)_$(2) --tolerance $(MIN_PERIOD_TOLERANCE_PS) \
  $(if $(filter $(2),$(PERIOD_LIMIT_VIEWS)),--limit clk_core=$(GRADE_PERIOD_$(1))) || status=1;

timing-model-check: $(foreach check,$(MODEL_CHECKS),$(VIEW_WORK)/ports_block_$(check).tsv \
    $(MODEL_CHECK_DIR)/ports_model_$(check).tsv)
	@status=0; for check in $(MODEL_CHECKS); do \
	  $(PYTHON) scripts/compare_port_timing.py --block $(VIEW_WORK)/ports_block_$$check.tsv \
	    --model $(MODEL_CHECK_DIR)/ports_model_$$check.tsv --label "$$check" --config $(CROSSING_CONFIG) \
	    --share $(MODEL_CHECK_SHARE) --table $(MODEL_CHECK_DIR)/ports_$$check.txt || status=1; \
	done; $(foreach grade,$(GRADES),$(foreach view,$(MODEL_VIEWS),$(call period_check,$(grade),$(view)))) \
	exit $$status

# layout stream
$(FINAL_DIR)/gds.sha256: $(LAYOUT_DIR)/7_eco.odb layout-force
	@$(call layout_stamp,$@,flow/stream_gds.py $(LAYOUT_DIR)/7_eco.def $(STREAM_LEFS) $(STREAM_GDS),\
	  $(GDS_ALLOW_EMPTY))
$(FINAL_DIR)/fvp.gds: $(FINAL_DIR)/gds.sha256
	$(PYTHON_EXE) flow/stream_gds.py --def $(LAYOUT_DIR)/7_eco.def --top fvp \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }

# picture of the routed layout, drawn by OpenROAD from the DEF
$(FINAL_DIR)/picture.sha256: $(LAYOUT_DIR)/7_eco.odb layout-force
	@$(call layout_stamp,$@,flow/route_picture.tcl flow/libraries.tcl $(LAYOUT_DIR)/7_eco.def,)
$(FINAL_DIR)/fvp.png: $(FINAL_DIR)/picture.sha256
	env $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/7_eco.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) flow/route_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }

# placement by unit for the run records, drawn from the routed DEF
$(FINAL_DIR)/fvp_units.png: $(LAYOUT_DIR)/7_eco.odb flow/unit_picture.py
	mkdir -p $(VIEW_WORK) && $(PYTHON_EXE) flow/unit_picture.py --def $(LAYOUT_DIR)/7_eco.def --lef $(STREAM_LEFS) \
	  --output $@ > $(VIEW_WORK)/units.txt && cat $(VIEW_WORK)/units.txt

# small picture for the README, committed with its generator (make doc-picture)
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/7_eco.odb
	env $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/7_eco.def PICTURE=doc/fvp_layout.png PICTURE_WIDTH=320 \
	  $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) flow/route_picture.tcl > $(FINAL_DIR)/doc_picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/doc_picture.log; exit 1; }
