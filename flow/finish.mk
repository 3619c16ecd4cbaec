FINAL_DIR ?= build/fvp/final
PYTHON_EXE ?= python3

# settings by stage
CTS_THREADS = 8
ROUTE_THREADS = 8
ECO_THREADS = 8
VIEW_THREADS = 8
VIEW_CORNERS = SS TT FF
CTS_HOOK ?= $(wildcard tools/cts_hook.tcl)
ROUTE_HOOK ?= $(wildcard tools/route_hook.tcl)
ROUTED_HOOK ?= $(wildcard tools/routed_hook.tcl)
ECO_HOOK ?= $(wildcard tools/eco_hook.tcl)
FINISH_HOOK ?= $(wildcard tools/finish_hook.tcl)
FINISH_ENV = CTS_HOOK=$(CTS_HOOK) ROUTE_HOOK=$(ROUTE_HOOK) ROUTED_HOOK=$(ROUTED_HOOK) \
  ECO_HOOK=$(ECO_HOOK) FINISH_HOOK=$(FINISH_HOOK) FINAL_DIR=$(FINAL_DIR) \
  MODEL_SDC=$(FINAL_DIR)/fvp_model.sdc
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

.PHONY: cts route eco finish gds views picture

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_final.odb
eco: $(LAYOUT_DIR)/7_eco.odb
finish: gds views picture
gds: $(FINAL_DIR)/fvp.gds
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/fvp_$(corner).lib) $(FINAL_DIR)/fvp.lef $(FINAL_DIR)/fvp.v \
  $(FINAL_DIR)/fvp.sdc
picture: $(FINAL_DIR)/fvp.png

# clock tree and repair at both corners
$(LAYOUT_DIR)/5_cts.sha256: $(LAYOUT_DIR)/4_place.odb layout-force
	@$(call layout_stamp,$@,flow/cts.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/4_place.odb $(CTS_HOOK),$(ROUTING_SETTINGS))
$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha256
	export $(FINISH_ENV) && $(call layout_run,5_cts,flow/cts.tcl,$(CTS_THREADS))

# global and detailed route, fill
$(LAYOUT_DIR)/6_final.sha256: $(LAYOUT_DIR)/5_cts.odb layout-force
	@$(call layout_stamp,$@,flow/route.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/5_cts.odb $(ROUTE_HOOK) $(ROUTED_HOOK),\
	  $(ROUTING_SETTINGS))
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256
	export $(FINISH_ENV) && $(call layout_run,6_final,flow/route.tcl,$(ROUTE_THREADS))

# repair of the last violations on the extracted route
$(LAYOUT_DIR)/7_eco.sha256: $(LAYOUT_DIR)/6_final.odb layout-force
	@$(call layout_stamp,$@,flow/eco.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef \
	  $(ECO_HOOK),$(ROUTING_SETTINGS))
$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.sha256
	export $(FINISH_ENV) && $(call layout_run,7_eco,flow/eco.tcl,$(ECO_THREADS))

# constraints of the routed design, and a copy without driving cells for the timing views
$(FINAL_DIR)/fvp.sdc: $(LAYOUT_DIR)/7_eco.odb
	mkdir -p $(FINAL_DIR) && cp $(LAYOUT_DIR)/7_eco.sdc $@
$(FINAL_DIR)/fvp_model.sdc: $(FINAL_DIR)/fvp.sdc
	grep -v '^set_driving_cell' $< > $@

# parasitics and timing view of each corner, in a session of its own; the typical corner's
# session also writes the abstract and the netlist
$(FINAL_DIR)/fvp_%.sha256: $(LAYOUT_DIR)/7_eco.odb $(FINAL_DIR)/fvp_model.sdc layout-force
	@$(call layout_stamp,$@,flow/finish.tcl $(TIMING_SCRIPTS) $(LAYOUT_DIR)/7_eco.odb $(FINAL_DIR)/fvp_model.sdc \
	  $(FINISH_HOOK),$*)
$(FINAL_DIR)/fvp_%.lib: $(FINAL_DIR)/fvp_%.sha256
	export $(FINISH_ENV) CORNER=$* && $(call layout_run,8_views_$*,flow/finish.tcl,$(VIEW_THREADS))
$(FINAL_DIR)/fvp.lef $(FINAL_DIR)/fvp.v: $(FINAL_DIR)/fvp_TT.lib ;
.PRECIOUS: $(FINAL_DIR)/fvp_%.sha256 $(FINAL_DIR)/fvp_%.lib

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

# small picture for the README, committed with its generator (make doc-picture)
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/7_eco.odb
	env $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/7_eco.def PICTURE=doc/fvp_layout.png PICTURE_WIDTH=320 \
	  $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) flow/route_picture.tcl > $(FINAL_DIR)/doc_picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/doc_picture.log; exit 1; }
