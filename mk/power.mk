.PHONY: power-ratios power-ratios-case power-ratios-parasitics-case utilization utilization-case slvt-share slvt-share-case

POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SDC = constraints/lucerne_gme_func.sdc
POWER_RUN = build/power/$(basename $(notdir $(POWER_ODB)))
POWER_SIM = $(POWER_RUN)/sim/power_sim
POWER_WINDOWS ?= $(POWER_RUN)/windows.txt
POWER_LOG ?= $(POWER_RUN)/power.log
POWER_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
POWER_BENCH = $(wildcard tb/cells/*.sv) $(wildcard tb/ram/*.sv) tb/lucerne_gme_tb.sv tb/power/power_dump.sv

# the bench runs core_clk at the SDC's period; apb_clk is fixed at 10 ns in the bench and the SDC
CORE_PERIOD_NS := $(shell awk '$$1 == "create_clock" && / core_clk/ {for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000}' $(POWER_SDC))

# a placed database has no wires to extract: POWER_PARASITICS=placement estimates them, for development only
POWER_PARASITICS ?= extracted
POWER_SPEF = $(if $(filter placement,$(POWER_PARASITICS)),,$(POWER_RUN)/parasitics.spef)

$(POWER_RUN)/netlist.v: $(POWER_ODB)
	mkdir -p $(POWER_RUN)
	FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(POWER_ODB) POWER_DIR=$(POWER_RUN) openroad -no_init -exit scripts/power/write_netlist.tcl \
		> $(POWER_RUN)/netlist.log 2>&1 || { tail -20 $(POWER_RUN)/netlist.log; exit 1; }
	tail -1 $(POWER_RUN)/netlist.log

# cell models from Liberty; clock gates have no function there, so tb/cells models them
$(POWER_RUN)/cells.v: $(POWER_RUN)/netlist.v
	yosys -q -p "$(foreach lib,$(POWER_LIBS),read_liberty -ignore_miss_func $(lib);) \
		select $$(grep -v '^ICG' $(POWER_RUN)/masters.txt | tr '\n' ' '); write_verilog -selected -noattr $@"

# The bench and power_dump are two top levels. A new simulator makes the dumps of an older netlist stale: the
# dump script keeps a window's dump that exists, and a window has the same times on every netlist. The C++ is built at low optimization, which saves build
# time that the short runs never win back.
$(POWER_SIM): $(POWER_RUN)/netlist.v $(POWER_RUN)/cells.v $(POWER_BENCH)
	rm -rf $(POWER_RUN)/dumps
	verilator --binary --timing --trace -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir $(POWER_RUN)/sim -o power_sim $^ \
		> $(POWER_RUN)/sim.log 2>&1 || { tail -20 $(POWER_RUN)/sim.log; exit 1; }

# the windows that the workload run prints, from the netlist's own run
$(POWER_RUN)/windows.txt: $(POWER_SIM)
	$(POWER_SIM) +test=workload +period_ns=$(CORE_PERIOD_NS) > $(POWER_RUN)/workload.log 2>&1 || true
	grep -qx "BENCH PASS" $(POWER_RUN)/workload.log || { tail -20 $(POWER_RUN)/workload.log; exit 1; }
	awk '$$1 == "FIGURE" && $$2 ~ /^(idle|full|half)_(start|end)_ns$$/ { \
		window = $$2; sub(/_.*/, "", window); \
		if ($$2 ~ /_start_/) start[window] = $$3; else print window, start[window], $$3 }' \
		$(POWER_RUN)/workload.log > $@.part
	test $$(wc -l < $@.part) -eq 3 && mv $@.part $@
	cat $@

$(POWER_RUN)/parasitics.spef: $(POWER_ODB)
	mkdir -p $(POWER_RUN)
	FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(POWER_ODB) POWER_SPEF=$@ openroad -no_init -exit scripts/power/extract.tcl \
		> $(POWER_RUN)/extract.log 2>&1 || { tail -20 $(POWER_RUN)/extract.log; exit 1; }
	grep "^extract: " $(POWER_RUN)/extract.log
	! grep -q "^extract: FAIL" $(POWER_RUN)/extract.log

power-ratios: $(POWER_RUN)/windows.txt $(POWER_SPEF)
	scripts/power/dump_windows.sh $(POWER_SIM) $(CORE_PERIOD_NS) $(POWER_WINDOWS) $(POWER_RUN)/dumps
	FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(POWER_ODB) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
		POWER_WINDOWS=$(POWER_WINDOWS) POWER_DUMPS=$(POWER_RUN)/dumps \
		openroad -no_init -exit scripts/power/power_ratios.tcl > $(POWER_LOG) 2>&1 || true
	grep "^power_ratios: " $(POWER_LOG) || { tail -20 $(POWER_LOG); exit 1; }
	tail -1 $(POWER_LOG) | grep -qx "power_ratios: PASS"

# idle and full load exchanged must fail on the idle ratio
power-ratios-case:
	! $(MAKE) --no-print-directory power-ratios POWER_WINDOWS=tests/cases/power/swapped_windows.txt \
		POWER_LOG=$(POWER_RUN)/power-case.log
	grep -q "^power_ratios: idle over full .*: FAIL" $(POWER_RUN)/power-case.log

# parasitics of one net alone must fail on the annotation
power-ratios-parasitics-case:
	! $(MAKE) --no-print-directory power-ratios POWER_SPEF=tests/cases/power/one_net.spef \
		POWER_LOG=$(POWER_RUN)/power-parasitics-case.log
	grep -q "^power_ratios: FAIL more than 1% of the nets have no parasitics" $(POWER_RUN)/power-parasitics-case.log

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
