LAYOUT_DIR ?= build/fvp/layout
LAYOUT_NETLIST ?= build/fvp/synth/fvp.v
LAYOUT_SDC ?= constraints/fvp_func.sdc
LAYOUT_THREADS ?= 4
PLACE_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

# settings by stage
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_ROUTING_LAYER = M4
PLACE_DENSITY = 0.60
PIN_VIEW = views/fvp_pins_1.0.csv
SCAN_CHAINS := $(shell sed -n 's/.*SCAN_CHAINS *= *\([0-9][0-9]*\).*/\1/p' rtl/fvp_pkg.sv)
PLACE_REPORT_HOOK ?= $(wildcard tools/place_report.tcl)
# Placement, the tree, routing and the ECO time every mode at once, each as sign-off reads it, and
# the settle mode for the paths that leave the bist-active registers.
LAYOUT_MODES = func bist shift settle

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) PLACE_DENSITY=$(PLACE_DENSITY) \
  SCAN_CHAINS=$(SCAN_CHAINS) PLACE_REPORT_HOOK=$(PLACE_REPORT_HOOK) PIN_VIEW=$(PIN_VIEW) \
  LAYOUT_MODES='$(LAYOUT_MODES)'
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc)

# A stage runs again only when the content of its inputs changes. Each stamp holds the sha256
# of the stage's inputs and settings, and is rewritten only when that sum changes.
# $(call layout_stamp,STAMP,FILES,SETTINGS)
layout_stamp = mkdir -p $(dir $(1)) && \
  { sha256sum $(2) && echo "$(3) $(PNR_VERSION) CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

# $(call layout_run,STAGE,SCRIPT,THREADS)
layout_run = start=$$(date +%s) && \
  env $(LAYOUT_ENV) $(PNR) -exit -no_splash -threads $(3) -log $(LAYOUT_DIR)/$(1).log $(2) > /dev/null \
  || { rm -f $(LAYOUT_DIR)/$(1).odb; tail -n 20 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/$(1).time

.PHONY: floorplan pdn scan place layout-check layout-force

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.png

$(LAYOUT_DIR)/1_floorplan.sha256: $(LAYOUT_NETLIST) layout-force
	@$(call layout_stamp,$@,flow/floorplan.tcl flow/libraries.tcl $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) $(PIN_VIEW),$(PLATFORM_DIR))
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_run,1_floorplan,flow/floorplan.tcl,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb layout-force
	@$(call layout_stamp,$@,flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb,)
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(call layout_run,2_pdn,flow/pdn.tcl,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/3_scan.sha256: $(LAYOUT_DIR)/2_pdn.odb layout-force
	@$(call layout_stamp,$@,flow/scan.tcl flow/scan_stitch.tcl flow/libraries.tcl $(LAYOUT_DIR)/2_pdn.odb,\
	  $(SCAN_CHAINS) $(PLACE_DENSITY))
$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.sha256
	$(call layout_run,3_scan,flow/scan.tcl,$(PLACE_THREADS))

$(LAYOUT_DIR)/4_place.sha256: $(LAYOUT_DIR)/3_scan.odb layout-force
	@$(call layout_stamp,$@,flow/place.tcl flow/libraries.tcl $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_CONSTRAINTS) \
	  flow/timing.tcl $(PLACE_REPORT_HOOK),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) \
	  $(PLACE_DENSITY) $(LAYOUT_MODES))
$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha256
	$(call layout_run,4_place,flow/place.tcl,$(PLACE_THREADS))

# picture of the placement, drawn by OpenROAD from the DEF
$(LAYOUT_DIR)/4_place.png: $(LAYOUT_DIR)/4_place.odb flow/picture.tcl
	env $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/4_place_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/4_place_picture.log; exit 1; }

# floorplan targets held against the placed design, and the scan chains as the clock tree stage
# stitched them again
layout-check: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/5_cts.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(LAYOUT_DIR)/4_place.def --chains $(LAYOUT_DIR)/scan_chains.tsv \
	  --platform $(PLATFORM_DIR) --settings flow/layout.mk --package rtl/fvp_pkg.sv

layout-force:
