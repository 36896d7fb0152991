# sgm_top flow targets

REV ?= full
TOP_WORK = build/sgm_top/$(REV)
TOP_RESULTS = $(TOP_WORK)/results
TOP_REPORTS = $(TOP_WORK)/reports
TOP_VIEWS = build/sgm_face/$(REV)/views
TOP_CORES ?= 8

# Run ORFS on the top
# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so both are given here on make's command line.
# DFFHQx4 has no scan twin. With the platform's track script the short outline's M4 tracks started 6 nm off the
# full outline's, and every west and east pin of the short top with them.
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sgm_top/config.mk REV=$(REV) \
	WORK_HOME=$(TOP_WORK) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_WORK)/logs \
	REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' MAKE_TRACKS=flow/sgm_top/tracks.tcl

# Partition database for the views
# The most advanced stage of the partition's own run wins; FACE_DB= on the command line overrides it.
TOP_FACE_STAGES = 6_final 5_route 4_cts 3_place 3_5_place_dp 3_3_place_gp 2_floorplan
FACE_DB ?= $(firstword $(foreach stage,$(TOP_FACE_STAGES),$(wildcard build/sgm_face/$(REV)/results/$(stage).odb)))

.PHONY: top-abstract-face top-synth top-floorplan top-place top-congestion top-cts top-route top-route-eco top-route-spacing top-final top-clean

# Partition views, one openroad session a corner
top-abstract-face: $(TOP_VIEWS)/sgm_face_slow.lib $(TOP_VIEWS)/sgm_face_fast.lib $(TOP_VIEWS)/sgm_face_typical.lib

$(TOP_VIEWS)/sgm_face_%.lib: $(FACE_DB) flow/sgm_top/views.tcl flow/common/timing_view.tcl constraints/sgm_face.func.sdc
	@test -n "$(FACE_DB)" || { echo "top-abstract-face: no partition database under build/sgm_face/$(REV)/results"; exit 1; }
	$(TOP_FLOW) run RUN_SCRIPT=flow/sgm_top/views.tcl RUN_LOG_NAME_STEM=views_$* \
		FACE_DB=$(FACE_DB) VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS)

$(TOP_VIEWS)/sgm_face.lef: $(TOP_VIEWS)/sgm_face_slow.lib

# Synthesis with the partition as a black box
# ORFS does not track the views, so new views start the top again from synthesis.
top-synth: top-abstract-face $(TOP_VIEWS)/sgm_face.lef
	@if [ -f $(TOP_RESULTS)/1_2_yosys.v ] && [ -n "$$(find $(TOP_VIEWS) -name 'sgm_face*' -newer $(TOP_RESULTS)/1_2_yosys.v)" ]; then \
		echo "top-synth: partition views changed, synthesizing again"; $(TOP_FLOW) clean_synth; fi
	$(TOP_FLOW) synth
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	@awk '/^=== design hierarchy ===/ { hierarchy = 1 } \
		/^=== sgm_top ===/ { top = 1; next } /^=== / { top = 0 } \
		top && $$NF == "sgm_face" && $$1 ~ /^[0-9]+$$/ { faces = $$1 } \
		hierarchy && $$NF == "sgm_top" { total = $$1 } \
		END { printf "top-synth: %d cells of the top'"'"'s own logic (%d with the %d partitions)\n", total - faces, total, faces }' \
		$(TOP_REPORTS)/synth_stat.txt | tee $(TOP_REPORTS)/top_cells.txt

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=flow/sgm_top/place_report.tcl RUN_LOG_NAME_STEM=place_report

# Global route of the placed top for channel congestion
top-congestion: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/sgm_top/congestion.tcl RUN_LOG_NAME_STEM=congestion

# Clock tree, routing and finishing
# The tree and its balance are the flow's stage 4_1; the scan chains and the repairs follow in a session of
# their own (flow/sgm_top/cts_repair.tcl), whose database the flow's copy step would not take, so make copies it.
top-cts: top-place
	$(TOP_FLOW) SGM_STAGE=backend do-4_1_cts
	$(TOP_FLOW) SGM_STAGE=backend run RUN_SCRIPT=flow/sgm_top/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	cp $(TOP_RESULTS)/4_2_cts_repair.odb $(TOP_RESULTS)/4_cts.odb

# The top's global route is its own script (flow/sgm_top/global_route.tcl), and the detailed route is the
# flow's. The route ECO (flow/sgm_top/route_eco.tcl) balances the clock branches on extracted
# wires in one session and applies the new flavours to a fresh copy of the routed database in another,
# with the fill, in place of the flow's fill step.
top-route: top-cts
	$(TOP_FLOW) SGM_STAGE=backend run RUN_SCRIPT=flow/sgm_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_FLOW) SGM_STAGE=backend do-5_2_route
	$(MAKE) --no-print-directory top-route-eco REV=$(REV)

top-route-eco:
	rm -f $(TOP_RESULTS)/5_3_clock_swaps.tcl
	$(TOP_FLOW) SGM_STAGE=backend run RUN_SCRIPT=flow/sgm_top/route_eco.tcl RUN_LOG_NAME_STEM=5_3_route_eco
	$(TOP_FLOW) SGM_STAGE=backend run RUN_SCRIPT=flow/sgm_top/route_eco_apply.tcl RUN_LOG_NAME_STEM=5_3_route_eco_apply
	$(TOP_FLOW) SGM_STAGE=backend do-5_route do-5_route.sdc

# A trial of the slew class: the nets over the slew thresholds routed again with a wider M7 spacing, on the
# apply session's database. Its detailed route did not converge, so top-route-eco does not run it.
top-route-spacing:
	$(TOP_FLOW) SGM_STAGE=backend run RUN_SCRIPT=flow/sgm_top/route_eco_spacing.tcl RUN_LOG_NAME_STEM=5_3_route_eco_spacing
	cp $(TOP_RESULTS)/5_3_spacing.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) SGM_STAGE=backend do-5_route.sdc

# The stages run without the flow's own dependencies: those count the hook scripts by date, and a hook edited
# after the floorplan made the flow's finish target build the top again from the floorplan on (tenth pass).
top-final: top-route
	$(TOP_FLOW) SGM_STAGE=backend do-finish
	$(TOP_FLOW) SGM_STAGE=backend do-gds

# ORFS does not track the hook scripts either: after editing one, run top-clean.
top-clean:
	rm -rf $(TOP_WORK)
