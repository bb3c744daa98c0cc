FLOW_HOME ?= /opt/orfs/flow
WORK = build/flow
LOGS = $(WORK)/logs/asap7/lucerne_gme/base
RESULTS = $(WORK)/results/asap7/lucerne_gme/base
REPORTS = $(WORK)/reports/asap7/lucerne_gme/base

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place check-floorplan check-floorplan-case check-place clean-flow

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

FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
	--plan $(WORK)/floorplan/floorplan.json --stat $(REPORTS)/synth_stat.txt --config flow/config.mk \
	--limits signoff/lucerne_gme.limits.toml

check-floorplan:
	$(FLOORPLAN_CHECK)

# the bad-input case must fail
check-floorplan-case:
	! $(FLOORPLAN_CHECK) --edit tests/cases/floorplan/crossed_bank.json

# ORFS's run target pipes through tee, so the verdict is read from the log
check-place:
	for mode in func shift; do \
		$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
			CHECK_MODE=$$mode CHECK_SDC=$(CURDIR)/constraints/lucerne_gme_$$mode.sdc run > /dev/null; \
		grep "^check_place: " $(LOGS)/check_place_$$mode.log; \
		grep -q "^check_place: $$mode: PASS" $(LOGS)/check_place_$$mode.log || exit 1; \
	done

clean-flow:
	rm -rf $(WORK)
