CI_OUT := build/ci
SIGNOFF := signoff run
CI_CHECKS := lock,design,bench,coverage

.PHONY: ci ci-function ci-early

ci: test-cells ci-function sim-directed flow-ci equiv-placed ci-early
	@echo "CI PASS"

# The top's mutant draw covers every module, the partition's included, so mutants run once.
ci-function:
	$(SIGNOFF) signoff/rdp_subch.toml --only $(CI_CHECKS) --out $(CI_OUT)/rdp_subch
	$(SIGNOFF) signoff/lepus_rdp.toml --only $(CI_CHECKS),mutants --out $(CI_OUT)/lepus_rdp

# early sign-off on the placed partition and on the synthesized top, which CI does not place
ci-early: flow-ci synth-top
	$(SIGNOFF) signoff/rdp_subch.toml --early build/rdp_subch/global_place.def --out $(CI_OUT)/rdp_subch.early
	$(SIGNOFF) signoff/lepus_rdp.toml --early $(TOP_SYNTH)/result/lepus_rdp.v --out $(CI_OUT)/lepus_rdp.early
