.PHONY: views views-check views-check-case

VIEWS = build/views
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_SPEF ?= $(RESULTS)/6_final.spef

# The views name the last commit that changed a line of the RTL, the constraints or the flow, comments aside,
# so committing the views leaves their own first line true.
VIEWS_COMMIT ?= $(shell git log -1 --format=%h -G '^[[:space:]]*[^#/[:space:]]' -- rtl constraints flow)
VIEWS_HEADER = written by make views from the final database of commit $(VIEWS_COMMIT)

# the flow's own corner lists, SS for the slow model and FF for the fast one
VIEWS_LIBS_ss = $(filter-out SLOW_LIB_FILES:,$(shell $(ORFS) -s --no-print-directory print-SLOW_LIB_FILES 2> /dev/null))
VIEWS_LIBS_ff = $(filter-out FAST_LIB_FILES:,$(shell $(ORFS) -s --no-print-directory print-FAST_LIB_FILES 2> /dev/null))

views: $(VIEWS)/lucerne_gme.lef $(VIEWS)/lucerne_gme_ss.lib $(VIEWS)/lucerne_gme_ff.lib $(VIEWS)/lucerne_gme_ss_min.lib \
		$(VIEWS)/lucerne_gme_ff_min.lib
	ln -sfn $(abspath $(RESULTS)/6_final.gds) $(VIEWS)/lucerne_gme.gds
	ln -sfn $(abspath $(RESULTS)/6_final.v) $(VIEWS)/lucerne_gme.v
	ln -sfn $(abspath $(VIEWS_SPEF)) $(VIEWS)/lucerne_gme.spef
	cp constraints/lucerne_gme_func.sdc constraints/lucerne_gme_shift.sdc $(VIEWS)/
	ls -lL $(VIEWS)

$(VIEWS)/lucerne_gme.lef: $(VIEWS_ODB) scripts/views/abstract.tcl
	mkdir -p $(VIEWS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.part openroad -no_splash -no_init -exit scripts/views/abstract.tcl \
		> $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	{ echo "# $(VIEWS_HEADER)"; cat $@.part; } > $@
	rm $@.part

# The models are written without the input drivers and output loads of the mode's SDC. A driver on the clock
# port would count into every arc, and the top sets both for itself.
$(VIEWS)/model.sdc: constraints/lucerne_gme_func.sdc
	mkdir -p $(VIEWS)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@
	! grep -q 'set_driving_cell\|set_load' $@

# One corner a session, since with both loaded the fast model takes the slow clock-to-output. The tool's model
# carries each output's latest path alone, so a minimum model for hold takes the earliest.
$(VIEWS)/lucerne_gme_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS)/model.sdc scripts/views/timing_model.tcl \
		scripts/views/earliest_arcs.py
	test -n "$(VIEWS_LIBS_$*)"
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS)/model.sdc \
		VIEWS_CORNER=$* VIEWS_LIB=$@.part VIEWS_EARLIEST=$(VIEWS)/arrivals_$*.tsv openroad -no_splash -no_init -exit \
		scripts/views/timing_model.tcl > $(VIEWS)/model_$*.log 2>&1 || { tail -20 $(VIEWS)/model_$*.log; exit 1; }
	python3 scripts/views/earliest_arcs.py --model $@.part --arrivals $(VIEWS)/arrivals_$*.tsv --out $@.min
	{ echo "/* $(VIEWS_HEADER), earliest paths */"; cat $@.min; } > $(VIEWS)/lucerne_gme_$*_min.lib
	{ echo "/* $(VIEWS_HEADER) */"; cat $@.part; } > $@
	rm $@.part $@.min

# written with the corner's model
$(VIEWS)/lucerne_gme_ss_min.lib: $(VIEWS)/lucerne_gme_ss.lib ;
$(VIEWS)/lucerne_gme_ff_min.lib: $(VIEWS)/lucerne_gme_ff.lib ;

# clocks, case analysis and output loads of the functional mode, which both sides of the check apply
$(VIEWS)/ports.sdc: constraints/lucerne_gme_func.sdc
	mkdir -p $(VIEWS)
	grep -E '^(create_clock|set_case_analysis|set_load) ' $< > $@

# the database's own timing of every port, one corner a session (about 15 minutes each)
$(VIEWS)/database_%.tsv: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS)/ports.sdc scripts/views/arcs.tcl scripts/views/database_arcs.tcl
	test -n "$(VIEWS_LIBS_$*)"
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_PORTS=$(VIEWS)/ports.sdc \
		VIEWS_ARCS=$@.part openroad -no_splash -no_init -exit scripts/views/database_arcs.tcl \
		> $(VIEWS)/database_$*.log 2>&1 || { tail -20 $(VIEWS)/database_$*.log; exit 1; }
	mv $@.part $@

VIEWS_TECH_LEF = $(filter-out TECH_LEF:,$(shell $(ORFS) -s --no-print-directory print-TECH_LEF 2> /dev/null))
VIEWS_CHECK = python3 scripts/views/check_views.py --lef $(VIEWS)/lucerne_gme.lef --floorplan $(WORK)/floorplan/floorplan.json \
	--tech $(VIEWS_TECH_LEF) --ports $(VIEWS)/ports.sdc \
	--corner ss $(VIEWS)/lucerne_gme_ss.lib $(VIEWS)/lucerne_gme_ss_min.lib $(VIEWS)/database_ss.tsv \
	--corner ff $(VIEWS)/lucerne_gme_ff.lib $(VIEWS)/lucerne_gme_ff_min.lib $(VIEWS)/database_ff.tsv

views-check: views $(VIEWS)/database_ss.tsv $(VIEWS)/database_ff.tsv
	$(VIEWS_CHECK) --work $(VIEWS)/check

# a model without xfm_ready's setup arc at SS, one without xfm_last's clock-to-output arcs at FF, one whose
# desc_ready is 10 ps late at FF and a minimum model whose desc_ready is 10 ps late at FF must fail
views-check-case: views $(VIEWS)/database_ss.tsv $(VIEWS)/database_ff.tsv
	! $(VIEWS_CHECK) --work $(VIEWS)/dropped_setup --edit tests/cases/views/dropped_setup.json > $(VIEWS)/dropped_setup.log
	grep "^views_check: ss: xfm_ready setup rise (core_clk): no arc in the model" $(VIEWS)/dropped_setup.log
	! $(VIEWS_CHECK) --work $(VIEWS)/dropped_output --edit tests/cases/views/dropped_output.json > $(VIEWS)/dropped_output.log
	grep "^views_check: ff: xfm_last clock_to_output_max fall (core_clk): no arc in the model" $(VIEWS)/dropped_output.log
	! $(VIEWS_CHECK) --work $(VIEWS)/late_output --edit tests/cases/views/late_output.json > $(VIEWS)/late_output.log
	grep "^views_check: ff: desc_ready clock_to_output_max rise (core_clk): model .*: FAIL" $(VIEWS)/late_output.log
	! $(VIEWS_CHECK) --work $(VIEWS)/late_earliest_output --edit tests/cases/views/late_earliest_output.json \
		> $(VIEWS)/late_earliest_output.log
	grep "^views_check: ff: desc_ready clock_to_output_min rise (core_clk): model .*: FAIL" \
		$(VIEWS)/late_earliest_output.log

# the rebuilt check of the whole sign-off run compares the committed views with these
signoff-run: views
