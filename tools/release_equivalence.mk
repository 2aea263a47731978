# The RTL at 2,048 samples against release 2.0's RTL, in both directions: each side's synthesized netlist is
# proved against the other side's reference. Release 2.0's RTL comes from its commit, which a shallow clone
# lacks until it is fetched (git fetch --depth 1 origin $(RELEASE_COMMIT)).
RELEASE_COMMIT = 67e8278
RELEASE_EQ_DIR = $(realpath build)/release_equivalence
RELEASE_EQ_LIBS = $(foreach lib,$(LIB_FILES),--lib $(lib))
RELEASE_EQ_JOB = printf "%s\n" \
  "input_paths:" \
  "  - [in/ref.v, in/ref.v.boxes]" \
  "  - [in/net.v, in/ref.v.boxes]" \
  "verilog_design1_top: como_rbf" \
  "verilog_design2_top: como_rbf" \
  "liberty_files: [$(EQ_LIBS)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk]" \
  "control_rule: off" \
  "hints: [in/stages]" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json"

.PHONY: release-equivalence
release-equivalence:
	@test "$(DESIGN_NAME)" = como_rbf || { echo "release-equivalence: run it with release 2.0's settings"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release-equivalence: commit $(RELEASE_COMMIT) is not in this clone; fetch it first"; exit 1; }
	rm -rf $(RELEASE_EQ_DIR) && mkdir -p $(RELEASE_EQ_DIR)/release_rtl $(RELEASE_EQ_DIR)/tree/in \
	  $(RELEASE_EQ_DIR)/release/in
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_EQ_DIR)/release_rtl --strip-components=1
	$(SYNTH_RUN) $(RELEASE_EQ_DIR)/release_synth $(FIR_TAPS) $(RELEASE_EQ_DIR)/release_rtl \
	  > $(RELEASE_EQ_DIR)/release_synth.log 2>&1
	$(SYNTH_RUN) $(RELEASE_EQ_DIR)/tree_synth $(FIR_TAPS) $(RTL_DIR) > $(RELEASE_EQ_DIR)/tree_synth.log 2>&1
	$(SYNTH) ref --top como_rbf $(RELEASE_EQ_LIBS) -G FIR_TAPS=$(FIR_TAPS) -o $(RELEASE_EQ_DIR)/tree/in/ref.v \
	  $(RELEASE_EQ_DIR)/release_rtl/*.sv
	cp $(RELEASE_EQ_DIR)/tree_synth/$(DESIGN_NAME).v $(RELEASE_EQ_DIR)/tree/in/net.v
	cp -r $(RELEASE_EQ_DIR)/tree_synth/stages $(RELEASE_EQ_DIR)/tree/in/stages
	$(SYNTH) ref --top como_rbf $(RELEASE_EQ_LIBS) -G FIR_TAPS=$(FIR_TAPS) -o $(RELEASE_EQ_DIR)/release/in/ref.v \
	  $(filter-out $(RTL_DIR)/como_rbf_d4k.sv,$(wildcard $(RTL_DIR)/*.sv))
	cp $(RELEASE_EQ_DIR)/release_synth/$(DESIGN_NAME).v $(RELEASE_EQ_DIR)/release/in/net.v
	cp -r $(RELEASE_EQ_DIR)/release_synth/stages $(RELEASE_EQ_DIR)/release/in/stages
	$(RELEASE_EQ_JOB) > $(RELEASE_EQ_DIR)/tree/job.yaml
	$(RELEASE_EQ_JOB) > $(RELEASE_EQ_DIR)/release/job.yaml
	cd $(RELEASE_EQ_DIR)/tree && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 eqcheck.log; \
	  test $$status -eq 0
	cd $(RELEASE_EQ_DIR)/release && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 eqcheck.log; \
	  test $$status -eq 0

# the same proofs must fail on a copy of the RTL whose shortest delay is 45 instead of 44, with no proof
# (exit 2) or a difference (exit 1)
RELEASE_EQ_FAULT_DIR = $(realpath build)/release_equivalence_fault
.PHONY: release-equivalence-fault
release-equivalence-fault:
	rm -rf $(RELEASE_EQ_FAULT_DIR) && mkdir -p $(RELEASE_EQ_FAULT_DIR)
	cp -r $(RTL_DIR) $(RELEASE_EQ_FAULT_DIR)/rtl
	sed -i "s/DELAY_BITS'(44)/DELAY_BITS'(45)/" $(RELEASE_EQ_FAULT_DIR)/rtl/focus_recursion.sv
	! cmp -s $(RTL_DIR)/focus_recursion.sv $(RELEASE_EQ_FAULT_DIR)/rtl/focus_recursion.sv
	if $(MAKE) release-equivalence RTL_DIR=$(RELEASE_EQ_FAULT_DIR)/rtl RELEASE_EQ_DIR=$(RELEASE_EQ_FAULT_DIR)/run \
	  > $(RELEASE_EQ_FAULT_DIR)/run.log 2>&1; then echo "release-equivalence-fault: the faulted RTL passed"; exit 1; fi
	@grep -q "Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)" $(RELEASE_EQ_FAULT_DIR)/run.log \
	  || { echo "release-equivalence-fault: no failing verdict"; tail -n 5 $(RELEASE_EQ_FAULT_DIR)/run.log; exit 1; }
	@echo "release-equivalence-fault: the faulted RTL fails as it must"
