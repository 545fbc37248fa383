CHECKS := build/checks
CHECK_SCRIPTS := flow/checks
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4
VERILATOR ?= verilator
IVERILOG ?= iverilog
CHECK_TIMEOUT ?= 600

# MODELS
# Cells come from the kit's Liberty, which leaves out the clock gate, so that cell has a model of its own. The
# SRAMs are the kit's behavioral models.
CHECK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEMORY_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CLOCK_GATE_MODEL := $(CHECK_SCRIPTS)/sg13g2_slgcp_1.v
CELL_MODELS := $(CHECKS)/cells.v $(CLOCK_GATE_MODEL)

VERILATOR_ARGS := --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)
ICARUS_ARGS := -g2012 -gsupported-assertions -DFUNCTIONAL
# Verilator's closing report lines start with "- ".
simulator_report := grep -v '^- '

$(CHECKS)/cells.v: $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# NETLISTS
# Each level's final database once it exists, else its placed one, which already holds the scan chains.
SCAN_PORT_ODB ?= $(firstword $(wildcard build/nlec_port/6_final.odb) build/nlec_port/3_2_place.odb)
SCAN_TOP_ODB ?= $(firstword $(wildcard build/nlec_top/6_final.odb) build/nlec_top/5_place.odb)
SCAN_PORT_NETLIST ?= $(CHECKS)/netlists/nlec_port_$(basename $(notdir $(SCAN_PORT_ODB))).v
SCAN_TOP_NETLIST ?= $(CHECKS)/netlists/nlec_top_$(basename $(notdir $(SCAN_TOP_ODB))).v

$(CHECKS)/netlists/nlec_port_%.v: build/nlec_port/%.odb $(CHECK_SCRIPTS)/netlist.tcl
	@mkdir -p $(@D)
	env ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(CHECK_SCRIPTS)/netlist.tcl \
	    > $(basename $@).log 2>&1
$(CHECKS)/netlists/nlec_top_%.v: build/nlec_top/%.odb $(CHECK_SCRIPTS)/netlist.tcl
	@mkdir -p $(@D)
	env ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(CHECK_SCRIPTS)/netlist.tcl \
	    > $(basename $@).log 2>&1

# The whole-top run takes the final netlists, and the synthesized ones until those exist. The top's synthesis
# holds the partition as a black box.
GATES_PORT_NETLIST ?= $(if $(wildcard build/nlec_port/6_final.odb),$(CHECKS)/netlists/nlec_port_6_final.v,build/nlec_port/1_synth.v)
GATES_TOP_NETLIST ?= $(if $(wildcard build/nlec_top/6_final.odb),$(CHECKS)/netlists/nlec_top_6_final.v,build/nlec_top/1_synth.v)

# The reset check takes the newest netlist of each level, and runs on RTL alone while a level has none.
newest_netlist = $(firstword $(if $(wildcard build/$(1)/6_final.odb),$(CHECKS)/netlists/$(1)_6_final.v) \
    $(if $(wildcard build/$(1)/$(2).odb),$(CHECKS)/netlists/$(1)_$(2).v) $(wildcard build/$(1)/1_synth.v))
XRESET_PORT_NETLIST ?= $(call newest_netlist,nlec_port,3_2_place)
XRESET_TOP_NETLIST ?= $(call newest_netlist,nlec_top,5_place)
XRESET_RTL = $(shell jq -r '.files[]' designs/nlec_top.json)

.PHONY: checks check-scan-port check-scan-top check-xreset check-gates-top check-reset-crossing test-check-scan \
        test-check-xreset test-check-gates test-check-reset-crossing

checks: check-scan-port check-scan-top check-xreset check-gates-top check-reset-crossing test-check-scan \
        test-check-xreset test-check-gates test-check-reset-crossing

# $(call passed,LOG) fails unless the log's last line reports no failure.
passed = tail -1 $(1) | grep -Eq '^[0-9]+ passed, 0 failed$$'

# SCAN SHIFT
# $(call scan_shift,NAME,TOP,CHAINS,NETLISTS,DEFINES) traces every chain in the netlists, then shifts a pattern
# through all of them at once. The log ends with one verdict for each chain.
define scan_shift
	@mkdir -p $(CHECKS)/$(1)
	python3 $(CHECK_SCRIPTS)/scan_chains.py --top $(2) --chains $(3) --plusargs $(CHECKS)/$(1)/lengths.txt \
	    --list $(CHECKS)/$(1)/chains.txt $(4) > $(CHECKS)/$(1)/trace.txt
	$(VERILATOR) $(VERILATOR_ARGS) $(5) --top-module scan_tb --Mdir $(CHECKS)/$(1)/obj -o scan_tb \
	    $(CELL_MODELS) $(MEMORY_MODELS) $(4) $(CHECK_SCRIPTS)/scan_tb.sv > $(CHECKS)/$(1)/build.log 2>&1
	{ cat $(CHECKS)/$(1)/trace.txt; \
	  timeout $(CHECK_TIMEOUT) $(CHECKS)/$(1)/obj/scan_tb $$(cat $(CHECKS)/$(1)/lengths.txt) | $(simulator_report); \
	} > $(CHECKS)/$(1).log
	@cat $(CHECKS)/$(1).log
endef

check-scan-port: $(SCAN_PORT_NETLIST) $(CELL_MODELS)
	$(call scan_shift,scan_port,nlec_port,4,$(SCAN_PORT_NETLIST))
	@$(call passed,$(CHECKS)/scan_port.log)

check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) $(CELL_MODELS)
	$(call scan_shift,scan_top,nlec_top,19,$(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST),-DSCAN_TOP)
	@$(call passed,$(CHECKS)/scan_top.log)

# The bad input is a copy of the partition's netlist in which one flop of chain 2 takes its scan input from its
# functional input. The trace must find chain 2 broken, and no delay may carry its pattern to scan_out. The
# broken netlist is also shifted with the intact chain lengths, so that the simulation alone fails chain 2.
test-check-scan: $(SCAN_PORT_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_broken
	python3 tests/cases/scan_broken_chain.py $(SCAN_PORT_NETLIST) $(CHECKS)/scan_broken/nlec_port.v nlec_port 2
	$(call scan_shift,scan_broken,nlec_port,4,$(CHECKS)/scan_broken/nlec_port.v)
	python3 $(CHECK_SCRIPTS)/scan_chains.py --top nlec_port --chains 4 --plusargs $(CHECKS)/scan_broken/intact.txt \
	    $(SCAN_PORT_NETLIST) > /dev/null
	timeout $(CHECK_TIMEOUT) $(CHECKS)/scan_broken/obj/scan_tb $$(cat $(CHECKS)/scan_broken/intact.txt) \
	    | $(simulator_report) > $(CHECKS)/scan_broken_intact.log
	@cat $(CHECKS)/scan_broken_intact.log
	@if ! tail -1 $(CHECKS)/scan_broken.log | grep -Eq '^3 passed, 1 failed$$' \
	        || ! grep -Eq '^2 +0 +0 +[0-9]+ +FAIL' $(CHECKS)/scan_broken.log \
	        || ! tail -1 $(CHECKS)/scan_broken_intact.log | grep -Eq '^3 passed, 1 failed$$' \
	        || ! grep -Eq '^2 +[0-9]+ +0 +[0-9]+ +FAIL, [1-9][0-9]* bits wrong' $(CHECKS)/scan_broken_intact.log; then \
	    echo "check-scan-port did not fail chain 2 alone on the broken chain"; exit 1; \
	fi
	@echo "check-scan-port fails on the broken chain, as it must"

# FOUR-STATE RESET
# $(call xreset,NAME,FILES) runs the reset sequence in Icarus on the files, with the kit's SRAM models.
define xreset
	@mkdir -p $(CHECKS)/xreset
	$(IVERILOG) $(ICARUS_ARGS) -s xreset_tb -o $(CHECKS)/xreset/$(1).vvp $(2) $(MEMORY_MODELS) $(CLOCK_GATE_MODEL) \
	    $(CHECK_SCRIPTS)/xreset_tb.sv > $(CHECKS)/xreset/$(1).build.log 2>&1
	timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS)/xreset/$(1).vvp > $(CHECKS)/xreset_$(1).log
	@cat $(CHECKS)/xreset_$(1).log
endef

check-xreset: $(XRESET_RTL) $(XRESET_PORT_NETLIST) $(XRESET_TOP_NETLIST) $(CHECKS)/cells.v
	$(call xreset,rtl,$(XRESET_RTL))
ifneq ($(and $(XRESET_PORT_NETLIST),$(XRESET_TOP_NETLIST)),)
	$(call xreset,netlist,$(CHECKS)/cells.v $(XRESET_PORT_NETLIST) $(XRESET_TOP_NETLIST))
	@echo "netlist: $(XRESET_TOP_NETLIST) $(XRESET_PORT_NETLIST)"
	@echo "rtl: $$(tail -1 $(CHECKS)/xreset_rtl.log)"
	@echo "netlist: $$(tail -1 $(CHECKS)/xreset_netlist.log)"
	@$(call passed,$(CHECKS)/xreset_rtl.log) && $(call passed,$(CHECKS)/xreset_netlist.log)
else
	@echo "netlist: not run, because a level has no netlist yet"
	@$(call passed,$(CHECKS)/xreset_rtl.log)
endif

# The bad input is a copy of the RTL in which the sequencer's slot counter has no reset. Every replica strobe
# must be reported unknown.
test-check-xreset: $(XRESET_RTL)
	python3 tests/cases/xreset_slot_counter.py rtl $(CHECKS)/xreset_bad/rtl
	$(call xreset,bad,$(patsubst rtl/%,$(CHECKS)/xreset_bad/rtl/%,$(XRESET_RTL)))
	@if $(call passed,$(CHECKS)/xreset_bad.log) \
	        || [ $$(grep -Ec '^p[0-3]_rep_valid +FAIL' $(CHECKS)/xreset_bad.log) -ne 4 ]; then \
	    echo "check-xreset did not report the replica strobes of the RTL without the slot counter's reset"; exit 1; \
	fi
	@echo "check-xreset fails on the missing reset, as it must"

# WHOLE-TOP NETLIST
# $(call whole_top,NAME,TOP NETLIST) runs the project's testbench on the top's netlist with the partition's netlist
# in its four instances, from a random start that repeats.
GATES_PLUSARGS := +test=workload +period_ns=7.5 +verilator+rand+reset+2 +verilator+seed+1

define whole_top
	@mkdir -p $(CHECKS)/$(1)
	$(VERILATOR) $(VERILATOR_ARGS) --top-module nlec_tb --Mdir $(CHECKS)/$(1)/obj -o nlec_tb \
	    $(CELL_MODELS) $(MEMORY_MODELS) $(GATES_PORT_NETLIST) $(2) tb/nlec_tb_pkg.sv tb/nlec_tb.sv \
	    > $(CHECKS)/$(1)/build.log 2>&1
	timeout $(CHECK_TIMEOUT) $(CHECKS)/$(1)/obj/nlec_tb $(GATES_PLUSARGS) 2>&1 | $(simulator_report) \
	    > $(CHECKS)/$(1)/bench.log || true
	{ echo "netlists: $(2) $(GATES_PORT_NETLIST)"; \
	  grep -E '^(FIGURE|BENCH|bench:)' $(CHECKS)/$(1)/bench.log | tail -8 || true; \
	  python3 $(CHECK_SCRIPTS)/bench_figures.py $(CHECKS)/$(1)/bench.log; } > $(CHECKS)/$(1).log
	@cat $(CHECKS)/$(1).log
endef

check-gates-top: $(GATES_PORT_NETLIST) $(GATES_TOP_NETLIST) $(CELL_MODELS)
	$(call whole_top,gates_top,$(GATES_TOP_NETLIST))
	@$(call passed,$(CHECKS)/gates_top.log)

# The bad input is a copy of the top's netlist with one extra register on port 3's replica strobe, so the
# latency spread must fail.
test-check-gates: $(GATES_PORT_NETLIST) $(GATES_TOP_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/gates_station
	python3 tests/cases/gates_station.py $(GATES_TOP_NETLIST) $(CHECKS)/gates_station/nlec_top.v
	$(call whole_top,gates_station,$(CHECKS)/gates_station/nlec_top.v)
	@if $(call passed,$(CHECKS)/gates_station.log) \
	        || ! grep -Eq '^latency_spread_cycles +.* FAIL$$' $(CHECKS)/gates_station.log; then \
	    echo "check-gates-top did not fail the latency spread of a station on one port"; exit 1; \
	fi
	@echo "check-gates-top fails on the station on one port, as it must"

# RESET CROSSING
# A timing simulation of the top's netlist in Icarus with the delays that OpenSTA writes as SDF, with the slow
# corner's late delays and the fast corner's early ones. A read of a partition register waits, since the partitions
# are stubs that never answer, and rst_n falls at offsets across an fclk cycle while it waits: 5 ps apart from 2 ns
# before an edge to 1 ns after it, 250 ps apart in the rest of the cycle, and 5 ps apart again between coarse
# neighbours whose outcomes differ. Every read must end with the two-cycle ERROR, and the core must be served again
# after each release. The check takes the top's final database with the corner's extracted parasitics once it
# exists, else the synthesized netlist with ideal clocks and no wires. The corners run side by side, in about 4
# minutes on the synthesized netlist and 11 on the final one, where Icarus takes 4 minutes to read the SDF.
RESET_CROSSING_DESIGN ?= $(firstword $(wildcard $(TOP)/6_final.odb) $(TOP)/1_synth.v)
RESET_CROSSING_ABSTRACT ?= $(TOP_ABSTRACT)
RESET_CROSSING_PLUSARGS ?= +fine_ps=5 +coarse_ps=250 +fine_before_ps=2000 +fine_after_ps=1000
RESET_CROSSING_TIMEOUT ?= 1800
RESET_CROSSING_DELAYS := slow:max fast:min
RESET_CROSSING_BENCH := $(CHECK_SCRIPTS)/reset_crossing_tb.sv $(CHECK_SCRIPTS)/nlec_port_stub.sv
# The kit's cell models with their specify blocks, at 1 ps precision instead of 10 ps, and without the ifnone
# keyword, which Icarus refuses on an edge path; the path it names then holds unconditionally, as the SDF's
# unconditional IOPATH does. The SRAM models are used without FUNCTIONAL, so that they keep their specify blocks.
KIT_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TIMING_CELL_MODELS := $(CHECKS)/kit_cells.v $(KIT_CELL_DIR)/sg13g2_udp.v

$(CHECKS)/kit_cells.v: $(KIT_CELL_DIR)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' -e 's|^\(\s*\)ifnone\s*$$|\1// ifnone|' $< > $@

# $(call reset_crossing,NAME,DESIGN,ABSTRACT) writes the netlist and SDF of each corner, simulates the corners side
# by side, and writes the verdict of both to the log.
define reset_crossing
	@rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1)
	@pids=""; for pair in $(RESET_CROSSING_DELAYS); do \
	    corner=$${pair%:*}; dir=$(CHECKS)/$(1)/$$corner; mkdir -p $$dir; \
	    { env PORT_ABSTRACT=$(3) DESIGN=$(2) CORNER=$$corner NETLIST=$$dir/nlec_top.v SDF=$$dir/openroad.sdf \
	          NAMES=$$dir/names.txt SPEF=$(if $(filter %.odb,$(2)),$(dir $(2))6_final_kit_$$corner.spef) \
	          $(OPENROAD) -no_init -no_splash -exit $(CHECK_SCRIPTS)/reset_crossing_sdf.tcl > $$dir/sdf.log 2>&1 \
	      && python3 $(CHECK_SCRIPTS)/reset_crossing.py sdf $$dir/openroad.sdf $$dir/icarus.sdf \
	          --report $$dir/sdf_report.txt > /dev/null \
	      && $(IVERILOG) -g2012 -gspecify -ginterconnect -T$${pair#*:} -s reset_crossing_tb -o $$dir/bench.vvp \
	          $(RESET_CROSSING_BENCH) $$dir/nlec_top.v $(TIMING_CELL_MODELS) $(MEMORY_MODELS) > $$dir/build.log 2>&1 \
	      || { echo "$(1) $$corner: no simulation, see $$dir"; exit 1; }; \
	      timeout $(RESET_CROSSING_TIMEOUT) vvp -n $$dir/bench.vvp -sdf-warn +sdf=$$dir/icarus.sdf +corner=$$corner \
	          $(RESET_CROSSING_PLUSARGS) > $$dir/simulation.log 2>&1 || true; } & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 $(CHECK_SCRIPTS)/reset_crossing.py verdict --design $(2) \
	    $(foreach pair,$(RESET_CROSSING_DELAYS),--corner $(CHECKS)/$(1)/$(firstword $(subst :, ,$(pair)))) \
	    > $(CHECKS)/$(1).log
	@cat $(CHECKS)/$(1).log
endef

check-reset-crossing: $(RESET_CROSSING_DESIGN) $(CHECKS)/kit_cells.v
	$(call reset_crossing,reset_crossing,$(RESET_CROSSING_DESIGN),$(RESET_CROSSING_ABSTRACT))
	@$(call passed,$(CHECKS)/reset_crossing.log)

# The bad input is the top synthesized with the slave of 2878fc6 (tests/cases/nlec_ahb_slave_reset_sync.sv) in
# place of rtl/nlec_ahb_slave.sv, in a folder of its own, since the top's synthesis writes to build/nlec_top under
# the folder it runs in. Some offset must end without the two-cycle ERROR.
RESET_CROSSING_BAD := $(CHECKS)/reset_crossing_bad_top
RESET_CROSSING_BAD_SLAVE := tests/cases/nlec_ahb_slave_reset_sync.sv
RESET_CROSSING_BAD_RUN := $(RESET_CROSSING_BAD)/synth_run

RESET_CROSSING_BAD_FILES = .files |= map(if . == "rtl/nlec_ahb_slave.sv" then "$(RESET_CROSSING_BAD_SLAVE)" else . end) \
    | if (.files | index("$(RESET_CROSSING_BAD_SLAVE)")) then . else error("no rtl/nlec_ahb_slave.sv") end

$(RESET_CROSSING_BAD)/nlec_top.json: $(TOP_DESIGN)
	@mkdir -p $(@D)
	jq -e '$(RESET_CROSSING_BAD_FILES)' $< > $@

$(RESET_CROSSING_BAD)/1_synth.v: $(RESET_CROSSING_BAD)/nlec_top.json $(RESET_CROSSING_BAD_SLAVE) $(TOP_RTL) \
        $(TOP_ABSTRACT_FILES) $(TOP_COMMON) $(TOP_FLOW)/synth.tcl
	@rm -rf $(RESET_CROSSING_BAD_RUN)
	@mkdir -p $(RESET_CROSSING_BAD_RUN)/$(TOP)/reports
	@ln -s $(CURDIR)/flow $(CURDIR)/rtl $(CURDIR)/tests $(RESET_CROSSING_BAD_RUN)/
	cd $(RESET_CROSSING_BAD_RUN) && env PORT_ABSTRACT=$(abspath $(TOP_ABSTRACT)) \
	    DESIGN_JSON=$(abspath $(RESET_CROSSING_BAD)/nlec_top.json) $(YOSYS) -c $(TOP_FLOW)/synth.tcl \
	    > $(abspath $(RESET_CROSSING_BAD))/synth.log 2>&1 || { tail -25 $(RESET_CROSSING_BAD)/synth.log; exit 1; }
	@mv $(RESET_CROSSING_BAD_RUN)/$(TOP)/1_synth.v $@

test-check-reset-crossing: $(RESET_CROSSING_BAD)/1_synth.v $(CHECKS)/kit_cells.v
	$(call reset_crossing,reset_crossing_bad,$(RESET_CROSSING_BAD)/1_synth.v,$(TOP_ABSTRACT))
	@if $(call passed,$(CHECKS)/reset_crossing_bad.log) \
	        || ! grep -Eq '^  FAIL +[0-9.]+ ns before edge n\+1: ' $(CHECKS)/reset_crossing_bad.log; then \
	    echo "check-reset-crossing did not fail a read on the slave with the reset synchronizer"; exit 1; \
	fi
	@echo "check-reset-crossing fails on the slave with the reset synchronizer, as it must"
