# Bench runs on a patched copy

# The copies hold what the bench script reads: the RTL, the bench, the scripts and the design description.
SOURCE_COPIED = $(shell find rtl tb tests tools -type f ! -path '*/__pycache__/*' | sort) design.json
SOURCE_PATCH = patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet

# Copy the sources into $(1), then apply each patch of $(2) in order.
define source_copy
	@echo "source-copy: $(1) from the sources with $(or $(2),no patch)"
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $(SOURCE_COPIED) $(1)/
	@for patch_file in $(2); do \
	  echo "source-copy: apply $$patch_file"; \
	  $(SOURCE_PATCH) -d $(1) < $$patch_file || { echo "source-copy: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@cp $< $@
endef

BENCH_SEEDS = 1 2 3 4 5 6 7 8
BENCH_RATE_MIN = 500
# runs of the bench beyond the twelve that sign-off's bench takes from the design description
BENCH_EXTRA_RUNS = residency bound_rate,latency=fixed bound_rate,latency=random,seed=1

# NAME-bench runs every run of the patched bench in both simulators, and
# NAME-seeds the workload on each seed, which must reach the rate, because one
# beat lost in the window reads 499.
# $(call derivative_bench,NAME,DIR,SRC,PERIOD_NS,PREREQUISITES)
define derivative_bench
.PHONY: $(1)-bench $(1)-seeds

$(1)-bench: $(5)
	@echo "$(1)-bench: every run in both simulators on $(3) at $(4) ns"
	CORE_PERIOD_NS=$(4) BENCH_BUILD=$(abspath $(2)/bench) bash $(3)/tests/run_bench.sh all

$(1)-seeds: $(5)
	@echo "$(1)-seeds: the workload on seeds $(BENCH_SEEDS) at $(4) ns"
	@CORE_PERIOD_NS=$(4) BENCH_BUILD=$(abspath $(2)/seeds) \
	  bash $(3)/tests/run_bench.sh verilator workload | sed 's/^/$(1)-seeds: /'
	@status=0; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(abspath $(2)/seeds)/logs/workload_seed$$$$seed.log; \
	  (cd $(3) && timeout 300 $(abspath $(2)/seeds)/verilator/Vnpe_tb +test=workload +seed=$$$$seed \
	    +verilator+rand+reset+0 +period_ns=$(4)) > $$$$log 2>&1; \
	  run=$$$$?; \
	  last=$$$$(grep -v '^- ' $$$$log | grep -v '^\s*$$$$' | tail -n 1); \
	  rate=$$$$(sed -n 's/^FIGURE nodes_per_1000_cycles //p' $$$$log); \
	  if [ $$$$run -ne 0 ] || [ "$$$$last" != "BENCH PASS" ] || [ -z "$$$$rate" ]; then \
	    echo "$(1)-seeds: seed $$$$seed FAIL, the run failed (exit $$$$run, last line: $$$$last), see $$$$log"; status=1; \
	  elif [ $$$$rate -lt $(BENCH_RATE_MIN) ]; then \
	    echo "$(1)-seeds: seed $$$$seed FAIL, $$$$rate nodes per 1,000 core cycles, below $(BENCH_RATE_MIN)"; status=1; \
	  else \
	    echo "$(1)-seeds: seed $$$$seed $$$$rate nodes per 1,000 core cycles"; \
	  fi; \
	done; \
	exit $$$$status
endef

# the 850 MHz block's own sources
$(eval $(call derivative_bench,block,$(BUILD)/block,$(CURDIR),1.176,))
