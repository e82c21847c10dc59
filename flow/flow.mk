FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT ?= build
# Placement and routing differ with the thread count, so it is pinned per
# level. The forward unit is the long pole of make signoff and takes eight
# threads beside the engine's four.
FLOW_CORES_plane_engine ?= 4
FLOW_CORES_forward_unit ?= 8
PARTITIONS = plane_engine forward_unit

FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_REPO := $(abspath $(dir $(FLOW_MAKEFILE))/..)
FLOW_BUILD = $(abspath $(BUILD_ROOT))
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/$(1)/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_REPO)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/orfs \
	BUILD_ROOT=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_CORES_$(1)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

STAGE_REPORT = $(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/flow/report_stage.tcl \
	REPORT_STAGE=$(2) RUN_LOG_NAME_STEM=report_$(2)
VIEW_CORNERS = slow typ fast

.PHONY: $(foreach level,$(PARTITIONS),synth-$(level) floorplan-$(level) place-$(level) abstract-$(level) cts-$(level) grt-$(level) route-$(level) final-$(level) views-$(level) handoff-$(level) check-$(level) clean-$(level))

# STAGES
$(addprefix synth-,$(PARTITIONS)): synth-%:
	$(call ORFS,$*) synth
	python3 $(FLOW_REPO)/flow/synth_report.py $(call ORFS_REPORTS,$*)/synth_stat.txt \
		--output $(FLOW_BUILD)/$*/synth_cells.txt

$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: synth-%
	python3 $(FLOW_REPO)/flow/floorplan.py $* \
		--synth-stat $(call ORFS_REPORTS,$*)/synth_stat.txt \
		--output $(FLOW_BUILD)/$*
	$(call ORFS,$*) floorplan

$(addprefix place-,$(PARTITIONS)): place-%: floorplan-%
	$(call ORFS,$*) place
	$(call STAGE_REPORT,$*,3_place)

$(addprefix cts-,$(PARTITIONS)): cts-%: place-%
	$(call ORFS,$*) cts
	$(call STAGE_REPORT,$*,4_cts)

$(addprefix grt-,$(PARTITIONS)): grt-%: cts-%
	$(call ORFS,$*) grt
	$(call STAGE_REPORT,$*,5_1_grt)

$(addprefix route-,$(PARTITIONS)): route-%: grt-%
	$(call ORFS,$*) route

$(addprefix final-,$(PARTITIONS)): final-%: route-%
	$(call ORFS,$*) finish
	$(call STAGE_REPORT,$*,6_final)

# The flow's final report, GDS merge and views of an ECO variant from its
# 6_1_fill.odb and 6_1_fill.sdc.
define FINISH_VARIANT
$(call ORFS,$(1)) FLOW_VARIANT=$(2) do-6_report
$(call ORFS,$(1)) FLOW_VARIANT=$(2) $(FLOW_BUILD)/orfs/objects/asap7/$(1)/$(2)/klayout.lyt
$(call ORFS,$(1)) FLOW_VARIANT=$(2) do-gds-merged
cp $(FLOW_BUILD)/orfs/results/asap7/$(1)/$(2)/6_1_merged.gds $(FLOW_BUILD)/orfs/results/asap7/$(1)/$(2)/6_final.gds
cp $(FLOW_BUILD)/orfs/results/asap7/$(1)/$(2)/6_1_fill.sdc $(FLOW_BUILD)/orfs/results/asap7/$(1)/$(2)/6_final.sdc
$(call ORFS,$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(FLOW_REPO)/flow/report_stage.tcl \
	REPORT_STAGE=6_final REPORT_NAME=$(2) RUN_LOG_NAME_STEM=report_$(2)
$(foreach corner,$(VIEW_CORNERS),$(call ORFS,$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(FLOW_REPO)/flow/write_views.tcl \
	VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner) &&) true
endef

# Timing ECO on the routed database, as the variant eco.
ECO_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/$(1)/eco
$(addprefix eco-,$(PARTITIONS)): eco-%: final-%
	$(call ORFS,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_REPO)/flow/eco.tcl \
		ECO_SOURCE=$(FLOW_BUILD)/orfs/results/asap7/$*/base RUN_LOG_NAME_STEM=6_eco
	$(call FINISH_VARIANT,$*,eco)

# ECO pixel_ready on the forward unit's timing ECO layout, which make
# eco-forward_unit writes, as the variant pixel_ready, with the setup that its
# whole route leaves repaired by threshold flavors on the routed wires. The
# ECO's RTL is synthesized in the same variant, as the netlist that the layout
# is proved equal to.
.PHONY: synth-pixel-ready pixel-ready-forward_unit
synth-pixel-ready: eco-rtl
	$(call ORFS,forward_unit) FLOW_VARIANT=pixel_ready synth \
		VERILOG_FILES="$$(python3 $(FLOW_REPO)/flow/rtl_files.py $(FLOW_BUILD)/eco/pixel_ready/rtl forward_unit)"

pixel-ready-forward_unit: synth-pixel-ready
	$(call ORFS,forward_unit) FLOW_VARIANT=pixel_ready run RUN_SCRIPT=$(FLOW_REPO)/eco/forward_unit_pixel_ready.tcl \
		ECO_SOURCE=$(call ECO_RESULTS,forward_unit) RUN_LOG_NAME_STEM=6_eco
	$(call ORFS,forward_unit) FLOW_VARIANT=pixel_ready run RUN_SCRIPT=$(FLOW_REPO)/flow/setup_vt_swap.tcl \
		RUN_LOG_NAME_STEM=6_eco_vt_swap
	$(call FINISH_VARIANT,forward_unit,pixel_ready)

# The ECO's routing check must fail on a copy of the forward unit's ECO layout
# in which one M3 wire is drawn 5 nm past the corner of another net's wire,
# one track over; this target succeeds only if it does.
ECO_CHECK_SOURCE ?= $(call ECO_RESULTS,forward_unit)/6_1_fill.odb
.PHONY: eco-route-check-negative
eco-route-check-negative:
	mkdir -p $(FLOW_BUILD)/negative
	openroad -python -exit $(FLOW_REPO)/flow/corner_spacing_negative.py $(ECO_CHECK_SOURCE) \
		$(FLOW_BUILD)/negative/6_1_fill_corner.odb > $(FLOW_BUILD)/negative/corner.log 2>&1
	printf 'read_db %s\nsource %s\n' $(FLOW_BUILD)/negative/6_1_fill_corner.odb \
		$(FLOW_REPO)/flow/eco_route_check.tcl > $(FLOW_BUILD)/negative/route_check.tcl
	! env REPORTS_DIR=$(FLOW_BUILD)/negative ECO_ROUTE_REPAIRS=0 openroad -no_init -no_splash -exit \
		-threads $(FLOW_CORES_forward_unit) $(FLOW_BUILD)/negative/route_check.tcl \
		> $(FLOW_BUILD)/negative/route_check.log 2>&1
	grep "FLW-0987] Corner Spacing on M3 " $(FLOW_BUILD)/negative/route_check.log
	grep "FLW-0984" $(FLOW_BUILD)/negative/route_check.log

# Hand-off views: LEF, and Liberty for each corner in a session of its own.
$(addprefix views-,$(PARTITIONS)): views-%: final-%
	$(foreach corner,$(VIEW_CORNERS),$(call ORFS,$*) run RUN_SCRIPT=$(FLOW_REPO)/flow/write_views.tcl \
		VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner) &&) true

# Placement-stage abstracts let the top be floorplanned and placed before the
# partitions are routed; the slow view only, one corner a run.
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	$(call ORFS,$*) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow

# HAND-OFF
# A partition's set, copied from a finished run and never rebuilt here:
# layout, abstract, timing views at SS, TT and FF, netlist, parasitics and the
# constraints of both modes. The kit has one RC set, so the flow extracts one
# SPEF, which serves every corner. The forward unit stands as its ECO pixel_ready.
HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_VARIANT_plane_engine = base
HANDOFF_VARIANT_forward_unit = pixel_ready
HANDOFF_SOURCE = $(FLOW_BUILD)/orfs/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))

$(addprefix handoff-,$(PARTITIONS)): handoff-%:
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp $(call HANDOFF_SOURCE,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call HANDOFF_SOURCE,$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp $(call HANDOFF_SOURCE,$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	cp $(call HANDOFF_SOURCE,$*)/$*.lef \
		$(foreach corner,$(VIEW_CORNERS),$(call HANDOFF_SOURCE,$*)/$*_$(corner).lib) \
		$(FLOW_REPO)/constraints/$*_func.sdc $(FLOW_REPO)/constraints/$*_shift.sdc $(HANDOFF)/$*/

$(addprefix check-,$(PARTITIONS)): check-%: place-%
	python3 $(FLOW_REPO)/scripts/check_floorplan.py $* --stage place --build-root $(FLOW_BUILD)

$(addprefix clean-,$(PARTITIONS)): clean-%:
	$(call ORFS,$*) clean_all
	rm -rf $(FLOW_BUILD)/$*

# CONTINUOUS INTEGRATION
# Slow-corner views from the earliest databases that CI builds, so that the
# top can be synthesized against its partitions without placing them.
.PHONY: ci-abstracts
ci-abstracts:
	$(call ORFS,plane_engine) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(MAKE) -f $(FLOW_MAKEFILE) floorplan-forward_unit BUILD_ROOT=$(BUILD_ROOT)
	$(call ORFS,forward_unit) do-generate_abstract ABSTRACT_SOURCE=2_floorplan CORNERS=slow

# The engine through global placement, then the floorplan, scan, constraint,
# macro and supply checks on that database.
.PHONY: ci-flow
# With wrapped operators the database has untimed operator modules until the
# resizer picks their architecture, so the checks read the detailed placement.
ci-flow: place-plane_engine
	python3 $(FLOW_REPO)/scripts/check_floorplan.py plane_engine --stage place --build-root $(FLOW_BUILD)

# The floorplan check must fail on a configuration that lets the engine route
# on M7; this target succeeds only if it does.
.PHONY: check-floorplan-negative
check-floorplan-negative:
	mkdir -p $(FLOW_BUILD)/negative
	sed 's#^include .*common.mk#include $(FLOW_REPO)/flow/common.mk\nexport MAX_ROUTING_LAYER = M7#' \
		$(FLOW_REPO)/flow/plane_engine/config.mk > $(FLOW_BUILD)/negative/config.mk
	! python3 $(FLOW_REPO)/scripts/check_floorplan.py plane_engine --stage place \
		--build-root $(FLOW_BUILD) --config $(FLOW_BUILD)/negative/config.mk \
		> $(FLOW_BUILD)/negative/check.log 2>&1
	grep "^FAIL routing layers" $(FLOW_BUILD)/negative/check.log

# The final check must fail on a copy of the engine's finished database in
# which one signal wire is lifted to M7; this target succeeds only if it does.
.PHONY: check-final-negative
check-final-negative:
	mkdir -p $(FLOW_BUILD)/negative
	openroad -python -exit $(FLOW_REPO)/scripts/routed_layout.py lift \
		$(FLOW_BUILD)/orfs/results/asap7/plane_engine/base/6_final.odb \
		$(FLOW_BUILD)/negative/6_final_m7.odb --layer M7 > $(FLOW_BUILD)/negative/lift.log 2>&1
	! python3 $(FLOW_REPO)/scripts/check_floorplan.py plane_engine --stage final \
		--build-root $(FLOW_BUILD) --odb $(FLOW_BUILD)/negative/6_final_m7.odb --work $(FLOW_BUILD)/negative \
		> $(FLOW_BUILD)/negative/check_final.log 2>&1
	grep "^FAIL signal wire layers" $(FLOW_BUILD)/negative/check_final.log

# An including makefile keeps its own default goal.
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
