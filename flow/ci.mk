# LANDING CHECKS
# Each step is a target of its own, so that .ci/run can count them. Every signoff run gets its own folder.
CI := build/ci
CI_STEPS := ci-model ci-function-top ci-function-port ci-port ci-early-port ci-top ci-early-top ci-antenna ci-close-cuts

.PHONY: ci $(CI_STEPS)
ci: $(CI_STEPS)

# The model's self-test, and the directed vectors regenerated from it must equal the committed ones.
ci-model:
	python3 model/test_model.py
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# SCORES
# $(call ci_scores,LEVEL,FOLDER) prints the mutant and coverage scores from the run's report, and fails where the
# mutant scores are missing.
ci_scores = jq -er '(.checks.mutants.items // []) as $$mutants | if ($$mutants | length) == 2 \
    then ($$mutants + (.checks.coverage.items // []))[] | "$(1) \(.name): \(.text | sub("; see .*"; ""))" \
    else error("$(1): no mutant scores in the report") end' $(2)/report.json

ci-function-top:
	signoff run signoff/nlec_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/top-function
	@$(call ci_scores,nlec_top,$(CI)/top-function)

ci-function-port:
	signoff run signoff/nlec_port.toml --only lock,design,bench,mutants --out $(CI)/port-function
	@$(call ci_scores,nlec_port,$(CI)/port-function)

ci-early-port: ci-port
	signoff run signoff/nlec_port.toml --early $(PORT)/3_1_global_place.odb --out $(CI)/port-early

# The top is checked on its placed floorplan with the partition's abstract from the placed partition.
ci-top: port-abstract
	$(MAKE) top check-top

ci-early-top: ci-top
	signoff run signoff/nlec_top.toml --early $(TOP)/5_place.odb --out $(CI)/top-early

# The antenna rule on the GDS (flow/antenna.mk) on its test layouts: it must fail the gate on a long wire.
ci-antenna:
	$(MAKE) test-check-antenna

# The fix stage's list of via cut pairs that the kit's extraction joins, on its test layouts.
ci-close-cuts:
	$(MAKE) test-close-cuts
