# Hand-off targets

.PHONY: compare-pins

# Pin comparison of the two revisions
# Both levels are compared, and the target fails if either level lacks a routed database of either revision.
# The top keeps its west, east and north pins in place and its south pins in order. The partition keeps its north
# pins in place and its south pins in order; its side pins move with the short outline's SRAM rows (the
# specification's partition floorplan), and the rail clearance reorders neighbours among them, so they are not
# compared.
PIN_LEVELS = sgm_face sgm_top
PINS_KEPT_sgm_face = north
PINS_KEPT_sgm_top = west east north

compare-pins:
	@missing=0; \
	for level in $(PIN_LEVELS); do \
		for rev in full short; do \
			if [ ! -f build/$$level/$$rev/results/6_final.odb ]; then \
				echo "compare-pins: no database build/$$level/$$rev/results/6_final.odb"; missing=1; \
			fi; \
		done; \
	done; \
	if [ $$missing = 1 ]; then echo "compare-pins: FAIL, cannot run"; exit 1; fi
	@failed=""; \
	for level in $(PIN_LEVELS); do \
		echo "compare-pins: $$level"; \
		if [ $$level = sgm_face ]; then kept="$(PINS_KEPT_sgm_face)"; else kept="$(PINS_KEPT_sgm_top)"; fi; \
		PINS_FULL=build/$$level/full/results/6_final.odb PINS_SHORT=build/$$level/short/results/6_final.odb \
			PINS_KEPT="$$kept" openroad -exit -no_init -threads 1 -no_splash scripts/compare_pins.tcl || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "compare-pins: FAIL at$$failed"; exit 1; fi; \
	echo "compare-pins: PASS at both levels"

# Port timing table of each level
# The table is written next to its generator, in scripts/. PORT_ARGS passes options such as --db or --estimate.
PORT_LEVELS ?= sgm_face sgm_top
PORT_ARGS ?=

.PHONY: port-timing

port-timing:
	@failed=""; \
	for level in $(PORT_LEVELS); do \
		python3 scripts/port_timing.py $$level --rev $(REV) $(PORT_ARGS) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "port-timing: FAIL at$$failed"; exit 1; fi

# Hand-off views of each level
# Every corner's SPEF and Liberty and every mode's SDC come from a session of their own. The netlist, the abstract
# and the SDC are written with the slow corner. The top takes the partition views that it was built on along.
HANDOFF_DIR = build/handoff/$(REV)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_CORES ?= 3

handoff_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk REV=$(REV) \
	WORK_HOME=$(HANDOFF_DIR)/work/$(1) RESULTS_DIR=$(HANDOFF_DIR)/$(1) LOG_DIR=$(HANDOFF_DIR)/logs/$(1) \
	REPORTS_DIR=$(HANDOFF_DIR)/work/$(1)/reports OBJECTS_DIR=$(HANDOFF_DIR)/work/$(1)/objects NUM_CORES=$(HANDOFF_CORES) \
	RUN_SCRIPT=flow/common/handoff.tcl HANDOFF_DB=build/$(1)/$(REV)/results/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(1)

handoff_inputs = build/$(1)/$(REV)/results/6_final.odb build/$(1)/$(REV)/results/6_final.gds \
	$(if $(filter sgm_top,$(1)),$(TOP_VIEWS)/sgm_face.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/sgm_face_$(corner).lib))

handoff_outputs = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).spef $(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) \
	$(if $(filter sgm_top,$(1)),$(addprefix sgm_face_views/,sgm_face.lef $(foreach corner,$(HANDOFF_CORNERS),sgm_face_$(corner).lib)))

.PHONY: handoff handoff-sgm_face handoff-sgm_top

handoff: handoff-sgm_face handoff-sgm_top

handoff-sgm_face handoff-sgm_top: handoff-%:
	@for file in $(call handoff_inputs,$*); do \
		if [ ! -f $$file ]; then echo "handoff $*: no $$file, so $* has no routed database or views for REV=$(REV)"; \
			echo "handoff $*: FAIL, cannot run"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	cp build/$*/$(REV)/results/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_flow,$*) run RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_flow,$*) run RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_CORNER=slow HANDOFF_MODE=$$mode || exit 1; \
	done
	$(if $(filter sgm_top,$*),mkdir -p $(HANDOFF_DIR)/$*/sgm_face_views && \
		cp $(TOP_VIEWS)/sgm_face.lef $(TOP_VIEWS)/sgm_face_*.lib $(HANDOFF_DIR)/$*/sgm_face_views/)
	@missing=0; \
	for file in $(call handoff_outputs,$*); do \
		if [ ! -s $(HANDOFF_DIR)/$*/$$file ]; then echo "handoff $*: $$file was not written"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff $*: FAIL"; exit 1; fi; \
	echo "handoff $*: PASS, $(words $(call handoff_outputs,$*)) files in $(HANDOFF_DIR)/$*"; \
	ls -l $(HANDOFF_DIR)/$* $(if $(filter sgm_top,$*),$(HANDOFF_DIR)/$*/sgm_face_views)
