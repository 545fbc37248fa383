HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
OPENROAD ?= openroad
THREADS ?= 4
PORT ?= build/nlec_port
TOP ?= build/nlec_top

.PHONY: handoff handoff-inputs test-handoff
.DELETE_ON_ERROR:

# $(call handoff_views,LEVEL) names every view of one level.
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
    $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc))
HANDOFF_VIEWS := $(call handoff_views,nlec_port) $(call handoff_views,nlec_top)

# The hand-off reads both levels' final files as they stand, in a make of its own, so that it never starts a flow
# stage and stops where a final file is missing.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk

handoff:
	@+$(HANDOFF_MAKE) handoff-inputs
	@+$(HANDOFF_MAKE) handoff-views
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt

# $(call handoff_run,NAME,COMMAND) runs one session with its log in the work folder.
define handoff_run
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: $(1)"
	@if ! $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; then tail -25 $(HANDOFF_WORK)/$(1).log; exit 1; fi
endef
handoff_openroad = THREADS=$(THREADS) PORT_ABSTRACT=$(PORT)/abstract $(OPENROAD) -no_init -no_splash \
    -threads $(THREADS) -exit

# FINAL FILES
# Every file that the views come from must exist. The partition's abstract and parasitics must have been written
# from its final database as it stands, the top must have been built on that abstract, and the top's GDS must hold
# the partition's final GDS. Each stamp holds the hashes of the files that its stage read.
HANDOFF_INPUTS = $(addprefix $(PORT)/,6_final.odb 6_final.gds 6_final.v 6_final.stamp \
                   $(HANDOFF_CORNERS:%=6_final_%.spef) spef.stamp abstract.stamp abstract/nlec_port.lef \
                   $(HANDOFF_CORNERS:%=abstract/nlec_port_%.lib)) \
                 $(addprefix $(TOP)/,6_final.odb 6_final.gds 6_final.v 6_final.stamp 6_1_cts.stamp 6_gds.stamp)

# $(call handoff_read,STAMP,FILE,REMEDY) fails unless STAMP holds the hash of FILE as it stands.
handoff_read = grep -q "^$$(sha256sum < $(2) | cut -d' ' -f1) " $(1) || { echo "handoff: $(1) was not made from $(2)"; \
    echo "$(3)"; exit 1; }

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "handoff: no $$file"; missing=1; }; done; \
	test $$missing = 0 || { echo "handoff: both levels must be built to GDS first (make signoff)"; exit 1; }
	@grep -qx 'PORT_ABSTRACT_SOURCE=6_final' $(PORT)/abstract.stamp || { \
	    echo "handoff: the partition's abstract does not come from its final database"; \
	    echo "make port-abstract PORT_ABSTRACT_SOURCE=6_final writes it"; exit 1; }
	@$(call handoff_read,$(PORT)/abstract.stamp,$(PORT)/6_final.stamp,make port-abstract PORT_ABSTRACT_SOURCE=6_final \
	    writes it again)
	@$(call handoff_read,$(PORT)/spef.stamp,$(PORT)/6_final.stamp,make port-spef extracts it again)
	@$(call handoff_read,$(TOP)/6_1_cts.stamp,$(PORT)/abstract/nlec_port.lef,make top-final builds the top again)
	@$(call handoff_read,$(TOP)/6_1_cts.stamp,$(PORT)/abstract/nlec_port_slow.lib,make top-final builds the top again)
	@$(call handoff_read,$(TOP)/6_gds.stamp,$(TOP)/6_final.stamp,make top-final streams it again)
	@$(call handoff_read,$(TOP)/6_gds.stamp,$(PORT)/6_final.gds,make top-final streams it again)

# TEST
# The check of the final files must fail on a top without its final database, on a partition abstract from
# placement and on partition parasitics from an older final database.
HANDOFF_TEST := $(HANDOFF_WORK)/test

# $(call handoff_bad_port,NAME,STAMP,EDIT) links the partition's final files into a folder of the test, with STAMP
# changed by the sed command EDIT.
define handoff_bad_port
	@mkdir -p $(HANDOFF_TEST)/$(1)/abstract
	@for file in $(filter-out $(PORT)/$(2),$(filter $(PORT)/%,$(HANDOFF_INPUTS))); do \
	    ln -s $(abspath $(PORT))/$${file#$(PORT)/} $(HANDOFF_TEST)/$(1)/$${file#$(PORT)/}; done
	sed '$(3)' $(PORT)/$(2) > $(HANDOFF_TEST)/$(1)/$(2)
endef

test-handoff:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/empty
	$(call handoff_bad_port,placed_abstract,abstract.stamp,s/^PORT_ABSTRACT_SOURCE=.*/PORT_ABSTRACT_SOURCE=3_2_place/)
	$(call handoff_bad_port,old_spef,spef.stamp,/6_final.stamp$$/s/^[0-9a-f]*/0000/)
	@for case in "TOP=$(HANDOFF_TEST)/empty:no $(HANDOFF_TEST)/empty/6_final.odb" \
	             "PORT=$(HANDOFF_TEST)/placed_abstract:abstract does not come from its final database" \
	             "PORT=$(HANDOFF_TEST)/old_spef:spef.stamp was not made from"; do \
	    setting=$${case%%:*}; message=$${case#*:}; \
	    if $(HANDOFF_MAKE) handoff-inputs $$setting > $(HANDOFF_TEST)/inputs.log 2>&1; then \
	        echo "the hand-off passed $$setting"; exit 1; fi; \
	    grep -q "$$message" $(HANDOFF_TEST)/inputs.log || { cat $(HANDOFF_TEST)/inputs.log; exit 1; }; \
	    echo "$$setting: $$(grep -m1 '^handoff:' $(HANDOFF_TEST)/inputs.log)"; \
	done
	@echo "the hand-off fails on each bad input, as it must"

# VIEWS
# The views' rules exist only in the hand-off's own make, in which the final files have no rules of their own.
ifeq ($(firstword $(MAKEFILE_LIST)),flow/handoff.mk)

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt

# PARTITION VIEWS
HANDOFF_PORT := $(HANDOFF_DIR)/nlec_port

$(HANDOFF_PORT)/nlec_port.gds: $(PORT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/nlec_port.v: $(PORT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/nlec_port.lef: $(PORT)/abstract/nlec_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/nlec_port_%.lib: $(PORT)/abstract/nlec_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/nlec_port_%.spef: $(PORT)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints as read on the final database, with the port budgets resolved against the tree.
$(HANDOFF_PORT)/nlec_port.%.sdc: constraints/nlec_port.%.sdc flow/nlec_port/mode_sdc.tcl $(PORT)/6_final.odb \
        $(HANDOFF_CORNERS:%=$(PORT)/6_final_%.spef)
	$(call handoff_run,nlec_port_sdc_$*,env MODE=$* OUT=$@ $(handoff_openroad) flow/nlec_port/mode_sdc.tcl)

# TOP VIEWS
HANDOFF_TOP := $(HANDOFF_DIR)/nlec_top
HANDOFF_TOP_SCRIPTS := flow/common.tcl flow/nlec_top/settings.tcl

$(HANDOFF_TOP)/nlec_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/nlec_top.v: $(TOP)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/nlec_top.lef: $(TOP)/6_final.odb flow/nlec_top/handoff_lef.tcl $(HANDOFF_TOP_SCRIPTS)
	$(call handoff_run,nlec_top_lef,env ODB=$< OUT=$@ $(handoff_openroad) flow/nlec_top/handoff_lef.tcl)

# Same extraction and corner scaling as the flat timing run's.
$(HANDOFF_TOP)/nlec_top_%.spef: $(TOP)/6_final.odb flow/flat/extract.tcl
	$(call handoff_run,nlec_top_spef_$*,env CORNER=$* ODB=$< SPEF=$@ $(handoff_openroad) flow/flat/extract.tcl)

# One session for each corner, because a session with several corners writes the slow delays into every view.
$(HANDOFF_TOP)/nlec_top_%.lib: $(HANDOFF_TOP)/nlec_top_%.spef $(PORT)/abstract/nlec_port_%.lib $(TOP)/6_final.odb \
        constraints/nlec_top.func.sdc flow/nlec_top/handoff_model.tcl $(HANDOFF_TOP_SCRIPTS)
	$(call handoff_run,nlec_top_lib_$*,env CORNER=$* ODB=$(TOP)/6_final.odb SPEF=$< \
	    VIEW_SDC=$(HANDOFF_WORK)/nlec_top_view_$*.sdc OUT=$@ $(handoff_openroad) flow/nlec_top/handoff_model.tcl)

$(HANDOFF_TOP)/nlec_top.%.sdc: constraints/nlec_top.%.sdc flow/nlec_top/handoff_sdc.tcl $(HANDOFF_TOP_SCRIPTS) \
        $(TOP)/6_final.odb $(HANDOFF_CORNERS:%=$(PORT)/abstract/nlec_port_%.lib) \
        $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/nlec_top_%.spef)
	$(call handoff_run,nlec_top_sdc_$*,env MODE=$* ODB=$(TOP)/6_final.odb SPEF_PREFIX=$(HANDOFF_TOP)/nlec_top \
	    OUT=$@ $(handoff_openroad) flow/nlec_top/handoff_sdc.tcl)

# README
define HANDOFF_README
POMBAL-NLEC hand-off views

The design is the hardened partition nlec_port, placed four times, and the top nlec_top. Every view below comes
from its level's final database (6_final) of one build and is written by make handoff. The corners are slow
(1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V), and the modes are func and shift.

file                             made from                                                  estimate
nlec_port/nlec_port.gds          partition 6_final.gds with the cells and banks merged      no
nlec_port/nlec_port.lef          partition abstract of 6_final (write_abstract_lef)         no
nlec_port/nlec_port.v            partition 6_final.v (fill cells left out)                  no
nlec_port/nlec_port_slow.lib     partition abstract of 6_final with the slow SPEF           yes, RC scaled
nlec_port/nlec_port_typ.lib      partition abstract of 6_final with the typ SPEF            no
nlec_port/nlec_port_fast.lib     partition abstract of 6_final with the fast SPEF           yes, RC scaled
nlec_port/nlec_port_slow.spef    partition 6_final, nominal rules, capacitance x 1.12       yes, RC scaled
nlec_port/nlec_port_typ.spef     partition 6_final, nominal rules                           no
nlec_port/nlec_port_fast.spef    partition 6_final, nominal rules, capacitance x 0.88       yes, RC scaled
nlec_port/nlec_port.func.sdc     constraints/nlec_port.func.sdc read on 6_final             no
nlec_port/nlec_port.shift.sdc    constraints/nlec_port.shift.sdc read on 6_final            no
nlec_top/nlec_top.gds            top 6_final.gds with the partition GDS in its 4 instances  no
nlec_top/nlec_top.lef            top 6_final (write_abstract_lef)                           no
nlec_top/nlec_top.v              top 6_final.v (fill cells left out)                        no
nlec_top/nlec_top_slow.lib       top 6_final with the slow SPEF and nlec_port_slow.lib      yes, RC scaled
nlec_top/nlec_top_typ.lib        top 6_final with the typ SPEF and nlec_port_typ.lib        no
nlec_top/nlec_top_fast.lib       top 6_final with the fast SPEF and nlec_port_fast.lib      yes, RC scaled
nlec_top/nlec_top_slow.spef      top 6_final, nominal rules, capacitance x 1.12             yes, RC scaled
nlec_top/nlec_top_typ.spef       top 6_final, nominal rules                                 no
nlec_top/nlec_top_fast.spef      top 6_final, nominal rules, capacitance x 0.88             yes, RC scaled
nlec_top/nlec_top.func.sdc       constraints/nlec_top.func.sdc read on 6_final              no
nlec_top/nlec_top.shift.sdc      constraints/nlec_top.shift.sdc read on 6_final             no

Parasitics

The kit's only extraction rules from a reference extractor are nominal (rcx_patterns.rules). The slow and fast
SPEF scale the extracted coupling and ground capacitance by 1.12 and 0.88, as sign-off scales them, and keep the
nominal resistance. They and the Liberty views built on them are therefore estimates of those corners.

Timing models

Each Liberty view is written by write_timing_model in a session of its own corner, from the func constraints
without input driving cells and with scan_en left free, so it holds the shift arcs too. The top's views leave
scan_mode free as well, and the partition's hold it at 0. The arcs carry no OCV derate, so the 5% derate of the
constraints must be applied to them. Sign-off times slow and fast at both levels, so typ is given for reference.

The SRAMs (RM_IHPSG13_2P_256x32 banks, RM_IHPSG13_1P_256x64 score tables) have slow, typ and fast Liberty views of
their own in the kit, so their timing is characterized at each corner, not scaled. Their fast views are
characterized at -55 C only, and the fast views here pair them with the standard cells at -40 C.

Hierarchy

The top holds nlec_port as a block, seen through its LEF abstract and its Liberty view at each corner. The top's
Liberty views and the reference pins in its SDC take the partition's timing from those views. The top's netlist
instantiates nlec_port four times without its contents, and its SPEF covers the top's own nets, so a flat
analysis also reads nlec_port.v and nlec_port_<corner>.spef for every instance. The top's GDS is complete. Each
LEF abstract blocks every metal layer that its level uses over the whole area and gives the supplies as pins on the
level's top grid layer (TopMetal1 for the partition, TopMetal2 for the top).

Constraints

Each SDC is its mode's constraints as read on the final database with the extracted parasitics of all three
corners. Every input and output delay counts from a register clock pin near the mean clock arrival of the built
tree. The partition's func SDC holds its port budgets, which leave the top 60% of the period.

The kit's own views of the standard cells and SRAMs are not copied here, and are read from the PDK.
endef
export HANDOFF_README

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) flow/handoff.mk
	@echo "handoff: README"
	@printf '%s\n' "$$HANDOFF_README" > $@

endif
