# ANTENNA RULE ON THE GDS
# sign-off's antenna check reads check_antennas on the routed wires, which sees neither the metal nor the gates
# inside a partition or a score table, and its DRC leaves antennas aside. The kit's antenna deck passes most gates
# across a block's edge, since it counts a driver that only a higher metal joins. So each level's GDS is read here
# with the kit's deck changed in three places (a driver or a diode protects a gate only from the metal that joins
# it): the run-time copy is written into the build folder from the kit's own file. The report is judged by
# flow/checks/antenna_report.py.
ANTENNA := build/checks/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_PORT_GDS ?= build/nlec_port/6_final.gds
ANTENNA_TOP_GDS ?= build/nlec_top/6_final.gds
PYTHON_EXE ?= python3

.PHONY: check-antenna-port check-antenna-top test-check-antenna

$(ANTENNA)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@test $$(grep -c '"d" => diode, var =>' $@.new) -eq 1 || { echo "the kit's antenna deck did not take the change"; exit 1; }
	@mv $@.new $@

# $(call antenna_check,GDS,CELL,NAME) runs the deck and leaves the judgment's exit status in $status (0 pass,
# 1 a gate over its limit, 2 not run). A missing GDS fails: the file is read as it stands, without a rebuild.
antenna_check = status=0; test -f $(1) || { echo "no GDS at $(1)"; status=2; }; \
    if [ $$status -eq 0 ]; then rm -f $(ANTENNA)/$(3).lyrdb; \
    klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(ANTENNA)/$(3).lyrdb) \
        -rd threads=$(ANTENNA_THREADS) > $(ANTENNA)/$(3).log 2>&1 || status=2; fi; \
    if [ $$status -eq 0 ]; then $(PYTHON_EXE) flow/checks/antenna_report.py $(ANTENNA)/$(3).lyrdb \
        --log $(ANTENNA)/$(3).log > $(ANTENNA)/$(3).txt || status=$$?; cat $(ANTENNA)/$(3).txt; fi

check-antenna-port: $(ANTENNA)/strict.drc
	@$(call antenna_check,$(ANTENNA_PORT_GDS),nlec_port,nlec_port); exit $$status

check-antenna-top: $(ANTENNA)/strict.drc
	@$(call antenna_check,$(ANTENNA_TOP_GDS),nlec_top,nlec_top); exit $$status

# A gate on a 200 um Metal1 wire with no diffusion on its net must fail; the same with a diode joined on Metal1
# must pass, and one at a ratio of about 210 must stand. A missing GDS must not pass.
test-check-antenna: $(ANTENNA)/strict.drc
	@mkdir -p $(ANTENNA)/cases
	$(PYTHON_EXE) tests/cases/gen_antenna_cases.py $(ANTENNA)/cases
	@$(call antenna_check,$(ANTENNA)/cases/antenna_long.gds,antenna_case,cases/long); \
	if [ $$status -ne 1 ] || ! grep -Eq '^FAIL .*: 307 on Metal1' $(ANTENNA)/cases/long.txt; then \
	    echo "check-antenna did not fail the gate on the long wire"; exit 1; fi
	@$(call antenna_check,$(ANTENNA)/cases/antenna_diode.gds,antenna_case,cases/diode); \
	if [ $$status -ne 0 ] || ! grep -q '^gates reported  0' $(ANTENNA)/cases/diode.txt; then \
	    echo "check-antenna did not pass the gate with a diode"; exit 1; fi
	@$(call antenna_check,$(ANTENNA)/cases/antenna_near.gds,antenna_case,cases/near); \
	if [ $$status -ne 0 ] || ! grep -Eq '^stands .*: 21[0-9] on Metal1' $(ANTENNA)/cases/near.txt; then \
	    echo "check-antenna did not let the gate at about 210 stand"; exit 1; fi
	@$(call antenna_check,$(ANTENNA)/cases/missing.gds,antenna_case,cases/missing); \
	if [ $$status -ne 2 ]; then echo "check-antenna did not refuse a missing GDS"; exit 1; fi
	@echo "check-antenna fails the gate on the long wire, passes it with a diode and lets 210 stand, as it must"
