SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export THREADS
# Magic, which sign-off's LVS runs, stops with a segmentation fault when HOME is unset.
export HOME ?= $(CURDIR)/build/home

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null | head -1; $(OPENROAD) -version 2>/dev/null | head -1)

.PHONY: all ci FORCE
all: port

# CONTENT STAMPS
# $(call stamp,FILES,SETTINGS) writes the hash of every file and setting to the target, and touches the target
# only when that hash changes. Stages depend on stamps, so they rerun when their inputs change, never on dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

include flow/port.mk
include flow/top.mk
include flow/ci.mk
include flow/checks.mk
include flow/pictures.mk
include flow/flat.mk
include flow/handoff.mk
include flow/tm2.mk
include flow/antenna.mk
include flow/signoff.mk
