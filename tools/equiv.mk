# Equivalence of the last netlist with the RTL

EQCHECK_CLOCKS = core_clk fab_clk
EQCHECK_CONSTANTS = scan_en: 0
EQCHECK_REMOVED_PORTS = scan_out
EQCHECK_WALL_S = 3600
EQCHECK_HINTS = $(SYNTH_DIR)/stages
EQCHECK_LIBERTY = $(SYNTH_DIR)/liberty.f

# Under free the netlist must agree whatever value an x of the RTL takes.
# dont_care lets the x take whichever value serves, which is a weaker claim.
EQCHECK_GOLDEN_X = free

# Redo the proof only when its inputs or settings change
$(EQUIV_DIR)/inputs.stamp: $(SYNTH_NETLIST) $(EQUIV_NETLIST) FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(EQUIV_NETLIST) tools/equiv.mk,$(EQCHECK_CLOCKS) $(EQCHECK_CONSTANTS) $(EQCHECK_REMOVED_PORTS) $(EQCHECK_GOLDEN_X))

comma := ,
empty :=
space := $(empty) $(empty)

# Write the reference without the scan outputs, which the RTL ties low and the scan step rewires.
# The netlist copy loses them too, as an inner wire.
# eqcheck refuses paths through the build link, so it runs in the real folder with its inputs in in/.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.stamp
	@echo "eqcheck: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $@
	@mkdir -p $(EQUIV_DIR)/in
	@printf '%s\n' $(RTL_FILES) > $(EQUIV_DIR)/in/rtl.f
	@echo "eqcheck: reference of the RTL without $(EQCHECK_REMOVED_PORTS)"
	@gatesyn --no-guess ref --top $(TOP) $(addprefix --lib ,$(file < $(EQCHECK_LIBERTY))) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --ignore-assertions --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v -f $(EQUIV_DIR)/in/rtl.f
	@args=(); for port in $(EQCHECK_REMOVED_PORTS); do \
	  args+=(-e "/^module /,/\\);/{s/ $$port,//;s/,[[:space:]]*$$port\\)/)/}" \
	        -e "s/^([[:space:]]*)output ((\\[[0-9]+:[0-9]+\\] )?)$$port;/\\1wire \\2$$port;/"); \
	done; sed -E "$${args[@]}" $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	@cp -r $(EQCHECK_HINTS) $(EQUIV_DIR)/in/stages
	@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings \
	  | sed 's/^/eqcheck: the RTL leaves a value open: /' || true
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(EQCHECK_LIBERTY) | paste -sd, - | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQCHECK_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQCHECK_CLOCKS)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQCHECK_CONSTANTS)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -m1 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: FAIL, exit $$status (only 0 passes)"; exit 1; fi
	@grep -m1 'Verdict' $(EQUIV_DIR)/eqcheck.out > $@
	@echo "eqcheck: PASS"
