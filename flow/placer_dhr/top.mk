# Top-level implementation with OpenROAD-flow-scripts. BUILD_ROOT may point
# anywhere; the run lives in BUILD_ROOT/orfs and the floorplan plan in
# BUILD_ROOT/placer_dhr/plan.

FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT ?= build
# Placement differs with the thread count, so it is pinned. The top runs
# after its partitions, beside at most their sign-off of four jobs, and takes
# eleven threads from R18 on (eight in R13 to R17).
TOP_CORES ?= 11

TOP_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD = $(abspath $(BUILD_ROOT))
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/placer_dhr/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_REPO)/flow/placer_dhr/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs \
	BUILD_ROOT=$(TOP_BUILD) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_STAGE_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/report_stage.tcl \
	REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=report_$(1)

.PHONY: synth-placer_dhr floorplan-placer_dhr place-placer_dhr cts-placer_dhr grt-placer_dhr \
	route-placer_dhr final-placer_dhr eco-placer_dhr views-placer_dhr handoff-placer_dhr vdda-placer_dhr \
	check-placer_dhr clean-placer_dhr

synth-placer_dhr:
	$(TOP_ORFS) synth

floorplan-placer_dhr: synth-placer_dhr
	$(TOP_ORFS) floorplan

# The subsystem's own views for chip integration, one corner a session, from
# the ECO variant that stands as the top's layout.
TOP_VARIANT = pixel_ready
TOP_VIEWS = $(foreach corner,slow typ fast,$(TOP_ORFS) FLOW_VARIANT=$(1) FORWARD_UNIT_VARIANT=$(2) run \
	RUN_SCRIPT=$(TOP_REPO)/flow/write_views.tcl VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner) &&) true

views-placer_dhr: eco-placer_dhr
	$(call TOP_VIEWS,eco,eco)

# ECO pixel_ready changes the forward unit alone. The top's layout stays its
# timing ECO's, copied as the variant pixel_ready, whose GDS merges the
# forward unit's ECO layout and whose views read the forward unit's ECO
# views.
TOP_PIXEL_READY = $(TOP_BUILD)/orfs/results/asap7/placer_dhr/pixel_ready

.PHONY: pixel-ready-placer_dhr
pixel-ready-placer_dhr:
	rm -rf $(TOP_PIXEL_READY)
	mkdir -p $(TOP_PIXEL_READY) $(TOP_BUILD)/orfs/logs/asap7/placer_dhr/pixel_ready \
		$(TOP_BUILD)/orfs/reports/asap7/placer_dhr/pixel_ready
	cp $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc,$(TOP_ECO)/$(file)) \
		$(TOP_PIXEL_READY)/
	$(TOP_ORFS) FLOW_VARIANT=pixel_ready FORWARD_UNIT_VARIANT=pixel_ready \
		$(TOP_BUILD)/orfs/objects/asap7/placer_dhr/pixel_ready/klayout.lyt
	$(TOP_ORFS) FLOW_VARIANT=pixel_ready FORWARD_UNIT_VARIANT=pixel_ready do-gds-merged
	cp $(TOP_PIXEL_READY)/6_1_merged.gds $(TOP_PIXEL_READY)/6_final.gds
	$(call TOP_VIEWS,pixel_ready,pixel_ready)

# The subsystem's set for chip integration, copied from a finished run and
# never rebuilt here: the top's own files as for a partition, the PHY views,
# the notes that hold the budgets, and the same run's flat timing and
# exact-current IR reports.
TOP_HANDOFF = $(TOP_BUILD)/handoff/placer_dhr
TOP_FINAL = $(TOP_BUILD)/orfs/results/asap7/placer_dhr/$(TOP_VARIANT)

handoff-placer_dhr:
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)/flat_timing $(TOP_HANDOFF)/ir
	cp $(TOP_FINAL)/6_final.gds $(TOP_HANDOFF)/placer_dhr.gds
	cp $(TOP_FINAL)/6_final.v $(TOP_HANDOFF)/placer_dhr.v
	cp $(TOP_FINAL)/6_final.spef $(TOP_HANDOFF)/placer_dhr.spef
	cp $(TOP_FINAL)/placer_dhr.lef $(foreach corner,slow typ fast,$(TOP_FINAL)/placer_dhr_$(corner).lib) \
		$(TOP_REPO)/constraints/placer_dhr_func.sdc $(TOP_REPO)/constraints/placer_dhr_shift.sdc \
		$(TOP_REPO)/views/rx_phy.lef $(foreach corner,ss tt ff,$(TOP_REPO)/views/rx_phy_$(corner).lib) \
		$(TOP_REPO)/rtl/rx_phy.sv $(TOP_REPO)/doc/integration.rst $(TOP_REPO)/doc/interface.rst $(TOP_HANDOFF)/
	cp $(TOP_BUILD)/flat_timing/summary.txt $(TOP_HANDOFF)/flat_timing/
	$(foreach session,ss_func ss_shift tt_func tt_shift ff_func ff_shift ss_capture ff_capture,\
		cp $(TOP_BUILD)/flat_timing/$(session)/paths.rpt $(TOP_HANDOFF)/flat_timing/$(session)_paths.rpt &&) true
	$(foreach level,placer_dhr plane_engine forward_unit,\
		cp $(TOP_BUILD)/ir/$(level)/ir_exact.rpt $(TOP_HANDOFF)/ir/$(level).rpt &&) true

vdda-placer_dhr: floorplan-placer_dhr
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/placer_dhr/vdda_resistance.tcl \
		RUN_LOG_NAME_STEM=vdda_resistance

place-placer_dhr: floorplan-placer_dhr
	$(TOP_ORFS) place
	$(call TOP_STAGE_REPORT,3_place)

# The top's tree balances against the partitions' final views, so the
# partitions are finished first.
cts-placer_dhr: place-placer_dhr
	$(TOP_ORFS) cts
	$(call TOP_STAGE_REPORT,4_cts)

grt-placer_dhr: cts-placer_dhr
	$(TOP_ORFS) grt
	$(call TOP_STAGE_REPORT,5_1_grt)

route-placer_dhr: grt-placer_dhr
	$(TOP_ORFS) route

final-placer_dhr: route-placer_dhr
	$(TOP_ORFS) finish
	$(call TOP_STAGE_REPORT,6_final)

# Timing ECO on the routed database, as the variant eco, with the capture
# cycle's hold at the read pointer's synchronizer and the stations' control
# clock repaired after routing, which then takes the flow's final report and
# GDS merge.
TOP_ECO = $(TOP_BUILD)/orfs/results/asap7/placer_dhr/eco

# A detailed route that stops on a pin leaves a retry mark, and routes again
# in a new session: every net on the kept guides first, then once more on
# what that route left.
TOP_ECO_ARGS = FLOW_VARIANT=eco ECO_SOURCE=$(TOP_BUILD)/orfs/results/asap7/placer_dhr/base

eco-placer_dhr: final-placer_dhr
	rm -f $(TOP_ECO)/6_eco_route_retry
	$(TOP_ORFS) $(TOP_ECO_ARGS) run RUN_SCRIPT=$(TOP_REPO)/flow/placer_dhr/eco.tcl RUN_LOG_NAME_STEM=6_eco || \
	for attempt in 2 3; do \
		test -f $(TOP_ECO)/6_eco_route_retry || exit 1; \
		$(TOP_ORFS) $(TOP_ECO_ARGS) ECO_FULL_ROUTE=$$(test $$attempt -eq 2 && echo 1 || echo 0) \
			run RUN_SCRIPT=$(TOP_REPO)/flow/placer_dhr/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_eco_route_$$attempt && break; \
		test $$attempt -lt 3 || exit 1; \
	done
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_REPO)/flow/placer_dhr/capture_hold.tcl \
		RUN_LOG_NAME_STEM=6_eco_capture_hold
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_REPO)/flow/placer_dhr/station_clock.tcl \
		RUN_LOG_NAME_STEM=6_eco_station_clock
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco $(TOP_BUILD)/orfs/objects/asap7/placer_dhr/eco/klayout.lyt
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds-merged
	cp $(TOP_ECO)/6_1_merged.gds $(TOP_ECO)/6_final.gds
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_REPO)/flow/report_stage.tcl \
		REPORT_STAGE=6_final REPORT_NAME=eco RUN_LOG_NAME_STEM=report_eco

check-placer_dhr:
	python3 $(TOP_REPO)/scripts/check_top_floorplan.py --build-root $(TOP_BUILD)

clean-placer_dhr:
	$(TOP_ORFS) clean_all
	rm -rf $(TOP_BUILD)/placer_dhr
