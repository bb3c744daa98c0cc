.PHONY: eco

ECO_OBJECTS = $(WORK)/objects/asap7/lucerne_gme/base

# The ECO starts from the detailed router's own database, of which ORFS's 5_route stage makes 5_route.odb as
# a plain copy, so that a second run never repairs its own result. Its result then takes the place of
# 5_route.odb, which the finish stage reads.
$(ECO_OBJECTS)/5_4_eco_input.spef: $(RESULTS)/5_3_fillcell.odb flow/eco_extract.tcl
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run

# Two passes. The first pass's new nets are timed on placement estimates until they are routed, and run 19's
# first pass ended 2.8 ps short of hold at FF on one of them after its route, so a second pass repairs what the
# first pass's own extraction shows. With nothing left it changes no cell and the router does not run.
ECO_SCRIPT = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_INPUTS = flow/eco.tcl constraints/lucerne_gme_func.sdc

$(RESULTS)/5_4_eco_1.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_OBJECTS)/5_4_eco_input.spef $(ECO_INPUTS)
	$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_1 ECO_INPUT_ODB=$(RESULTS)/5_3_fillcell.odb \
		ECO_INPUT_SPEF=$(ECO_OBJECTS)/5_4_eco_input.spef ECO_OUTPUT_ODB=$@ \
		ECO_OUTPUT_SPEF=$(ECO_OBJECTS)/5_4_eco_1.spef run

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_4_eco_1.odb $(ECO_INPUTS)
	$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_2 ECO_INPUT_ODB=$< ECO_INPUT_SPEF=$(ECO_OBJECTS)/5_4_eco_1.spef \
		ECO_OUTPUT_ODB=$@ ECO_OUTPUT_SPEF=$(ECO_OBJECTS)/5_4_eco_2.spef run

eco: $(RESULTS)/5_4_eco.odb
	cp $< $(RESULTS)/5_route.odb

finish: eco
