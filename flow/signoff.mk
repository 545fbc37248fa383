# SIGN-OFF
# Both levels are rebuilt to GDS, signoff judges each, and the own checks run on the final databases. The
# partition's sign-off runs while the top is built, and the checks while the top is judged. Every step runs even
# when another fails, and the summary gives each step's result, time and verdict.
SIGNOFF_DIR := build/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_CHECKS := check-port check-top-final check-scan-port check-scan-top check-xreset check-gates-top check-tm2 \
                  check-bus-table check-reset-crossing flat-timing test-check-port test-check-top test-check-scan \
                  test-check-xreset test-check-gates test-check-tm2 test-check-bus-table test-check-top-final \
                  test-check-reset-crossing test-flat-timing test-check-eco-top check-antenna-port check-antenna-top \
                  test-check-antenna test-close-cuts

.PHONY: signoff signoff-port signoff-top signoff-port-build signoff-top-build signoff-checks

# $(call signoff_step,TARGET) runs one make target with its log, and adds its line to the summary.
define signoff_step
start=$$(date +%s); \
if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_DIR)/steps/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
verdict=$$(grep -ho '^SIGNOFF [A-Z]* [a-z_]*' $(SIGNOFF_DIR)/steps/$(1).log | tail -1); \
printf '%-22s %-5s %6d s  %s\n' $(1) $$result $$(( $$(date +%s) - start )) "$$verdict" >> $(SIGNOFF_SUMMARY); \
test $$result = pass
endef

signoff:
	@rm -rf $(SIGNOFF_DIR)/steps $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_DIR)/steps
	@echo "make signoff at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes'), $$(date -u +%FT%TZ)" \
	    > $(SIGNOFF_SUMMARY)
	@status=0; \
	{ $(call signoff_step,signoff-port-build); } || status=1; \
	{ $(call signoff_step,signoff-port); } & port_job=$$!; \
	{ $(call signoff_step,signoff-top-build); } || status=1; \
	wait $$port_job || status=1; \
	{ $(call signoff_step,signoff-top); } & top_job=$$!; \
	for check in $(SIGNOFF_CHECKS); do { $(call signoff_step,$$check); } || status=1; done; \
	wait $$top_job || status=1; \
	{ $(call signoff_step,check-eco-top); } || status=1; \
	echo "finished $$(date -u +%FT%TZ)" >> $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status

# The partition to GDS with its views from the routed database, then the top on those views.
signoff-port-build:
	$(MAKE) --no-print-directory port-final
	$(MAKE) --no-print-directory port-abstract port-spef PORT_ABSTRACT_SOURCE=6_final

signoff-top-build:
	$(MAKE) --no-print-directory top-final

signoff-port:
	signoff run signoff/nlec_port.toml

signoff-top:
	signoff run signoff/nlec_top.toml
