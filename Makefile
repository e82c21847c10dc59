# Placer-DHR: model, cases, bench, implementation and sign-off.

BUILD_ROOT ?= build
SIGNOFF_OUT = $(BUILD_ROOT)/signoff
LEVELS = plane_engine forward_unit placer_dhr

include flow/flow.mk
include flow/placer_dhr/top.mk

.PHONY: all model-test cases cases-check design-check xcheck bench bench-forward-ports mutants early ci signoff \
	scan scan-negative ir flat-timing flat-timing-negative shift-proof shift-proof-negative check-final \
	handoff handoff-negative \
	check-final-plane_engine check-final-forward_unit check-final-placer_dhr \
	signoff-plane_engine signoff-forward_unit signoff-placer_dhr \
	signoff-run-plane_engine signoff-run-forward_unit signoff-run-placer_dhr

all: model-test cases-check design-check bench

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# A case file that the generator writes and git does not hold fails too.
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; exit 1; }

design-check:
	python3 scripts/design_json.py --check

# ECO PIXEL_READY
# The frozen RTL stays in rtl/, so that make rebuilds the frozen layouts. The
# ECO's RTL is a copy with eco/forward_unit_pixel_ready.patch applied, which
# sign-off's ECO configurations read. The copy is written in a scratch folder
# and synchronized by content, so that an unchanged file keeps its date and the
# ECO's synthesis is not redone.
ECO_COPY = $(BUILD_ROOT)/eco/pixel_ready
ECO_PATCH = eco/forward_unit_pixel_ready.patch

.PHONY: eco-rtl
eco-rtl:
	rm -rf $(ECO_COPY).new
	mkdir -p $(ECO_COPY).new $(ECO_COPY)
	cp -r rtl $(ECO_COPY).new/rtl
	patch -d $(ECO_COPY).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	rsync -rc --delete $(ECO_COPY).new/ $(ECO_COPY)/
	rm -rf $(ECO_COPY).new

# SIGN-OFF
# Every level from its RTL to GDS, then the command at each level and the
# project's own scripts. The partitions are built side by side, each by a
# make of its own, since the flow's makefile does not run in parallel (with -j
# it asks for a stage's SDC before writing it). The engine's sign-off follows
# its flow while the forward unit's timing ECO runs. The top is built on both
# partitions' frozen views, beside the forward unit's ECO pixel_ready and its
# sign-off, and is then signed off with the forward unit's ECO layout. Each
# step goes on after a failure, so that one run lists every miss, and the
# target fails if any step failed.
SIGNOFF_SCRIPTS = scan scan-negative ir flat-timing flat-timing-negative shift-proof shift-proof-negative \
	check-final check-final-negative xcheck

signoff:
	status=0; \
	( $(MAKE) -k views-plane_engine; flow=$$?; $(MAKE) -k signoff-run-plane_engine || flow=1; exit $$flow ) & engine=$$!; \
	$(MAKE) -k eco-forward_unit || status=1; \
	wait $$engine || status=1; \
	( $(MAKE) -k pixel-ready-forward_unit && $(MAKE) -k signoff-run-forward_unit ) & forward=$$!; \
	$(MAKE) -k views-placer_dhr || status=1; \
	wait $$forward || status=1; \
	$(MAKE) -k pixel-ready-placer_dhr || status=1; \
	$(MAKE) -k signoff-run-placer_dhr || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

signoff-plane_engine: views-plane_engine
	$(MAKE) signoff-run-plane_engine

# The forward unit stands as its ECO pixel_ready, on its timing ECO.
signoff-forward_unit: eco-forward_unit
	$(MAKE) pixel-ready-forward_unit
	$(MAKE) signoff-run-forward_unit

# The top is built on the forward unit's timing ECO views, which its ECO
# target writes, and stands as its ECO pixel_ready.
signoff-placer_dhr: signoff-plane_engine signoff-forward_unit views-placer_dhr
	$(MAKE) pixel-ready-placer_dhr
	$(MAKE) signoff-run-placer_dhr

# The command alone, on the databases that stand.
signoff-run-plane_engine:
	signoff run signoff/plane_engine.toml -j 4 --record --out $(SIGNOFF_OUT)/plane_engine

signoff-run-forward_unit: eco-rtl
	signoff run signoff/forward_unit_pixel_ready.toml -j 4 --record --out $(SIGNOFF_OUT)/forward_unit

signoff-run-placer_dhr: eco-rtl
	signoff run signoff/placer_dhr_pixel_ready.toml -j 8 --record --out $(SIGNOFF_OUT)/placer_dhr

# One target a level, so that make -k checks every level after a failure.
check-final: check-final-plane_engine check-final-forward_unit check-final-placer_dhr

check-final-plane_engine check-final-forward_unit: check-final-%:
	python3 scripts/check_floorplan.py $* --stage final --build-root $(BUILD_ROOT) \
		--odb $(ORFS_RESULTS)/$*/$(VARIANT_$*)/6_final.odb

check-final-placer_dhr:
	python3 scripts/check_top_floorplan.py --stage final --build-root $(BUILD_ROOT) \
		--odb $(ORFS_RESULTS)/placer_dhr/$(VARIANT_placer_dhr)/6_final.odb

# FUNCTION
# The configurations that stand: the engine, and the forward unit and the top
# with ECO pixel_ready. The frozen configurations run by name as well.
CONFIGS = plane_engine forward_unit_pixel_ready placer_dhr_pixel_ready

bench: $(addprefix bench-,$(CONFIGS))

bench-%: eco-rtl
	signoff run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*.bench

# The forward unit's bench at its own ports is an extra bench, which sign-off's
# bench check does not run, so it is built and run here, on the ECO's RTL, each
# case in a run and log of its own. The kit's fakeram model ORs each write
# into the old word, so the copy writes the word alone, as sign-off's model
# does. The clock gate cell takes the four-state check's model. The design's
# file list names the ECO's copy under build/, which is read from BUILD_ROOT
# instead, so that a run in another build folder simulates the copy that its
# own eco-rtl wrote.
FORWARD_PORTS = $(BUILD_ROOT)/bench_forward_ports
FORWARD_JSON = designs/forward_unit_pixel_ready.json
FORWARD_CASES = forward_ports forward_next_frame forward_reset

bench-forward-ports: eco-rtl
	rm -rf $(FORWARD_PORTS)
	mkdir -p $(FORWARD_PORTS)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v > $(FORWARD_PORTS)/fakeram_256x128.v
	grep -q "<= *(wd_in) *;" $(FORWARD_PORTS)/fakeram_256x128.v
	files=$$(python3 -c "import json, re; print(' '.join(re.sub('^build/', '$(BUILD_ROOT)/', name) \
		for name in json.load(open('$(FORWARD_JSON)'))['files']))") && \
	ls $$files > /dev/null && \
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--x-initial unique --x-assign unique --top-module forward_unit_tb -Mdir $(FORWARD_PORTS)/obj \
		$$files tests/xcheck/ICGx1_ASAP7_75t_R.sv $(FORWARD_PORTS)/fakeram_256x128.v tb/forward_unit_tb.sv \
		> $(FORWARD_PORTS)/build.log 2>&1 || { tail -n 20 $(FORWARD_PORTS)/build.log; exit 1; }
	period=$$(python3 -c "import json; print(json.load(open('$(FORWARD_JSON)'))['clocks'][0]['period_ns'])") || exit 1; \
	failed=""; \
	for case in $(FORWARD_CASES); do \
		log=$(FORWARD_PORTS)/$$case.log; \
		timeout 60 $(FORWARD_PORTS)/obj/Vforward_unit_tb +verilator+seed+1 +case=$$case +period_ns=$$period \
			> $$log 2>&1; status=$$?; \
		cat $$log; \
		if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|readmem file not found" $$log && \
			[ "$$(grep -v '^- \|^ *$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "case $$case: pass"; \
		else \
			echo "case $$case: FAIL (exit status $$status, log $$log)"; \
			failed="$$failed $$case"; \
		fi; \
	done; \
	[ -z "$$failed" ] || { echo "bench-forward-ports failed:$$failed"; exit 1; }

mutants: $(addprefix mutants-,$(CONFIGS))

mutants-%: eco-rtl
	signoff run signoff/$*.toml --only mutants,coverage -j 4 --out $(SIGNOFF_OUT)/$*.mutants

# FOUR-STATE SIMULATION
# On the ECO's RTL, the design that stands.
xcheck: eco-rtl
	XCHECK_BUILD=$(BUILD_ROOT)/xcheck tests/xcheck/run.sh $(ECO_COPY)/rtl

# SCAN SHIFT
# Every chain of a level's final netlist is flushed in shift mode; the top
# runs with its partitions' netlists linked in.
ORFS_RESULTS = $(BUILD_ROOT)/orfs/results/asap7
ORFS_REPORTS_ROOT = $(BUILD_ROOT)/orfs/reports/asap7
# The database that stands at each level.
VARIANT_plane_engine = base
VARIANT_forward_unit = pixel_ready
VARIANT_placer_dhr = pixel_ready

scan: scan-plane_engine scan-forward_unit scan-placer_dhr

scan-plane_engine scan-forward_unit: scan-%:
	python3 scripts/scan_shift.py $* $(ORFS_RESULTS)/$*/$(VARIANT_$*)/6_final.v \
		--report $(ORFS_REPORTS_ROOT)/$*/base/scan_chains.rpt --build $(BUILD_ROOT)/scan/$*

scan-placer_dhr:
	python3 scripts/scan_shift.py placer_dhr $(ORFS_RESULTS)/placer_dhr/$(VARIANT_placer_dhr)/6_final.v \
		$(ORFS_RESULTS)/plane_engine/base/6_final.v $(ORFS_RESULTS)/forward_unit/$(VARIANT_forward_unit)/6_final.v \
		--build $(BUILD_ROOT)/scan/placer_dhr

# A chain cut in the middle must fail the flush.
scan-negative:
	! python3 scripts/scan_shift.py plane_engine $(ORFS_RESULTS)/plane_engine/base/3_place.odb \
		--break cut --build $(BUILD_ROOT)/scan/negative
	grep -q "^FAIL chain 0: .* shifted bits differ" $(BUILD_ROOT)/scan/negative/scan_shift.rpt

# STATIC IR WITH EXACT CURRENTS
# The partitions run first: the top charges each with the power its own run
# measured and adds its drop to the top's.
IR_BUILD = $(BUILD_ROOT)/ir

ir: ir-placer_dhr

# Standard cells draw the workload power that sign-off's run of the level
# writes per instance.
ir-plane_engine ir-forward_unit: ir-%:
	python3 scripts/ir_exact.py --odb $(ORFS_RESULTS)/$*/$(VARIANT_$*)/6_final.odb \
		--spef $(ORFS_RESULTS)/$*/$(VARIANT_$*)/6_final.spef \
		--instance-power $(SIGNOFF_OUT)/$*/power/instances.tsv --out $(IR_BUILD)/$*

ir-placer_dhr: ir-plane_engine ir-forward_unit
	python3 scripts/ir_exact.py --odb $(ORFS_RESULTS)/placer_dhr/$(VARIANT_placer_dhr)/6_final.odb \
		--spef $(ORFS_RESULTS)/placer_dhr/$(VARIANT_placer_dhr)/6_final.spef \
		--instance-power $(SIGNOFF_OUT)/placer_dhr/power/instances.tsv \
		--plan-dir $(BUILD_ROOT)/placer_dhr/plan \
		--liberty $(ORFS_RESULTS)/plane_engine/base/plane_engine_slow.lib \
		--liberty $(ORFS_RESULTS)/forward_unit/$(VARIANT_forward_unit)/forward_unit_slow.lib \
		--partition plane_engine=$(IR_BUILD)/plane_engine --partition forward_unit=$(IR_BUILD)/forward_unit \
		--out $(IR_BUILD)/placer_dhr

# FLAT TIMING
flat-timing:
	python3 scripts/flat_timing.py --results $(ORFS_RESULTS) --variant forward_unit=$(VARIANT_forward_unit) \
		--variant placer_dhr=$(VARIANT_placer_dhr) --out $(BUILD_ROOT)/flat_timing

# The judge must fail on saved logs that lack the hold records at SS, show
# negative hold at TT, carry an unreadable line or another session's record,
# or stop before the capture cycle's synchronizers are timed.
FLAT_NEGATIVE = $(BUILD_ROOT)/negative/flat_timing

flat-timing-negative:
	! python3 scripts/flat_timing.py --replay tests/cases/flat_timing_bad --out $(FLAT_NEGATIVE) > /dev/null
	grep -q "^PASS  setup all ss func: worst +12.0 ps" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  hold all ss func: not reported" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  hold all tt func: worst -5.0 ps" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  hold controls tt func: no slack" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  output tt func: unparsed line" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  output ss capture: slack record of corner ff" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  hold word_to_core ss capture: not reported" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  hold core_to_word ss capture: worst -30.0 ps" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  session ff capture: no hold path timed to" $(FLAT_NEGATIVE)/summary.txt
	grep -q "^FAIL  session tt shift: no log" $(FLAT_NEGATIVE)/summary.txt

# SHIFT EXCEPTION PROOF
# The hold check that shift mode cuts at the FIFO pointer synchronizers' D
# pins stands only if scan_en reaches their SE pins through buffers (or an
# even number of inverters) alone and the flops' next state ignores D with SE
# high; proved on the final netlist.
SHIFT_PROOF = python3 scripts/shift_exception_proof.py --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

shift-proof:
	$(SHIFT_PROOF) --netlist $(ORFS_RESULTS)/placer_dhr/$(VARIANT_placer_dhr)/6_final.v --report $(BUILD_ROOT)/shift_proof/report.txt

# The good test netlist must pass; the bad one, with an inverter and an AND
# gate in front of SE, must fail.
shift-proof-negative:
	$(SHIFT_PROOF) --netlist tests/cases/shift_proof_good.v --report $(BUILD_ROOT)/shift_proof/good.txt
	! $(SHIFT_PROOF) --netlist tests/cases/shift_proof_bad.v --report $(BUILD_ROOT)/shift_proof/bad.txt
	grep -q "^FAIL flop u_receive_fifo/u_read_pointer_sync/stage_first\[0\].* odd number of inverters" $(BUILD_ROOT)/shift_proof/bad.txt
	grep -q "^FAIL flop u_receive_fifo/u_read_pointer_sync/stage_first\[1\].* neither a buffer nor an inverter" $(BUILD_ROOT)/shift_proof/bad.txt

# HAND-OFF
# Every level's set from a finished run, then a check that no file of them is
# missing, empty or of the wrong format.
handoff: $(addprefix handoff-,$(LEVELS))
	python3 scripts/check_handoff.py $(BUILD_ROOT)/handoff

# The check must fail on a copy of the set with one file emptied and one
# removed; this target succeeds only if it does.
HANDOFF_NEGATIVE = $(BUILD_ROOT)/negative/handoff

handoff-negative:
	rm -rf $(HANDOFF_NEGATIVE)
	mkdir -p $(BUILD_ROOT)/negative
	cp -rs $(abspath $(BUILD_ROOT)/handoff) $(HANDOFF_NEGATIVE)
	rm $(HANDOFF_NEGATIVE)/forward_unit/forward_unit.spef $(HANDOFF_NEGATIVE)/placer_dhr/rx_phy_ff.lib
	touch $(HANDOFF_NEGATIVE)/forward_unit/forward_unit.spef
	! python3 scripts/check_handoff.py $(HANDOFF_NEGATIVE) > $(HANDOFF_NEGATIVE).log
	grep "^FAIL forward_unit/forward_unit.spef: empty" $(HANDOFF_NEGATIVE).log
	grep "^FAIL placer_dhr/rx_phy_ff.lib: missing" $(HANDOFF_NEGATIVE).log
	grep "^FAIL hand-off set: 2 of " $(HANDOFF_NEGATIVE).log

# CONTINUOUS INTEGRATION
ci:
	BUILD_ROOT=$(BUILD_ROOT) scripts/ci.sh
