# Testbench of the 950 MHz core grade

GRADE_BENCH = $(abspath $(GRADE_DIR)/bench)
GRADE_SEED_BENCH = $(abspath $(GRADE_DIR)/seeds)
GRADE_SEEDS = 1 2 3 4 5 6 7 8
GRADE_RATE_MIN = 500

.PHONY: grade-bench grade-seeds grade-occupancy

# every run of the patched bench in both simulators on the grade's copy
grade-bench: $(GRADE_DIR)/src.stamp
	@echo "grade-bench: every run in both simulators on $(GRADE_SRC) at $(GRADE_PERIOD_NS) ns"
	CORE_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_BUILD=$(GRADE_BENCH) bash $(GRADE_SRC)/tests/run_bench.sh all

# The workload on each seed must reach the rate, because one beat lost in the window reads 499.
grade-seeds: $(GRADE_DIR)/src.stamp
	@echo "grade-seeds: the workload on seeds $(GRADE_SEEDS) at $(GRADE_PERIOD_NS) ns"
	@CORE_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_BUILD=$(GRADE_SEED_BENCH) \
	  bash $(GRADE_SRC)/tests/run_bench.sh verilator workload | sed 's/^/grade-seeds: /'
	@status=0; \
	for seed in $(GRADE_SEEDS); do \
	  log=$(GRADE_SEED_BENCH)/logs/workload_seed$$seed.log; \
	  (cd $(GRADE_SRC) && timeout 300 $(GRADE_SEED_BENCH)/verilator/Vnpe_tb +test=workload +seed=$$seed \
	    +verilator+rand+reset+0 +period_ns=$(GRADE_PERIOD_NS)) > $$log 2>&1; \
	  run=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  rate=$$(sed -n 's/^FIGURE nodes_per_1000_cycles //p' $$log); \
	  if [ $$run -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$rate" ]; then \
	    echo "grade-seeds: seed $$seed FAIL, the run failed (exit $$run, last line: $$last), see $$log"; status=1; \
	  elif [ $$rate -lt $(GRADE_RATE_MIN) ]; then \
	    echo "grade-seeds: seed $$seed FAIL, $$rate nodes per 1,000 core cycles, below $(GRADE_RATE_MIN)"; status=1; \
	  else \
	    echo "grade-seeds: seed $$seed $$rate nodes per 1,000 core cycles"; \
	  fi; \
	done; \
	exit $$status

# share of fabric cycles with an R beat in the workload's measured window
grade-occupancy: $(GRADE_DIR)/src.stamp
	@echo "grade-occupancy: the workload on $(GRADE_SRC) at $(GRADE_PERIOD_NS) ns"
	@CORE_PERIOD_NS=$(GRADE_PERIOD_NS) OWNCHECKS_BUILD=$(abspath $(GRADE_DIR)) \
	  bash $(GRADE_SRC)/tests/metrics/axi_occupancy.sh
