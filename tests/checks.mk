# Project checks beyond the sign-off command

OWN_CHECKS = scan xcheck slvt gating utilization idle-power latency

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS)) own-check-scan-cut

# Run every check, and write the misses as rows for signoff/pending.
own-checks:
	@tests/own_checks.sh

$(addprefix own-check-,$(OWN_CHECKS)): own-check-%:
	@tests/own_checks.sh $*

# The scan check must fail on a netlist with one chain cut.
own-check-scan-cut:
	@mkdir -p build/ownchecks/cut
	@python3 tests/scan/cut_chain.py --chain 3 --out build/ownchecks/cut/cut.v \
	  --netlist $(if $(wildcard build/layout/final.v),build/layout/final.v,build/layout/place.v)
	@if NETLIST=build/ownchecks/cut/cut.v OWNCHECKS_BUILD=build/ownchecks/cut tests/scan/run.sh; then \
	  echo "own-check-scan-cut: FAIL, the scan check passed a cut chain"; exit 1; \
	else echo "own-check-scan-cut: pass, the scan check found the cut chain"; fi
