# Testbench of the 950 MHz core grade

.PHONY: grade-occupancy

# every run in both simulators, and the workload on each seed
$(eval $(call derivative_bench,grade,$(GRADE_DIR),$(GRADE_SRC),$(GRADE_PERIOD_NS),$(GRADE_DIR)/src.stamp))

# share of fabric cycles with an R beat in the workload's measured window
grade-occupancy: $(GRADE_DIR)/src.stamp
	@echo "grade-occupancy: the workload on $(GRADE_SRC) at $(GRADE_PERIOD_NS) ns"
	@CORE_PERIOD_NS=$(GRADE_PERIOD_NS) OWNCHECKS_BUILD=$(abspath $(GRADE_DIR)) \
	  bash $(GRADE_SRC)/tests/metrics/axi_occupancy.sh
