BUS := build/bus
FLAT := build/flat
FLAT_KIT := $(FLAT)/kit
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
# Sessions side by side: each extraction uses THREADS threads, each timing session one.
FLAT_JOBS ?= 2
BUS_TABLE ?= flow/bus/buses.csv
OPENROAD ?= openroad
THREADS ?= 4
TOP ?= build/nlec_top
PORT ?= build/nlec_port

.PHONY: check-bus-table test-check-bus-table flat-timing flat-runs test-flat-timing port-budget-table \
        test-budget-table

# The top and the partition are built by their own flows. These targets read their databases as plain files in a
# make of their own, so that a bus check or a flat run never starts a rebuild of either level.
FLAT_MAKE = $(MAKE) --no-print-directory -f flow/flat.mk

# BUS TABLE
# The routed top once it exists, else the placed one, on which layers and wire shapes stay unchecked.
BUS_ODB ?= $(firstword $(wildcard $(TOP)/6_final.odb) $(TOP)/5_place.odb)
bus_check = env BUS_TABLE=$(1) ODB=$(BUS_ODB) PORT_ABSTRACT=$(PORT)/abstract $(OPENROAD) -no_init -no_splash -exit \
    flow/check_bus_table.tcl

check-bus-table:
	@test -f $(BUS_ODB) || { echo "no top database $(BUS_ODB)"; exit 1; }
	@mkdir -p $(BUS)
	$(call bus_check,$(BUS_TABLE)) > $(BUS)/check_bus_table.log 2>&1 || { grep MISS $(BUS)/check_bus_table.log; \
	    tail -1 $(BUS)/check_bus_table.log; exit 1; }
	@echo "$$(grep -c '^NOT CHECKED' $(BUS)/check_bus_table.log) items not checked on $(BUS_ODB)"
	@tail -1 $(BUS)/check_bus_table.log

# A copy of the table with a wrong width and a wrong station count must fail on both.
test-check-bus-table:
	@test -f $(BUS_ODB) || { echo "no top database $(BUS_ODB)"; exit 1; }
	@mkdir -p $(BUS)
	@if $(call bus_check,tests/cases/bus_wrong_width.csv) > $(BUS)/check_bad_table.log 2>&1; then \
	    echo "check_bus_table passed a table with a wrong width and station count"; exit 1; fi
	@grep -q "MISS  transmit 2: width" $(BUS)/check_bad_table.log
	@grep -q "MISS  command 1: stations" $(BUS)/check_bad_table.log
	@grep -h "^MISS" $(BUS)/check_bad_table.log
	@tail -1 $(BUS)/check_bad_table.log
	@echo "check_bus_table fails on the bad table, as it must"

# FLAT TIMING
# Both levels' final netlists, linked, with each level's parasitics at each corner. Until the top is routed, the
# placed top stands in without parasitics or clock tree, and the run fails on its unannotated nets. Every run is
# made twice, with sign-off's Liberty views and with the kit's current ones that the flow reads, and each set
# must close.
FLAT_ROUTED := $(if $(wildcard $(TOP)/6_final.odb),1,0)
FLAT_TOP_NETLIST := $(if $(filter 1,$(FLAT_ROUTED)),$(TOP)/6_final.v,$(FLAT)/nlec_top_5_place.v)
FLAT_PORT_NETLIST := $(PORT)/6_final.v
flat_top_spef = $(if $(filter 1,$(FLAT_ROUTED)),$(FLAT)/spef/nlec_top_$(1).spef)
flat_port_spef = $(firstword $(wildcard $(PORT)/6_final_$(1).spef) $(FLAT)/spef/nlec_port_$(1).spef)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := $(FLAT_RUNS:%=$(FLAT)/%.txt) $(FLAT_RUNS:%=$(FLAT_KIT)/%.txt)

$(FLAT)/nlec_top_5_place.v: $(TOP)/5_place.odb flow/flat/netlist.tcl
	@mkdir -p $(FLAT)/logs
	env ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit flow/flat/netlist.tcl > $(FLAT)/logs/netlist.log 2>&1

# Parasitics of a level whose flow writes none for the corner.
define flat_extract
$(FLAT)/spef/$(1)_$(2).spef: build/$(1)/6_final.odb flow/flat/extract.tcl
	@mkdir -p $$(@D) $(FLAT)/logs
	env THREADS=$(THREADS) CORNER=$(2) ODB=$$< SPEF=$$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	    flow/flat/extract.tcl > $(FLAT)/logs/extract_$(1)_$(2).log 2>&1
endef
$(foreach level,nlec_top nlec_port,$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_extract,$(level),$(corner)))))

$(FLAT)/nlec_port.%.budget.sdc: constraints/nlec_port.%.sdc $(FLAT_PORT_NETLIST) flow/flat/budgets.tcl
	@mkdir -p $(@D)/logs
	env MODE=$* PORT_NETLIST=$(FLAT_PORT_NETLIST) OUT=$@ sta -no_init -exit flow/flat/budgets.tcl \
	    > $(FLAT)/logs/budgets_$*.log 2>&1

# $(call flat_session,MODE,CORNER,REPORT,PORT_SPEF,TOP_SPEF[,VIEWS]) times the flat design in one sta session.
flat_session = env MODE=$(1) CORNER=$(2) OUT=$(3) TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_NETLIST=$(FLAT_PORT_NETLIST) \
    PORT_SPEF=$(4) $(if $(5),TOP_SPEF=$(5)) PORT_BUDGETS=$(FLAT)/nlec_port.$(1).budget.sdc TOP_TREE=$(FLAT_ROUTED) \
    $(if $(6),VIEWS=$(6)) sta -no_init -exit flow/flat/flat.tcl

# One session for each mode, corner and view set, with its report and log in the set's folder. The status file
# keeps the session's exit code for the verdict.
define flat_run
$(3)/$(1)_$(2).txt: $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) $(FLAT)/nlec_port.$(1).budget.sdc \
        $(call flat_port_spef,$(2)) $(call flat_top_spef,$(2)) constraints/nlec_top.$(1).sdc flow/flat/flat.tcl
	@mkdir -p $(3)/logs
	$(call flat_session,$(1),$(2),$$@,$(call flat_port_spef,$(2)),$(call flat_top_spef,$(2)),$(4)) \
	    > $(3)/logs/$(1)_$(2).log 2>&1; echo $$$$? > $(3)/$(1)_$(2).status
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(eval $(call flat_run,$(mode),$(corner),$(FLAT),signoff))\
    $(eval $(call flat_run,$(mode),$(corner),$(FLAT_KIT),kit))))

flat-timing:
	@test -f $(FLAT_PORT_NETLIST) || { echo "no partition netlist $(FLAT_PORT_NETLIST)"; exit 1; }
	@test -f $(TOP)/5_place.odb || { echo "no top database"; exit 1; }
	@$(FLAT_MAKE) -j $(FLAT_JOBS) flat-runs; status=$$?; \
	for report in $(FLAT_REPORTS); do test -f $$report || { echo "flat $$report did not run"; exit 1; }; done; \
	exit $$status

flat-runs: $(FLAT_REPORTS)
	@cat $(FLAT_RUNS:%=$(FLAT)/%.txt) > $(FLAT)/flat_timing.txt
	@cat $(FLAT_RUNS:%=$(FLAT_KIT)/%.txt) > $(FLAT_KIT)/flat_timing.txt
	@grep -h "^flat \|_ns \|^MISS" $(FLAT_REPORTS)
	@test $(FLAT_ROUTED) = 1 || { echo "flat timing ran on the placed top without its parasitics: not a result"; exit 1; }
	@for report in $(FLAT_REPORTS); do test "$$(cat $${report%.txt}.status)" = 0 || exit 1; done

# Two sessions with parasitics left out must fail on the drivers without them: the partition's SPEF without one
# internal net, which leaves its driver bare in each of the four copies, and a session without the top's SPEF.
FLAT_TEST := $(FLAT)/test
FLAT_TEST_PORT_SPEF := $(FLAT_TEST)/nlec_port_slow.spef
test-flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) $(FLAT)/nlec_port.func.budget.sdc \
        $(call flat_port_spef,slow) $(call flat_top_spef,slow) flow/flat/flat.tcl
	@test $(FLAT_ROUTED) = 1 || { echo "the flat timing test needs the routed top"; exit 1; }
	@mkdir -p $(FLAT_TEST)
	sed '/^\*D_NET \*1 /,/^\*END/d' $(call flat_port_spef,slow) > $(FLAT_TEST_PORT_SPEF)
	@$(call flat_session,func,slow,$(FLAT_TEST)/port_net_left_out.txt,$(FLAT_TEST_PORT_SPEF),$(call flat_top_spef,slow)) \
	    > $(FLAT_TEST)/port_net_left_out.log 2>&1 & port_job=$$!; \
	$(call flat_session,func,slow,$(FLAT_TEST)/top_spef_left_out.txt,$(call flat_port_spef,slow),) \
	    > $(FLAT_TEST)/top_spef_left_out.log 2>&1 && top_status=0 || top_status=$$?; \
	wait $$port_job && port_status=0 || port_status=$$?; \
	test $$port_status != 0 || { echo "flat timing passed the partition's SPEF without one net"; exit 1; }; \
	test $$top_status != 0 || { echo "flat timing passed a run without the top's SPEF"; exit 1; }
	@grep -q "^partition drivers without full parasitics: 4$$" $(FLAT_TEST)/port_net_left_out.txt
	@grep -q "^MISS: [0-9]* top drivers without full parasitics" $(FLAT_TEST)/top_spef_left_out.txt
	@grep -H "drivers without full parasitics" $(FLAT_TEST)/port_net_left_out.txt $(FLAT_TEST)/top_spef_left_out.txt
	@echo "flat timing fails on parasitics left out, as it must"

# PORT BUDGET TABLE
# The integration notes' table is generated from the flat reports of one run, which RUN names as the run table
# does. A copy of the reports with the slow func report cut short must be refused.
BUDGET_REPORTS = $(FLAT_RUNS:%=$(FLAT)/%.txt)
BUDGET_TEST := $(FLAT)/budget_test

port-budget-table:
	@for report in $(BUDGET_REPORTS); do test -f $$report || { echo "no flat report $$report"; exit 1; }; done
	@test -n "$(RUN)" || { echo "name the run of the reports: make port-budget-table RUN=NAME"; exit 1; }
	python3 flow/flat/budget_table.py --run $(RUN) --reports $(FLAT) --output doc/port_budgets.rst

test-budget-table:
	@for report in $(BUDGET_REPORTS); do test -f $$report || { echo "no flat report $$report"; exit 1; }; done
	@rm -rf $(BUDGET_TEST)
	@mkdir -p $(BUDGET_TEST)
	cp $(BUDGET_REPORTS) $(BUDGET_TEST)/
	head -n 500 $(FLAT)/func_slow.txt > $(BUDGET_TEST)/func_slow.txt
	@if python3 flow/flat/budget_table.py --run test --reports $(BUDGET_TEST) --output $(BUDGET_TEST)/table.rst \
	    > $(BUDGET_TEST)/table.log 2>&1; then echo "the budget table was written from a cut report"; exit 1; fi
	@test ! -f $(BUDGET_TEST)/table.rst || { echo "the budget table left a file from a cut report"; exit 1; }
	@cat $(BUDGET_TEST)/table.log
	@echo "the budget table refuses a cut report, as it must"
