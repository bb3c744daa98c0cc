.PHONY: scan-shift scan-shift-case

SCAN_ODB ?= $(RESULTS)/6_final.odb

# scan shift through every chain of the database
scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) build/scan/shift

# each edited database must fail, and for the reason that its case sets up
scan-shift-case:
	! scripts/scan_shift.sh $(SCAN_ODB) build/scan/swapped_link tests/cases/scan/swapped_link.tcl
	grep -q "^scan_shift: FAIL: .*chain 14 mixes apb_clk and core_clk" build/scan/swapped_link/scan_shift.log
	! scripts/scan_shift.sh $(SCAN_ODB) build/scan/enable_tied_low tests/cases/scan/enable_tied_low.tcl
	grep -q "^scan_shift: FAIL: chain 3 has [0-9]* mismatches$$" build/scan/enable_tied_low/scan_shift.log
