FLOW_HOME ?= /opt/orfs/flow
WORK = build/flow
LOGS = $(WORK)/logs/asap7/lucerne_gme/base
RESULTS = $(WORK)/results/asap7/lucerne_gme/base
REPORTS = $(WORK)/reports/asap7/lucerne_gme/base

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place check-floorplan check-place clean-flow

synth:
	$(ORFS) synth

floorplan: synth
	python3 flow/floorplan.py --reports $(REPORTS) --results $(RESULTS) --out $(WORK)/floorplan
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) check-place check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --plan $(WORK)/floorplan/floorplan.json \
		--config flow/config.mk

check-place:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl run

clean-flow:
	rm -rf $(WORK)
