TM2 := build/checks/tm2
TM2_GDS ?= build/nlec_top/6_final.gds
TM2_TOP ?= nlec_top
PYTHON_EXE ?= python3

.PHONY: check-tm2 test-check-tm2

# $(call tm2_spacing,GDS,CELL,REPORT) writes the report, shows it and leaves the check's exit status in $status
# (0 pass, 1 violations, 2 not run).
tm2_spacing = status=0; $(PYTHON_EXE) flow/checks/tm2_spacing.py --gds $(1) --top $(2) > $(3) || status=$$?; \
    cat $(3)

# TOPMETAL2 SPACING
# The GDS is read as a plain file, so that this check never starts a rebuild of the top. A missing GDS fails.
check-tm2:
	@mkdir -p $(TM2)
	@$(call tm2_spacing,$(TM2_GDS),$(TM2_TOP),$(TM2)/report.txt); exit $$status

# Two lines 10 um wide and 200 um long must fail at 3 um apart and pass at 10 um. A layout with no TopMetal2 and
# a cell that is not in the GDS must not pass either.
test-check-tm2:
	@mkdir -p $(TM2)/cases
	$(PYTHON_EXE) tests/cases/gen_tm2_cases.py $(TM2)/cases
	@$(call tm2_spacing,$(TM2)/cases/tm2_close.gds,tm2_close,$(TM2)/cases/tm2_close.txt); \
	if [ $$status -ne 1 ] || ! grep -Eq '^  spacing 3\.000 um, run 200\.000 um' $(TM2)/cases/tm2_close.txt; then \
	    echo "check-tm2 did not fail the lines 3 um apart"; exit 1; fi
	@$(call tm2_spacing,$(TM2)/cases/tm2_apart.gds,tm2_apart,$(TM2)/cases/tm2_apart.txt); \
	if [ $$status -ne 0 ] || ! grep -q '^smallest      10\.000 um' $(TM2)/cases/tm2_apart.txt; then \
	    echo "check-tm2 did not pass the lines 10 um apart"; exit 1; fi
	@$(call tm2_spacing,$(TM2)/cases/tm2_empty.gds,tm2_empty,$(TM2)/cases/tm2_empty.txt); \
	if [ $$status -ne 2 ] || ! grep -q 'no shapes on TopMetal2' $(TM2)/cases/tm2_empty.txt; then \
	    echo "check-tm2 did not refuse a layout without TopMetal2"; exit 1; fi
	@$(call tm2_spacing,$(TM2)/cases/tm2_apart.gds,nlec_top,$(TM2)/cases/tm2_no_cell.txt); \
	if [ $$status -ne 2 ] || ! grep -q 'no cell nlec_top' $(TM2)/cases/tm2_no_cell.txt; then \
	    echo "check-tm2 did not refuse a missing top cell"; exit 1; fi
	@echo "check-tm2 fails on the lines 3 um apart and passes them at 10 um, as it must"
