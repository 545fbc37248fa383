TOP := build/nlec_top
TOP_FLOW := flow/nlec_top
TOP_DESIGN ?= designs/nlec_top.json
TOP_RTL = $(shell jq -r '.files[]' $(TOP_DESIGN))
TOP_COMMON := flow/common.tcl $(TOP_FLOW)/settings.tcl
TOP_SDC := constraints/nlec_top.func.sdc constraints/nlec_top.shift.sdc constraints/nlec_top.flow.sdc
TOP_SETTINGS = 'THREADS=$(THREADS)' '$(TOOL_VERSIONS)'

# PARTITION ABSTRACT
# The partition's own abstract once its flow has written one, else a stand-in of the planned outline. The die
# follows the outline of whichever is used. The top hashes the partition's abstract but never asks make to rebuild
# it, so a top run leaves the partition's build alone.
PORT_OUTLINE ?= 1660 970
PORT_ABSTRACT_DIR := build/nlec_port/abstract
TOP_ABSTRACT = $(if $(wildcard $(PORT_ABSTRACT_DIR)/nlec_port.lef),$(PORT_ABSTRACT_DIR),$(TOP)/stub)
TOP_ABSTRACT_FILES = $(TOP_ABSTRACT)/nlec_port.lef $(TOP_ABSTRACT)/nlec_port_slow.lib
TOP_ABSTRACT_STUB = $(if $(wildcard $(PORT_ABSTRACT_DIR)/nlec_port.lef),,$(TOP_ABSTRACT_FILES))
TOP_ENV = env PORT_ABSTRACT=$(TOP_ABSTRACT)

.PHONY: top top-synth top-floorplan top-scan top-pdn top-place top-cts top-route top-final top-report \
        top-report-final check-top check-top-final test-check-top test-check-top-final check-eco-top \
        test-check-eco-top test-close-cuts clean-top

top: $(TOP)/5_place.odb top-report check-top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_1_cts.odb
top-route: $(TOP)/6_3_drt.odb
top-final: $(TOP)/6_final.gds top-report-final check-top-final

# $(call top_run,STAGE,COMMAND) runs one stage with its log and its wall time.
define top_run
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "nlec_top: $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(TOP)/logs/$(1).log 2>&1; then tail -25 $(TOP)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(TOP)/logs/$(1).seconds
endef
top_openroad = $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
top_route_openroad = $(TOP_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# STAND-IN ABSTRACT
$(TOP)/stub.stamp: FORCE
	$(call stamp,$(TOP_FLOW)/stub.tcl,'PORT_OUTLINE=$(PORT_OUTLINE)')
$(TOP)/stub/nlec_port.lef $(TOP)/stub/nlec_port_slow.lib &: $(TOP)/stub.stamp
	tclsh $(TOP_FLOW)/stub.tcl $(TOP)/stub $(PORT_OUTLINE)

# SYNTHESIS
$(TOP)/1_synth.stamp: $(TOP_DESIGN) $(TOP_ABSTRACT_STUB) FORCE
	$(call stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_ABSTRACT_FILES) $(TOP_COMMON) $(TOP_FLOW)/synth.tcl,$(TOP_SETTINGS))
$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call top_run,1_synth,$(TOP_ENV) DESIGN_JSON=$(TOP_DESIGN) $(YOSYS) -c $(TOP_FLOW)/synth.tcl)

# FLOORPLAN, SCAN, POWER GRID, PLACEMENT
# Each stage hashes the stamp of the stage before it, so a change upstream reruns everything after it.
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl,$(TOP_SETTINGS))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp | $(TOP)/1_synth.v
	$(call top_run,2_floorplan,$(top_openroad) $(TOP_FLOW)/floorplan.tcl)

$(TOP)/3_scan.stamp: $(TOP)/2_floorplan.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/scan.tcl,$(TOP_SETTINGS))
$(TOP)/3_scan.odb: $(TOP)/3_scan.stamp | $(TOP)/2_floorplan.odb
	$(call top_run,3_scan,$(top_openroad) $(TOP_FLOW)/scan.tcl)

$(TOP)/4_pdn.stamp: $(TOP)/3_scan.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl,$(TOP_SETTINGS))
$(TOP)/4_pdn.odb: $(TOP)/4_pdn.stamp | $(TOP)/3_scan.odb
	$(call top_run,4_pdn,$(top_openroad) $(TOP_FLOW)/pdn.tcl)

$(TOP)/5_place.stamp: $(TOP)/4_pdn.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/place.tcl flow/spares.tcl,$(TOP_SETTINGS))
$(TOP)/5_place.odb: $(TOP)/5_place.stamp | $(TOP)/4_pdn.odb
	$(call top_run,5_place,$(top_openroad) $(TOP_FLOW)/place.tcl)

# CLOCK TREE, ROUTING, FINAL
$(TOP)/6_1_cts.stamp: $(TOP)/5_place.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) $(TOP_ABSTRACT_FILES) $(TOP_FLOW)/cts.tcl,$(TOP_SETTINGS))
$(TOP)/6_1_cts.odb: $(TOP)/6_1_cts.stamp | $(TOP)/5_place.odb
	$(call top_run,6_1_cts,$(top_openroad) $(TOP_FLOW)/cts.tcl)

$(TOP)/6_2_grt.stamp: $(TOP)/6_1_cts.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/grt.tcl,$(TOP_SETTINGS))
$(TOP)/6_2_grt.odb: $(TOP)/6_2_grt.stamp | $(TOP)/6_1_cts.odb
	$(call top_run,6_2_grt,$(top_openroad) $(TOP_FLOW)/grt.tcl)

$(TOP)/6_3_drt.stamp: $(TOP)/6_2_grt.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/drt.tcl,$(TOP_SETTINGS) 'ROUTE_THREADS=$(ROUTE_THREADS)')
$(TOP)/6_3_drt.odb: $(TOP)/6_3_drt.stamp | $(TOP)/6_2_grt.odb
	$(call top_run,6_3_drt,$(top_route_openroad) $(TOP_FLOW)/drt.tcl)

# The last setup and hold misses are repaired on the routed wires, and only the nets that change are routed again.
$(TOP)/6_4_eco.stamp: $(TOP)/6_3_drt.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) flow/route_eco.tcl $(TOP_FLOW)/eco.tcl,$(TOP_SETTINGS) 'ROUTE_THREADS=$(ROUTE_THREADS)')
$(TOP)/6_4_eco.odb: $(TOP)/6_4_eco.stamp | $(TOP)/6_3_drt.odb
	$(call top_run,6_4_eco,$(top_route_openroad) $(TOP_FLOW)/eco.tcl)

# The antenna faults that the routed repair leaves, and pairs of via cuts that the kit's extraction joins, are
# mended by larger cells of the same kind, and only the nets on the changed cells are routed again.
$(TOP)/6_5_fix.stamp: $(TOP)/6_4_eco.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) flow/route_eco.tcl $(TOP_FLOW)/fix.tcl $(TOP_FLOW)/close_cuts.py,$(TOP_SETTINGS) \
	    'ROUTE_THREADS=$(ROUTE_THREADS)')
$(TOP)/6_5_fix.odb: $(TOP)/6_5_fix.stamp | $(TOP)/6_4_eco.odb
	$(call top_run,6_5_fix,$(top_route_openroad) $(TOP_FLOW)/fix.tcl)

# The database, DEF and netlist come from OpenROAD. The GDS comes from KLayout, with the partition's GDS merged
# into its four instances.
$(TOP)/6_final.stamp: $(TOP)/6_5_fix.stamp FORCE
	$(call stamp,$< $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW)/final.tcl flow/kit_timing.tcl,$(TOP_SETTINGS))
$(TOP)/6_final.odb: $(TOP)/6_final.stamp | $(TOP)/6_5_fix.odb
	$(call top_run,6_final,$(top_openroad) $(TOP_FLOW)/final.tcl)

$(TOP)/6_gds.stamp: $(TOP)/6_final.stamp FORCE
	$(call stamp,$< $(TOP_ABSTRACT)/nlec_port.lef build/nlec_port/6_final.gds $(TOP_FLOW)/gds.py,$(TOP_SETTINGS))
$(TOP)/6_final.gds: $(TOP)/6_gds.stamp $(TOP)/6_final.odb
	$(call top_run,6_gds,$(PYTHON_EXE) $(TOP_FLOW)/gds.py $(TOP)/6_final.def $(TOP_ABSTRACT)/nlec_port.lef \
	    build/nlec_port/6_final.gds $@)

# REPORTS
top-report-final: $(TOP)/6_final.odb
	@cat $(TOP)/reports/6_1_cts.txt $(TOP)/reports/6_2_grt.txt $(TOP)/reports/6_3_drt.txt $(TOP)/reports/6_4_eco.txt \
	    $(TOP)/reports/6_5_fix.txt $(TOP)/reports/6_final.txt
	@cat $(TOP)/logs/*.seconds > $(TOP)/reports/runtime.txt

top-report: $(TOP)/5_place.odb
	@cat $(TOP)/reports/place_timing.txt
	@cat $(TOP)/logs/*.seconds > $(TOP)/reports/runtime.txt
	@cat $(TOP)/reports/runtime.txt

# CHECKS
check-top: $(TOP)/5_place.odb
	$(call top_run,check_floorplan,$(TOP_ENV) ODB=$< $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan_top.tcl)
	$(call top_run,check_scan_enable,$(TOP_ENV) DESIGN=nlec_top ODB=$< SDC=constraints/nlec_top.shift.sdc $(top_openroad) \
	    flow/check_scan_enable.tcl)

check-top-final: $(TOP)/6_final.odb
	$(call top_run,check_floorplan_final,$(TOP_ENV) ODB=$< $(OPENROAD) -no_init -no_splash -exit \
	    flow/check_floorplan_top.tcl)
	$(call top_run,check_scan_enable_final,$(TOP_ENV) DESIGN=nlec_top ODB=$< SDC=constraints/nlec_top.shift.sdc \
	    $(top_openroad) flow/check_scan_enable.tcl)

# The check must fail on a database with a partition in the wrong orientation, a cell in the fuse keep-out, a
# table's capture flop moved away from its pin, no Metal2 obstruction over u_port3, one partition scan register
# moved away from its partition and another taken off its chain, and a spare flop that drives a spare inverter
# (while another's antenna diode on its scan net passes), and on one without the spare groups near a flop.
# The scan enable check must fail on shift constraints that hold scan_en.
test-check-top: $(TOP)/5_place.odb
	@mkdir -p $(TOP)/tests
	printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	    'set partition [$$block findInst u_port1]' 'lassign [$$partition getLocation] x y' \
	    '$$partition setPlacementStatus PLACED' '$$partition setOrient R0' '$$partition setLocation $$x $$y' \
	    'foreach cell [$$block getInsts] { if {![[$$cell getMaster] isBlock]} break }' \
	    'set die [$$block getDieArea]' '$$cell setLocation [expr {[$$die xMax] - 100000}] 100000' \
	    'set table [$$block findInst u_scorer/u_table0.u_table]' \
	    'set flop [[lindex [[[$$table findITerm {A_DOUT[0]}] getNet] getITerms] 0] getInst]' \
	    'if {$$flop eq $$table} { set flop [[lindex [[[$$table findITerm {A_DOUT[0]}] getNet] getITerms] 1] getInst] }' \
	    '$$flop setLocation 200000 1200000' \
	    'set port [[$$block findInst u_port3] getBBox]' \
	    'foreach obstruction [$$block getObstructions] {' '    set shape [$$obstruction getBBox]' \
	    '    if {[[$$shape getTechLayer] getName] ne "Metal2"} continue' \
	    '    if {[$$shape xMin] + [$$shape xMax] == [$$port xMin] + [$$port xMax]} {' \
	    '        odb::dbObstruction_destroy $$obstruction' '    }' '}' \
	    'set stages {}' 'foreach cell [$$block getInsts] {' \
	    '    if {[string match g_scan_stage* [$$cell getName]]} { lappend stages $$cell }' '}' \
	    '[lindex $$stages 0] setLocation 200000 1200000' '[[lindex $$stages 1] findITerm SCD] disconnect' \
	    '[$$block findInst spare_001_inv_1_0] setDoNotTouch 0' '[$$block findInst spare_002_antennanp_0] setDoNotTouch 0' \
	    'set inverter [[$$block findInst spare_001_inv_1_0] findITerm A]' '$$inverter disconnect' \
	    '$$inverter connect [[[$$block findInst spare_001_sdfrbpq_1_0] findITerm Q] getNet]' \
	    '[[$$block findInst spare_002_antennanp_0] findITerm A] connect [[[$$block findInst spare_002_sdfrbpq_1_0] findITerm Q] getNet]' \
	    'write_db $(TOP)/tests/bad_floorplan.odb' | $(top_openroad) > $(TOP)/tests/bad_floorplan.log 2>&1
	@if $(TOP_ENV) ODB=$(TOP)/tests/bad_floorplan.odb $(OPENROAD) -no_init -no_splash -exit \
	        flow/check_floorplan_top.tcl > $(TOP)/tests/check_bad_floorplan.log 2>&1; then \
	    echo "check_floorplan_top passed a mirrored partition and a cell in the keep-out"; exit 1; \
	fi
	@grep -h "MISS" $(TOP)/tests/check_bad_floorplan.log
	@grep -q "capture flops stand over" $(TOP)/tests/check_bad_floorplan.log
	@grep -q "no Metal2 obstruction covers partition u_port3" $(TOP)/tests/check_bad_floorplan.log
	@grep -q "partition scan registers farther than" $(TOP)/tests/check_bad_floorplan.log
	@grep -q "scan loads on" $(TOP)/tests/check_bad_floorplan.log
	@grep -q "spare spare_001_sdfrbpq_1_0 drives" $(TOP)/tests/check_bad_floorplan.log
	@! grep -q "spare spare_002_sdfrbpq_1_0 drives" $(TOP)/tests/check_bad_floorplan.log
	@echo "check_floorplan_top fails on the bad floorplan, as it must"
	env ODB=$< OUT=$(TOP)/tests/no_spare_group.odb 'TARGET=g_scan_stage[0].u_scan_stage/partition_scan_in[0]_reg' \
	    REACH=315 $(top_openroad) tests/cases/no_spare_group.tcl > $(TOP)/tests/no_spare_group.log 2>&1
	@if $(TOP_ENV) ODB=$(TOP)/tests/no_spare_group.odb $(OPENROAD) -no_init -no_splash -exit \
	        flow/check_floorplan_top.tcl > $(TOP)/tests/check_no_spare_group.log 2>&1; then \
	    echo "check_floorplan_top passed a top without the spare groups around u_port0's first scan register"; exit 1; \
	fi
	@grep -h "MISS.*spare" $(TOP)/tests/check_no_spare_group.log
	@if $(TOP_ENV) DESIGN=nlec_top ODB=$< SDC=tests/cases/nlec_top_scan_en_held.sdc $(top_openroad) \
	        flow/check_scan_enable.tcl > $(TOP)/tests/scan_enable_held.log 2>&1; then \
	    echo "check_scan_enable.tcl passed shift constraints that hold scan_en"; exit 1; \
	fi
	@echo "scan_en held: $$(grep -m1 MISS $(TOP)/tests/scan_enable_held.log | cut -c1-160)"

# The routed part must fail on a DEF with one signal wire, in its NETS section, put into the fuse keep-out 50 um
# inside the die's south-east corner.
test-check-top-final: $(TOP)/6_final.odb
	@mkdir -p $(TOP)/tests
	cp $< $(TOP)/tests/bad_final.odb
	awk '/^DIEAREA/ { x = $$7 - 50000 } /^NETS / { nets = 1 } nets && !done && / ROUTED Metal/ { print; \
	    printf "      NEW Metal3 ( %d 50000 ) ( %d 50000 )\n", x, x + 10000; done = 1; next } { print }' \
	    $(TOP)/6_final.def > $(TOP)/tests/bad_final.def
	@if $(TOP_ENV) ODB=$(TOP)/tests/bad_final.odb $(OPENROAD) -no_init -no_splash -exit \
	        flow/check_floorplan_top.tcl > $(TOP)/tests/check_bad_final.log 2>&1; then \
	    echo "check_floorplan_top passed a signal wire in the fuse keep-out"; exit 1; \
	fi
	@grep -h "MISS" $(TOP)/tests/check_bad_final.log
	@grep -q "routed through the fuse keep-out" $(TOP)/tests/check_bad_final.log
	@echo "check_floorplan_top fails on the bad routed top, as it must"

# ECO AGREEMENT
# The ECO stage's own figures against a fresh session on its database, then a fresh session on sign-off's views
# against sign-off's setup figure, once the top is signed off.
check-eco-top: $(TOP)/6_final.odb
	$(call top_run,check_eco_stage,env VIEWS=stage $(top_openroad) $(TOP_FLOW)/eco_compare.tcl)
	@test -f build/signoff/nlec_top/report.json || { echo "no sign-off report of the top"; exit 1; }
	$(call top_run,check_eco_signoff,env VIEWS=signoff $(top_openroad) $(TOP_FLOW)/eco_compare.tcl)
	@grep -h "^PASS\|^MISS" $(TOP)/logs/check_eco_stage.log $(TOP)/logs/check_eco_signoff.log

# The comparison must fail on a copy of the stage's report whose slow setup figure is 0.5 ns lower.
test-check-eco-top: $(TOP)/6_4_eco.odb
	@mkdir -p $(TOP)/tests
	awk '/after repair/ { after = 1 } after && $$1 == "setup_wns_slow_ns" { printf "%-22s %.3f\n", $$1, $$2 - 0.5; next } \
	    { print }' $(TOP)/reports/6_4_eco.txt > $(TOP)/tests/bad_eco.txt
	@if env VIEWS=stage REPORT=$(TOP)/tests/bad_eco.txt $(top_openroad) $(TOP_FLOW)/eco_compare.tcl \
	        > $(TOP)/tests/check_bad_eco.log 2>&1; then \
	    echo "eco_compare passed a stage report 0.5 ns off"; exit 1; \
	fi
	@grep -h "^MISS" $(TOP)/tests/check_bad_eco.log
	@grep -q "^MISS  setup_wns_slow_ns" $(TOP)/tests/check_bad_eco.log
	@echo "eco_compare fails on the altered stage report, as it must"

# JOINED VIA CUTS
# The fix stage's list of via cut pairs that the kit's extraction joins must hold two nets' cuts 220 nm apart and a
# signal cut 220 nm from a power via array, and nothing once those stand 290 nm apart, nor the array's own cuts. A
# missing DEF must not pass.
CLOSE_CUTS_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
test-close-cuts:
	@joined=$$($(PYTHON_EXE) $(TOP_FLOW)/close_cuts.py tests/cases/close_cuts/joined.def $(CLOSE_CUTS_LEF)) || exit 1; \
	echo "$$joined"; \
	test "$$(echo "$$joined" | awk '{ print $$6, $$7 }' | sort | paste -sd ';')" = "VDD c;a b" || { \
	    echo "close_cuts.py: joined.def must give the pairs a-b and VDD-c"; exit 1; }; \
	apart=$$($(PYTHON_EXE) $(TOP_FLOW)/close_cuts.py tests/cases/close_cuts/apart.def $(CLOSE_CUTS_LEF)) || exit 1; \
	test -z "$$apart" || { echo "close_cuts.py: apart.def must give no pair, gave: $$apart"; exit 1; }; \
	if $(PYTHON_EXE) $(TOP_FLOW)/close_cuts.py tests/cases/close_cuts/missing.def $(CLOSE_CUTS_LEF) 2>/dev/null; then \
	    echo "close_cuts.py passed a missing DEF"; exit 1; fi; \
	echo "close_cuts.py lists the joined pairs, none at 290 nm, and fails on a missing DEF, as it must"

clean-top:
	rm -rf $(TOP)/*.stamp $(TOP)/*.odb $(TOP)/*.sdc $(TOP)/*.v $(TOP)/*.def $(TOP)/*.gds $(TOP)/*.spef $(TOP)/logs \
	    $(TOP)/reports $(TOP)/stub $(TOP)/tests
