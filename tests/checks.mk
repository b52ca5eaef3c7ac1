# Project checks beyond the sign-off command

OWN_CHECKS = scan xcheck slvt gating utilization idle-power latency

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS))

# Run every check, and write the misses as rows for signoff/pending.
own-checks:
	@tests/own_checks.sh

$(addprefix own-check-,$(OWN_CHECKS)): own-check-%:
	@tests/own_checks.sh $*

# Each case gives one check a bad input built from the layout, and passes only when that check fails on it.
# tests/cases/run_case.sh lists the cases.
.PHONY: check-cases
check-cases:
	@tests/cases/run_case.sh

case-%:
	@tests/cases/run_case.sh $*
