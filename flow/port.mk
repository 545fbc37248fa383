PORT := build/nlec_port
PORT_FLOW := flow/nlec_port
PORT_DESIGN ?= designs/nlec_port.json
PORT_RTL = $(shell jq -r '.files[]' $(PORT_DESIGN))
PORT_COMMON := flow/common.tcl $(PORT_FLOW)/settings.tcl
PORT_SDC := $(wildcard constraints/nlec_port.*.sdc)
PORT_SETTINGS = 'THREADS=$(THREADS)' '$(TOOL_VERSIONS)'
PORT_CORNERS := slow typ fast

.PHONY: port port-synth port-floorplan port-place port-cts port-route port-eco port-final port-abstract port-spef port-report \
        port-report-final ci-port early-port check-port test-check-port test-ci-port clean-port

port: $(PORT)/3_2_place.odb port-report check-port
port-synth: $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_3_pdn.odb
port-place: $(PORT)/3_2_place.odb
port-cts: $(PORT)/4_cts.odb
port-route: $(PORT)/5_2_drt.odb
port-eco: $(PORT)/5_3_eco.odb
port-final: $(PORT)/6_final.gds
port-abstract: $(PORT_CORNERS:%=$(PORT)/abstract/nlec_port_%.lib) $(PORT)/abstract/nlec_port.lef
port-spef: $(PORT_CORNERS:%=$(PORT)/6_final_%.spef)

# $(call port_run,STAGE,COMMAND) runs one stage with its log and its wall time.
define port_run
	@mkdir -p $(PORT)/logs $(PORT)/reports
	@echo "nlec_port: $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(PORT)/logs/$(1).log 2>&1; then tail -25 $(PORT)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(PORT)/logs/$(1).seconds
endef
port_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
# Detailed routing may use more threads than the other stages.
ROUTE_THREADS ?= 8
port_route_openroad = env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# SYNTHESIS
$(PORT)/1_synth.stamp: $(PORT_DESIGN) FORCE
	$(call stamp,$(PORT_DESIGN) $(PORT_RTL) $(PORT_COMMON) $(PORT_FLOW)/synth.tcl,$(PORT_SETTINGS))

$(PORT)/1_synth.v: $(PORT)/1_synth.stamp
	$(call port_run,1_synth,env DESIGN_JSON=$(PORT_DESIGN) $(YOSYS) -c $(PORT_FLOW)/synth.tcl)

# FLOORPLAN, SCAN, POWER GRID, PLACEMENT
# Each stage hashes the stamp of the stage before it, so a change upstream reruns everything after it.
$(PORT)/2_1_floorplan.stamp: $(PORT)/1_synth.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/floorplan.tcl,$(PORT_SETTINGS))
$(PORT)/2_1_floorplan.odb: $(PORT)/2_1_floorplan.stamp | $(PORT)/1_synth.v
	$(call port_run,2_1_floorplan,$(port_openroad) $(PORT_FLOW)/floorplan.tcl)

$(PORT)/2_2_scan.stamp: $(PORT)/2_1_floorplan.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/scan.tcl,$(PORT_SETTINGS))
$(PORT)/2_2_scan.odb: $(PORT)/2_2_scan.stamp | $(PORT)/2_1_floorplan.odb
	$(call port_run,2_2_scan,$(port_openroad) $(PORT_FLOW)/scan.tcl)

$(PORT)/2_3_pdn.stamp: $(PORT)/2_2_scan.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/pdn.tcl,$(PORT_SETTINGS))
$(PORT)/2_3_pdn.odb: $(PORT)/2_3_pdn.stamp | $(PORT)/2_2_scan.odb
	$(call port_run,2_3_pdn,$(port_openroad) $(PORT_FLOW)/pdn.tcl)

$(PORT)/3_1_global_place.stamp: $(PORT)/2_3_pdn.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/place_global.tcl flow/spares.tcl,$(PORT_SETTINGS))
$(PORT)/3_1_global_place.odb: $(PORT)/3_1_global_place.stamp | $(PORT)/2_3_pdn.odb
	$(call port_run,3_1_global_place,$(port_openroad) $(PORT_FLOW)/place_global.tcl)

$(PORT)/3_2_place.stamp: $(PORT)/3_1_global_place.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/place.tcl,$(PORT_SETTINGS))
$(PORT)/3_2_place.odb: $(PORT)/3_2_place.stamp | $(PORT)/3_1_global_place.odb
	$(call port_run,3_2_place,$(port_openroad) $(PORT_FLOW)/place.tcl)

# CLOCK TREE, ROUTING, FINAL
$(PORT)/4_cts.stamp: $(PORT)/3_2_place.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) flow/gate_latency.tcl $(PORT_FLOW)/cts.tcl,$(PORT_SETTINGS))
$(PORT)/4_cts.odb: $(PORT)/4_cts.stamp | $(PORT)/3_2_place.odb
	$(call port_run,4_cts,$(port_openroad) $(PORT_FLOW)/cts.tcl)

$(PORT)/5_1_grt.stamp: $(PORT)/4_cts.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/grt.tcl,$(PORT_SETTINGS))
$(PORT)/5_1_grt.odb: $(PORT)/5_1_grt.stamp | $(PORT)/4_cts.odb
	$(call port_run,5_1_grt,$(port_openroad) $(PORT_FLOW)/grt.tcl)

$(PORT)/5_2_drt.stamp: $(PORT)/5_1_grt.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/drt.tcl,$(PORT_SETTINGS) 'ROUTE_THREADS=$(ROUTE_THREADS)')
$(PORT)/5_2_drt.odb: $(PORT)/5_2_drt.stamp | $(PORT)/5_1_grt.odb
	$(call port_run,5_2_drt,$(port_route_openroad) $(PORT_FLOW)/drt.tcl)

# The last setup, hold and electrical misses are repaired on the extracted wires, and the signal nets routed again.
$(PORT)/5_3_eco.stamp: $(PORT)/5_2_drt.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) flow/route_eco.tcl $(PORT_FLOW)/eco.tcl,$(PORT_SETTINGS) \
	    'ROUTE_THREADS=$(ROUTE_THREADS)')
$(PORT)/5_3_eco.odb: $(PORT)/5_3_eco.stamp | $(PORT)/5_2_drt.odb
	$(call port_run,5_3_eco,$(port_route_openroad) $(PORT_FLOW)/eco.tcl)

# The database, DEF and netlist come from OpenROAD, the GDS from KLayout.
$(PORT)/6_final.stamp: $(PORT)/5_3_eco.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/final.tcl flow/kit_timing.tcl \
	    $(PORT_FLOW)/gds.py,$(PORT_SETTINGS))
$(PORT)/6_final.odb: $(PORT)/6_final.stamp | $(PORT)/5_3_eco.odb
	$(call port_run,6_final,$(port_openroad) $(PORT_FLOW)/final.tcl)
$(PORT)/6_final.gds: $(PORT)/6_final.odb
	$(call port_run,6_gds,$(PYTHON_EXE) $(PORT_FLOW)/gds.py $(PORT)/6_final.def $@)

# PARASITICS
# One extraction of the final database for each corner, read by the views.
$(PORT)/spef.stamp: $(PORT)/6_final.stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_FLOW)/spef.tcl,$(PORT_SETTINGS))
$(PORT)/6_final_%.spef: $(PORT)/spef.stamp | $(PORT)/6_final.odb
	$(call port_run,spef_$*,env CORNER=$* $(port_openroad) $(PORT_FLOW)/spef.tcl)

# ABSTRACT
# The views come from the routed database with extracted parasitics once it exists, and from the placement before
# that, as in CI from a clean checkout. One session for each corner, because a session with several corners writes
# the slow clock-to-output into every view. From the routed database each view reads its own corner's parasitics.
PORT_ABSTRACT_SOURCE ?= $(if $(wildcard $(PORT)/6_final.odb),6_final,3_2_place)
$(PORT)/abstract.stamp: $(PORT)/$(PORT_ABSTRACT_SOURCE).stamp FORCE
	$(call stamp,$< $(PORT_COMMON) $(PORT_SDC) $(PORT_FLOW)/abstract.tcl,$(PORT_SETTINGS) \
	    'PORT_ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE)')
PORT_ABSTRACT_SPEF := $(if $(filter 6_final,$(PORT_ABSTRACT_SOURCE)),$(PORT)/6_final_%.spef)
$(PORT)/abstract/nlec_port_%.lib: $(PORT)/abstract.stamp $(PORT_ABSTRACT_SPEF) | $(PORT)/$(PORT_ABSTRACT_SOURCE).odb
	$(call port_run,abstract_$*,env CORNER=$* STAGE=$(PORT_ABSTRACT_SOURCE) $(port_openroad) $(PORT_FLOW)/abstract.tcl)
$(PORT)/abstract/nlec_port.lef: $(PORT)/abstract/nlec_port_slow.lib

# REPORTS
# Slack at the slow corner in each sign-off mode, with ideal clocks.
port-report: $(PORT)/3_2_place.odb
	$(call port_run,report_func,env STAGE=3_2_place MODE=func $(port_openroad) $(PORT_FLOW)/report.tcl)
	$(call port_run,report_shift,env STAGE=3_2_place MODE=shift $(port_openroad) $(PORT_FLOW)/report.tcl)
	@cat $(PORT)/reports/3_2_place_func.txt $(PORT)/reports/3_2_place_shift.txt
	@cat $(PORT)/logs/*.seconds > $(PORT)/reports/runtime.txt

# Slack at the slow and fast corners in each sign-off mode, on the final database with extracted parasitics.
port-report-final: $(PORT)/6_final.odb
	$(call port_run,report_final_func,env STAGE=6_final MODE=func $(port_openroad) $(PORT_FLOW)/report.tcl)
	$(call port_run,report_final_shift,env STAGE=6_final MODE=shift $(port_openroad) $(PORT_FLOW)/report.tcl)
	@cat $(PORT)/reports/6_final_func.txt $(PORT)/reports/6_final_shift.txt
	@cat $(PORT)/logs/*.seconds > $(PORT)/reports/runtime.txt

# CHECKS
# The floorplan check holds the placed database to the floorplan and scan targets.
check-port: $(PORT)/3_2_place.odb
	$(call port_run,check_floorplan,env ODB=$< $(port_openroad) flow/check_floorplan_port.tcl)

# Each check must fail on a bad input: a bank in the wrong orientation and a spare group removed for the floorplan
# check, an unmatched constraint, an unconstrained endpoint, an illegal macro and an open supply pin for the CI
# checks, and shift constraints that hold scan_en for the scan enable check.
test-check-port: $(PORT)/3_1_global_place.odb
	@mkdir -p $(PORT)/tests
	env ODB=$< OUT=$(PORT)/tests/bad_bank.odb $(port_openroad) tests/cases/nlec_port_bad_bank.tcl \
	    > $(PORT)/tests/bad_bank.log 2>&1
	@if env ODB=$(PORT)/tests/bad_bank.odb $(port_openroad) flow/check_floorplan_port.tcl \
	        > $(PORT)/tests/check_bad_bank.log 2>&1; then \
	    echo "check_floorplan_port.tcl passed a bank in the wrong orientation"; exit 1; \
	fi
	@echo "wrong orientation: $$(grep -m1 MISS $(PORT)/tests/check_bad_bank.log)"
	env ODB=$< OUT=$(PORT)/tests/no_spare_group.odb 'TARGET=cfg_rdata[2]_reg' REACH=45 $(port_openroad) \
	    tests/cases/no_spare_group.tcl > $(PORT)/tests/no_spare_group.log 2>&1
	@if env ODB=$(PORT)/tests/no_spare_group.odb $(port_openroad) flow/check_floorplan_port.tcl \
	        > $(PORT)/tests/check_no_spare_group.log 2>&1; then \
	    echo "check_floorplan_port.tcl passed a floorplan without the spare group beside cfg_rdata[2]"; exit 1; \
	fi
	@echo "spare group removed: $$(grep -m1 'MISS.*spare' $(PORT)/tests/check_no_spare_group.log)"

test-ci-port: $(PORT)/3_1_global_place.odb
	@mkdir -p $(PORT)/tests
	env ODB=$< OUT=$(PORT)/tests/bad_macro.odb $(port_openroad) tests/cases/nlec_port_bad_macro.tcl \
	    > $(PORT)/tests/bad_macro.log 2>&1
	env ODB=$< OUT=$(PORT)/tests/bad_supply.odb $(port_openroad) tests/cases/nlec_port_bad_supply.tcl \
	    > $(PORT)/tests/bad_supply.log 2>&1
	@for case in "$<:tests/cases/nlec_port_unmatched.sdc:unmatched constraint" \
	             "$<:tests/cases/nlec_port_unconstrained.sdc:unconstrained endpoint" \
	             "$(PORT)/tests/bad_macro.odb:constraints/nlec_port.func.sdc:illegal macro" \
	             "$(PORT)/tests/bad_supply.odb:constraints/nlec_port.func.sdc:open supply pin"; do \
	    IFS=: read -r odb sdc label <<< "$$case"; \
	    if env ODB=$$odb MODE=func SDC=$$sdc $(port_openroad) $(PORT_FLOW)/ci.tcl > $(PORT)/tests/ci.log 2>&1; then \
	        echo "ci.tcl passed a case with an $$label"; exit 1; \
	    fi; \
	    echo "$$label: $$(grep -m1 -A1 MISS $(PORT)/tests/ci.log | tr '\n' ' ' | cut -c1-160)"; \
	done
	@if env DESIGN=nlec_port ODB=$< SDC=tests/cases/nlec_port_scan_en_held.sdc $(port_openroad) \
	        flow/check_scan_enable.tcl > $(PORT)/tests/scan_enable_held.log 2>&1; then \
	    echo "check_scan_enable.tcl passed shift constraints that hold scan_en"; exit 1; \
	fi
	@echo "scan_en held: $$(grep -m1 MISS $(PORT)/tests/scan_enable_held.log | cut -c1-160)"

# CI
# Synthesis through global placement, then the constraints in every mode, the macros, the supplies and the
# floorplan targets, and each of these checks once on a bad input.
ci-port: $(PORT)/3_1_global_place.odb
	$(call port_run,ci_func,env ODB=$< MODE=func $(port_openroad) $(PORT_FLOW)/ci.tcl)
	$(call port_run,ci_shift,env ODB=$< MODE=shift $(port_openroad) $(PORT_FLOW)/ci.tcl)
	$(call port_run,ci_flow,env ODB=$< MODE=flow $(port_openroad) $(PORT_FLOW)/ci.tcl)
	$(call port_run,ci_floorplan,env ODB=$< $(port_openroad) flow/check_floorplan_port.tcl)
	$(call port_run,ci_scan_enable,env DESIGN=nlec_port ODB=$< SDC=constraints/nlec_port.shift.sdc $(port_openroad) \
	    flow/check_scan_enable.tcl)
	$(MAKE) --no-print-directory test-check-port test-ci-port
	@cat $(PORT)/logs/*.seconds

# The sign-off command's early run on the placed partition: constraints in every mode, before routing.
early-port: $(PORT)/3_1_global_place.odb
	signoff run signoff/nlec_port.toml --early $< --out $(PORT)/early

clean-port:
	rm -rf $(PORT)/*.stamp $(PORT)/*.odb $(PORT)/*.sdc $(PORT)/*.v $(PORT)/*.def $(PORT)/*.gds $(PORT)/*.spef \
	    $(PORT)/abc.constr $(PORT)/logs $(PORT)/reports $(PORT)/abstract $(PORT)/tests

# HAND-OFF
