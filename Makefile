PYTHON ?= python3
UNITS := $(basename $(notdir $(wildcard tb/unit/*.f)))

.PHONY: test ci-function ci-place model-test unit-test unit-test-case xcheck gate-check reset-release reset-release-case cases \
	signoff-function signoff-early

# The test command that CI runs: the function checks beside the flow through global placement, whose checks
# and early sign-off run then read the placed database side by side. The flow is the longer side and runs
# mostly on one core, so four threads for the flow and for each sign-off run leave the function side ahead.
CI_THREADS = 4

test:
	$(MAKE) -j8 --output-sync=target FLOW_THREADS=$(CI_THREADS) ci-place ci-function

ci-function: model-test unit-test unit-test-case xcheck gate-check reset-release reset-release-case signoff-function

model-test:
	$(PYTHON) -m pytest -q tests

unit-test:
	@set -e; for unit in $(UNITS); do \
		scripts/unit_test.sh $$unit > build/unit-$$unit.log 2>&1 || { tail -20 build/unit-$$unit.log; echo "unit $$unit: FAIL"; exit 1; }; \
		echo "unit $$unit: PASS"; \
	done

# the generator bench counts the clocks of its entry registers; the patched copy must fail on them
unit-test-case:
	rm -rf build/unitcase && mkdir -p build/unitcase/tests/cases
	cp -r rtl tb scripts build/unitcase/ && cp -r tests/cases/generator build/unitcase/tests/cases/
	cd build/unitcase && patch -s -p1 < $(CURDIR)/tests/cases/unit/generator_adj_gate_open.patch
	! build/unitcase/scripts/unit_test.sh generator > build/unitcase.log 2>&1
	grep -q "entry 7 clocked 64, 64, 256 and 128 times" build/unitcase.log

# four-state check of the control outputs after reset (Icarus)
xcheck:
	scripts/xcheck.sh

# every clock gate in front of reset registers is open during the core reset; the patched copy must fail
gate-check:
	python3 scripts/gate_reset_check.py
	rm -rf build/gatecheck/bad && mkdir -p build/gatecheck/bad && cp -r rtl build/gatecheck/bad/
	cd build/gatecheck/bad && patch -s -p1 < $(CURDIR)/tests/cases/gatecheck/scorer_gate_without_reset.patch
	! python3 scripts/gate_reset_check.py --rtl build/gatecheck/bad/rtl --out build/gatecheck/bad-out

# the core synchronizer releases one edge late in the first run; the copy with a second synchronizer must lose the start beat
reset-release:
	scripts/reset_release.sh --late u_core_reset_sync --out build/reset/late
	scripts/reset_release.sh --out build/reset/plain

reset-release-case:
	rm -rf build/resetcase && mkdir -p build/resetcase && cp -r rtl build/resetcase/
	cd build/resetcase && patch -s -p1 < $(CURDIR)/tests/cases/reset/two_core_synchronizers.patch
	! scripts/reset_release.sh --rtl build/resetcase/rtl --out build/resetcase/out --late u_core_reset_sync
	grep -q "^reset_release: FAIL.*start beat lost" build/resetcase/out/run.log

cases:
	$(PYTHON) -m model.cases_bench

signoff-function:
	signoff run signoff/lucerne_gme.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out build/signoff/function

FLOW_HOME ?= /opt/orfs/flow
WORK ?= build/flow
LOGS = $(WORK)/logs/asap7/lucerne_gme/base
RESULTS = $(WORK)/results/asap7/lucerne_gme/base
REPORTS = $(WORK)/reports/asap7/lucerne_gme/base

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# the stages depend on each other through files that make cannot see, so the flow never runs in parallel jobs
# runs repeat exactly only at a fixed thread count
FLOW_THREADS ?= 12
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place global-place ci-place check-place-case check-floorplan check-floorplan-case check-place clean-flow

synth:
	$(ORFS) synth

# The do- targets run a stage from the results at hand. The plain ones would synthesize again whenever the
# RTL is newer, and the floorplan would then no longer follow the netlist it was derived from.
floorplan: synth
	python3 flow/floorplan.py --reports $(REPORTS) --out $(WORK)/floorplan
	$(ORFS) do-floorplan

place: floorplan
	$(ORFS) do-place
	$(MAKE) check-place check-floorplan

# CI stops after global placement
GP_ODB = $(RESULTS)/3_3_place_gp.odb

# The timing-driven and routability-driven modes took eight of global placement's ten minutes, so CI places
# without them. The placement they give, and the buffers that timing-driven placement adds, are left to make place.
CI_PLACE = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

global-place: floorplan
	$(ORFS) $(CI_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-place: global-place
	$(MAKE) check-place check-place-case check-floorplan check-floorplan-case signoff-early \
		CHECK_ODB=$(CURDIR)/$(GP_ODB) CHECK_STAGE=global PLACED_ODB=$(GP_ODB) PLACED_STAGE=global

signoff-early:
	signoff run signoff/lucerne_gme.toml --early $(GP_ODB) -j $(CI_THREADS) --out build/signoff/early

PLACED_ODB ?= $(RESULTS)/3_place.odb
PLACED_STAGE ?= place
FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py --odb $(PLACED_ODB) --stage $(PLACED_STAGE) \
	--plan $(WORK)/floorplan/floorplan.json --stat $(REPORTS)/synth_stat.txt --config flow/config.mk \
	--limits signoff/lucerne_gme.limits.toml

check-floorplan:
	$(FLOORPLAN_CHECK)

# the bad-input cases must fail
check-floorplan-case:
	! $(FLOORPLAN_CHECK) --edit tests/cases/floorplan/crossed_bank.json > build/check-floorplan-case.log 2>&1
	grep "^check_floorplan: FAIL" build/check-floorplan-case.log
	grep -q "^check_floorplan: FAIL pin desc_descriptor\[0\] is 0.064 x 0.200 um, not one M6 wire wide" build/check-floorplan-case.log
	grep -q "^check_floorplan: FAIL VDD strap of 20.0 um on M6" build/check-floorplan-case.log
	! $(FLOORPLAN_CHECK) --edit tests/cases/floorplan/far_output_buffer.json > build/check-floorplan-buffer-case.log 2>&1
	grep "^check_floorplan: FAIL" build/check-floorplan-buffer-case.log
	grep -q "^check_floorplan: FAIL output xfm_valid's buffer port_buffer_xfm_valid lies 2[0-9.]* um from its pin" \
		build/check-floorplan-buffer-case.log
	grep -q "^check_floorplan: FAIL output xfm_valid's buffer port_buffer_xfm_valid is PLACED, not fixed" \
		build/check-floorplan-buffer-case.log

# ORFS's run target pipes through tee, so the verdict is read from the log
check-place:
	for mode in func shift; do \
		$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
			CHECK_MODE=$$mode CHECK_SDC=$(CURDIR)/constraints/lucerne_gme_$$mode.sdc $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB)) $(if $(CHECK_STAGE),CHECK_STAGE=$(CHECK_STAGE)) run > /dev/null; \
		grep "^check_place: " $(LOGS)/check_place_$$mode.log; \
		grep -q "^check_place: $$mode: PASS" $(LOGS)/check_place_$$mode.log || exit 1; \
	done

# a constraint that matches nothing must fail the placement check
check-place-case:
	mkdir -p build/cases
	cat constraints/lucerne_gme_func.sdc tests/cases/check_place/unmatched_port.sdc > build/cases/unmatched_port.sdc
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_case \
		CHECK_MODE=func CHECK_SDC=$(CURDIR)/build/cases/unmatched_port.sdc $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB)) $(if $(CHECK_STAGE),CHECK_STAGE=$(CHECK_STAGE)) run > /dev/null || true
	grep "^check_place: " $(LOGS)/check_place_case.log
	grep -q "^check_place: FAIL .*desc_readyy matches nothing" $(LOGS)/check_place_case.log
	! grep -q "^check_place: func: PASS" $(LOGS)/check_place_case.log

# failing endpoints of the placed design by unit
triage:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/endpoints.tcl RUN_LOG_NAME_STEM=endpoints run > /dev/null
	python3 scripts/timing_triage.py $(REPORTS)/triage/endpoints.txt

clean-flow:
	rm -rf $(WORK)

# clock tree, routing and the final database, DEF and GDS
cts:
	$(ORFS) do-cts

# global routing, then the detailed router from the globally routed database, so that a change to the detailed
# router's settings or hook does not route again globally
route: global-route detail-route

global-route:
	$(ORFS) do-5_1_grt

detail-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) do-finish do-gds

# scripts of their own, one file a topic
include $(sort $(wildcard mk/*.mk))

# The whole sign-off from a clean checkout: the flow to GDS, the sign-off command, then the project's own
# scripts. Every step runs even when an earlier check fails, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/lucerne_gme
OWN_CHECKS = xcheck scan-shift scan-shift-case utilization utilization-case slvt-share slvt-share-case \
	power-ratios power-ratios-case power-ratios-parasitics-case clock-report-final clock-report-case \
	views-check views-check-case sram-margin

.PHONY: signoff signoff-flow signoff-run signoff-own cts route global-route detail-route finish

# The sign-off command and the own checks read the finished database side by side. The command takes its 12
# jobs and the own checks one at a time, most of them on one core, so together they fit the machine.
signoff:
	$(MAKE) signoff-flow
	$(MAKE) -k -j2 --output-sync=target signoff-run signoff-own

signoff-flow: place
	$(MAKE) cts route finish

# the whole run writes its figures to runs/signoff.csv
SIGNOFF_JOBS ?= 12
signoff-run:
	signoff run signoff/lucerne_gme.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)

signoff-own:
	$(MAKE) -k -j1 $(OWN_CHECKS)

# layout picture of the final database for the README
PICTURE_ODB ?= $(RESULTS)/6_final.odb
picture:
	ODB=$(PICTURE_ODB) PNG=doc/images/layout.png RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_picture.tcl
