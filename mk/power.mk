.PHONY: utilization utilization-case slvt-share slvt-share-case

FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
FINAL_ODB ?= $(RESULTS)/6_final.odb
SYNTH_STAT ?= $(REPORTS)/synth_stat.txt

utilization:
	openroad -python -exit scripts/utilization.py --floorplan $(FLOORPLAN_ODB) --stat $(SYNTH_STAT) --final $(FINAL_ODB)

# a core wider than the floorplan's misses the starting target
utilization-case:
	mkdir -p build/cases
	! openroad -python -exit scripts/utilization.py --floorplan $(FLOORPLAN_ODB) --stat $(SYNTH_STAT) \
		--edit tests/cases/utilization/wide_core.json > build/cases/utilization.log 2>&1
	grep "^utilization: start .*: FAIL" build/cases/utilization.log

slvt-share:
	openroad -python -exit scripts/slvt_share.py --odb $(FINAL_ODB)

# a small cell list with 4 SLVT cells in 9
slvt-share-case:
	mkdir -p build/cases
	! python3 scripts/slvt_share.py --cells tests/cases/slvt/slvt_heavy.txt > build/cases/slvt_share.log
	grep "^slvt_share: 4 of 9 .*: FAIL" build/cases/slvt_share.log
