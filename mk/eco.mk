.PHONY: eco

ECO_ODB = $(RESULTS)/5_4_eco.odb

# The ECO starts from the detailed router's own database, of which ORFS's 5_route stage makes 5_route.odb as
# a plain copy, so that a second run never repairs its own result. Its result then takes the place of
# 5_route.odb, which the finish stage reads.
ECO_INPUT_SPEF = $(WORK)/objects/asap7/lucerne_gme/base/5_4_eco_input.spef

$(ECO_INPUT_SPEF): $(RESULTS)/5_3_fillcell.odb flow/eco_extract.tcl
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb $(ECO_INPUT_SPEF) flow/eco.tcl constraints/lucerne_gme_func.sdc
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

eco: $(ECO_ODB)
	cp $(ECO_ODB) $(RESULTS)/5_route.odb

finish: eco
