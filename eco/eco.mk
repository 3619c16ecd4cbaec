# Kept from release 1.4, which builds with it at commit d2b4695. The Makefile no longer includes it.
# release 1.4: hresetn at the bus's input budget, as an ECO on release 1.3's routed database
# The frozen scripts read constraints/ by a fixed path, so the ECO stage and every view and check
# of the ECO run from a tree whose constraints/ is the patched copy and whose other entries link
# to the project. Sign-off judges the ECO with build/eco as its build folder.
ECO_BUILD = build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_FINAL = $(ECO_BUILD)/final
ECO_START = build/fvp/layout
ECO_PATCH = eco/hresetn_budget.patch
ECO_STAGE_THREADS = 8
# the views and checks run three sessions at a time, of 4 threads each
ECO_JOBS = 3
ECO_TREE_LINKS = Makefile flow scripts tools rtl tb tests model views signoff eco runs design.json design_1g2.json
ECO_CONFIGS = fvp_eco fvp_eco_1g2

# files of release 1.3's build that the ECO keeps as they are: the synthesized netlist for
# equivalence, and the floorplan, placement and scan chains for the floorplan check and the
# planted faults
ECO_KEPT_LAYOUT = 1_floorplan.def 4_place.def 4_place.odb 4_place.v 5_cts.odb scan_chains.tsv

.PHONY: eco-tree eco-stage eco-finish eco-checks eco-signoff eco-config

# the ECO's views and checks, made in the tree with the ECO's folders; the routed database and the
# kept stages are never made there
ECO_MAKE = $(MAKE) --no-print-directory -j $(ECO_JOBS) -C $(ECO_TREE) LAYOUT_DIR=$(ECO_LAYOUT) FINAL_DIR=$(ECO_FINAL) \
  $(foreach stage,7_eco 4_place 5_cts,-o $(ECO_LAYOUT)/$(stage).odb)

ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

# tree with the patched constraints
eco-tree: $(ECO_TREE)/tree.done
$(ECO_TREE)/tree.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(LAYOUT_CONSTRAINTS),$(ECO_TREE_LINKS))
$(ECO_TREE)/tree.done: $(ECO_TREE)/tree.sha256
	rm -rf $(ECO_TREE)/constraints && cp -r constraints $(ECO_TREE)/
	patch -s -d $(ECO_TREE) -p1 < $(ECO_PATCH)
	for entry in $(ECO_TREE_LINKS); do ln -sfn $(CURDIR)/$$entry $(ECO_TREE)/$$entry; done
	ln -sfn $(CURDIR)/build $(ECO_TREE)/build
	touch $@

# the kept files, linked from release 1.3's build
$(ECO_LAYOUT)/kept.done: $(ECO_START)/7_eco.odb
	mkdir -p $(ECO_LAYOUT)
	for file in $(ECO_KEPT_LAYOUT); do ln -sfnr $(ECO_START)/$$file $(ECO_LAYOUT)/$$file; done
	ln -sfnr $(SYNTH_OUT) $(ECO_BUILD)/synth
	touch $@

# the ECO stage on the routed database, in the tree
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_MODES='$(LAYOUT_MODES)' ECO_START=$(ECO_START) \
  ECO_DIR=$(ECO_LAYOUT) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER)
eco-stage: $(ECO_LAYOUT)/7_eco.odb
$(ECO_LAYOUT)/7_eco.sha256: $(ECO_START)/7_eco.odb $(ECO_TREE)/tree.done layout-force
	@$(call layout_stamp,$@,eco/bus_reset.tcl flow/timing.tcl flow/libraries.tcl \
	  $(addprefix $(ECO_TREE)/,$(LAYOUT_CONSTRAINTS)) $(ECO_START)/7_eco.odb $(ECO_START)/7_eco.spef,\
	  $(ROUTING_SETTINGS) $(LAYOUT_MODES))
$(ECO_LAYOUT)/7_eco.odb: $(ECO_LAYOUT)/7_eco.sha256 $(ECO_LAYOUT)/kept.done
	start=$$(date +%s) && cd $(ECO_TREE) && env $(ECO_ENV) $(PNR) -exit -no_splash -threads $(ECO_STAGE_THREADS) \
	  -log $(ECO_LAYOUT)/7_eco.log eco/bus_reset.tcl > /dev/null \
	  || { rm -f $(ECO_LAYOUT)/7_eco.odb; tail -n 20 $(ECO_LAYOUT)/7_eco.log; exit 1; }; \
	  echo "7_eco $$(( $$(date +%s) - start )) s" > $(ECO_LAYOUT)/7_eco.time
	cat $(ECO_LAYOUT)/7_eco_reset_start.rpt $(ECO_LAYOUT)/7_eco_reset.rpt $(ECO_LAYOUT)/7_eco_summary.rpt

# GDS, hand-off views, pictures and timing by corner of the ECO's layout
eco-finish: $(ECO_LAYOUT)/7_eco.odb
	$(ECO_MAKE) finish corner-timing

# the project's own checks on the ECO's layout
eco-checks: eco-finish
	$(ECO_MAKE) -k timing-model-check layout-check scan-shift four-state vt-mix reset-budget port-paths

# both grades' sign-off of the ECO (make eco-signoff SIGNOFF_ARGS=--record renews their rows)
eco-signoff: eco-checks
	@status=0; for config in $(ECO_CONFIGS); do \
	  signoff run signoff/$$config.toml -j 12 -D build=$(ECO_BUILD) $(SIGNOFF_ARGS) --out build/signoff/$$config \
	  || status=1; \
	done; exit $$status

# the ECO's configurations read, and the patched constraints made, with no layout
eco-config: eco-tree
	@for config in $(ECO_CONFIGS); do signoff validate signoff/$$config.toml || exit 1; done

endif
