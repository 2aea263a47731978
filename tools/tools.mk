THREADS = $(NUM_CORES)

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# a metal-only change's patch, mapped onto the spare kinds by synthesis
ECO_MAP_SCRIPT = tools/eco_map.sh
ECO_MAP_RUN = sh $(ECO_MAP_SCRIPT) $(firstword $(LIB_FILES)) {input} {output} {top} {sdc} $(SPARE_LOGIC_MASTERS)

# place and route; the checks stop at any name that matches nothing or any guessed value
PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -exit
PNR_CHECK_RUN = $(PNR) --no-guess -threads $(THREADS) -exit
export POST_SCAN_STITCH_TCL = tools/hooks/scan_enable_tree.tcl
export CHECKS_TCL = tools/hooks/checks.tcl
export REPAIR_DESIGN_TCL = tools/hooks/scan_enable_tree.tcl
export WRITE_GDS_TCL = tools/hooks/write_gds.tcl

# equivalence of the stitched netlist with the RTL, scan held off and the scan outputs taken away;
# the checker wants a real folder with its inputs one level down. The reset bypass mux is built of
# gates, which the control rule flags as a possible pulse on every clear; test_mode is static, so
# the rule is off and pulses go unchecked
EQCHECK = eqcheck
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_LIBS = $(subst $(eval) ,$(COMMA) ,$(strip $(LIB_FILES)))
COMMA = ,
# the checker's job on in/ref.v and in/net.v, scan held off, with the synthesis stages as hints
EQ_JOB_LINES = "input_paths:" \
  "  - [in/ref.v, in/ref.v.boxes]" \
  "  - [in/net.v, in/ref.v.boxes]" \
  "verilog_design1_top: $(DESIGN_NAME)" \
  "verilog_design2_top: $(DESIGN_NAME)" \
  "liberty_files: [$(EQ_LIBS)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "hints: [in/stages]" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json"

equivalence: stitch
	@$(STAGE) equivalence --after stitch --inputs $(wildcard $(RTL_DIR)/*.sv) tools/tools.mk flow/remove_ports.py \
	  --values FIR_TAPS=$(FIR_TAPS) -- sh -c '\
	  rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
	  $(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) -G FIR_TAPS=$(FIR_TAPS) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(wildcard $(RTL_DIR)/*.sv) && \
	  python3 flow/remove_ports.py --port scan_out $(FLOW_DIR)/3_2_scan.v > $(EQ_DIR)/in/net.v && \
	  cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages && \
	  printf "%s\n" $(EQ_JOB_LINES) > $(EQ_DIR)/job.yaml && \
	  cd $(EQ_DIR) && $(EQCHECK) --config job.yaml'
include tools/release_equivalence.mk

# the same check on the routed netlist of the final layout, with its clock tree, buffers, tie and spare cells;
# ROUTED_EQ_RTL names the RTL of the reference, which the fault run sets to a copy with a planted fault
ROUTED_EQ_DIR ?= $(realpath $(FLOW_DIR))/eqcheck_routed
ROUTED_EQ_RTL ?= $(RTL_DIR)
.PHONY: routed-equivalence routed-equivalence-fault
routed-equivalence: final
	rm -rf $(ROUTED_EQ_DIR) && mkdir -p $(ROUTED_EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) -G FIR_TAPS=$(FIR_TAPS) \
	  --remove-port scan_out --findings $(ROUTED_EQ_DIR)/in/ref.found -o $(ROUTED_EQ_DIR)/in/ref.v \
	  $(wildcard $(ROUTED_EQ_RTL)/*.sv) > $(ROUTED_EQ_DIR)/ref.log 2>&1
	python3 flow/remove_ports.py --port scan_out $(FINAL_DIR)/$(DESIGN_NAME).v > $(ROUTED_EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(ROUTED_EQ_DIR)/in/stages
	printf "%s\n" $(EQ_JOB_LINES) > $(ROUTED_EQ_DIR)/job.yaml
	cd $(ROUTED_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 eqcheck.log; \
	  exit $$status

# the FIR's rounding constant one higher in a copy of the RTL: the routed netlist must not prove equal to it. As
# in release-equivalence-fault, the checker ends such a run with no proof (exit 2), since registers start free
# and no relation between them holds, and that fails as a difference would
ROUTED_EQ_FAULT_DIR = $(realpath $(FLOW_DIR))/eqcheck_routed_fault
routed-equivalence-fault: final
	rm -rf $(ROUTED_EQ_FAULT_DIR) && mkdir -p $(ROUTED_EQ_FAULT_DIR)
	cp -r $(RTL_DIR) $(ROUTED_EQ_FAULT_DIR)/rtl
	sed -i "s/ACCUMULATOR_WIDTH'(1024)/ACCUMULATOR_WIDTH'(1025)/" $(ROUTED_EQ_FAULT_DIR)/rtl/fir_filter.sv
	! cmp -s $(RTL_DIR)/fir_filter.sv $(ROUTED_EQ_FAULT_DIR)/rtl/fir_filter.sv
	if $(MAKE) --no-print-directory routed-equivalence ROUTED_EQ_RTL=$(ROUTED_EQ_FAULT_DIR)/rtl \
	  ROUTED_EQ_DIR=$(ROUTED_EQ_FAULT_DIR)/run > $(ROUTED_EQ_FAULT_DIR)/run.log 2>&1; then \
	  echo "routed-equivalence-fault: the faulted RTL proved equal"; exit 1; fi
	@grep -q "Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)" $(ROUTED_EQ_FAULT_DIR)/run.log \
	  || { echo "routed-equivalence-fault: no failing verdict"; tail -n 5 $(ROUTED_EQ_FAULT_DIR)/run.log; exit 1; }
	@echo "routed-equivalence-fault: the faulted RTL has no proof of equality, as it must not"
