SETTINGS ?= flow/settings.mk
ifndef KIT_DIR
include $(SETTINGS)
endif
include tools/sim.mk

# the level's flow and design description, as its settings and sign-off configuration name them; each level's
# checks sit beside its flow (build/checks for build/flow, build/checks_d4k for build/flow_d4k)
FLOW_OUT ?= $(or $(FLOW_DIR),build/flow)
CHECKS_DIR ?= $(or $(patsubst build/flow%,build/checks%,$(filter build/flow%,$(FLOW_OUT))),build/checks)
DESIGN_JSON := $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$(SIGNOFF_LEVEL).toml)
BENCH_RUNS ?= tb/runs$(patsubst design%.json,%,$(notdir $(DESIGN_JSON))).txt
CASES_DIR ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' \
  $(DESIGN_JSON) 2>/dev/null)

# kit models for gate-level simulation
CELL_MODELS ?= $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_DIR)/sg13g2_sram/verilog/$(MACRO_MASTER).v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CHECKS_LEFS ?= $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CHECKS_RC ?= $(PLATFORM_DIR)/setRC.tcl
# corners: the SRAM's fast view is characterized at -55 C
SRAM_LIB = $(KIT_DIR)/sg13g2_sram/lib/$(MACRO_MASTER)
SLOW_LIBS ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib,$(SRAM_LIB)_slow_1p08V_125C.lib
TYPICAL_LIBS ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
FAST_LIBS ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib,$(SRAM_LIB)_fast_1p32V_m55C.lib

# inputs: the final layout once the flow has written it, else the placed one; the reports name them
FINAL_OUT ?= $(FLOW_OUT)/final
LATEST_NETLIST := $(or $(wildcard $(FINAL_OUT)/$(DESIGN_NAME).v),$(FLOW_OUT)/3_2_scan.v)
LATEST_DEF := $(or $(wildcard $(FINAL_OUT)/$(DESIGN_NAME).def),$(FLOW_OUT)/3_3_place_detail.def)
LATEST_SPEF := $(wildcard $(FINAL_OUT)/$(DESIGN_NAME).spef)

SCAN_NETLIST ?= $(LATEST_NETLIST)
SCAN_CHAIN_LIST ?= $(FLOW_OUT)/scan_chains.tcl
XCHECK_NETLISTS ?= $(FLOW_OUT)/synth/$(DESIGN_NAME).v $(LATEST_NETLIST)
XCHECK_RUN ?= first_line
POWER_NETLIST ?= $(LATEST_NETLIST)
POWER_DEF ?= $(LATEST_DEF)
POWER_SPEF ?= $(LATEST_SPEF)
# the slow corner's maximum RC extraction beside the nominal one, which a routed layout must have
POWER_SLOW_SPEF ?= $(if $(POWER_SPEF),$(FINAL_OUT)/$(DESIGN_NAME)_slow.spef)
comma := ,
POWER_SLOW_LIBS ?= $(subst $(comma), ,$(SLOW_LIBS))
FIGURES_LAYOUT ?= $(LATEST_DEF)
FIGURES_SPEF ?= $(LATEST_SPEF)
# each corner's scaled extraction, which a routed layout must have
FIGURES_SLOW_SPEF ?= $(if $(FIGURES_SPEF),$(FINAL_OUT)/$(DESIGN_NAME)_slow.spef)
FIGURES_FAST_SPEF ?= $(if $(FIGURES_SPEF),$(FINAL_OUT)/$(DESIGN_NAME)_fast.spef)
CHECKS_SDC ?= $(SDC_FILE)

.PHONY: own-checks scan-shift xcheck power-ratio power-breakdown layout-figures spare-report mask-diff own-checks-faults \
  gate-activity gate-activity-fault added-cases added-cases-fault read-multicycle-fault same-as-release cases-check

# every check runs, and the target fails if any of them failed
own-checks:
	@status=0; \
	for check in scan-shift xcheck power-ratio layout-figures spare-report $(if $(ECO_BASE_FLOW),mask-diff); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chain-list $(SCAN_CHAIN_LIST) \
	  --simulator "$(SIM_RUN)" --models $(CELL_MODELS) --bench tests/scan/scan_shift_tb.sv --lef $(CHECKS_LEFS) \
	  --prefix "$(INSTANCE_PREFIX)" --output $(CHECKS_DIR)/scan

xcheck:
	python3 scripts/xcheck.py --netlist $(XCHECK_NETLISTS) --simulator "$(SIM_RUN)" --models $(CELL_MODELS) \
	  --bench tests/xcheck/xcheck_tb.sv --stimulus $(CASES_DIR)/$(XCHECK_RUN).stim --rtl $(DESIGN_JSON) \
	  --output $(CHECKS_DIR)/xcheck

# bank and request gate enables asserted on the RTL over every case; the fault run plants stuck enables and an
# ignored mask in copies of rtl/, and fails if any of them passes
GATE_ACTIVITY = python3 scripts/gate_activity.py --simulator "$(SIM_RUN)" --models $(CELL_MODELS) \
  --bench tests/gates/gate_activity_tb.sv --design $(DESIGN_JSON) --runs $(BENCH_RUNS)

gate-activity:
	$(GATE_ACTIVITY) --output $(CHECKS_DIR)/gates

gate-activity-fault:
	$(GATE_ACTIVITY) --faults --output $(CHECKS_DIR)/gates_faults

# the derivative's read-data registers, each moved to capture one edge early in a copy of rtl/: the read
# assertions must fail and every port keep its values. At 2,048 samples the two edges are one, so the run
# belongs to the derivative alone
read-multicycle-fault:
	@test $(DELAY_SAMPLES) -gt 2048 || { echo "read-multicycle-fault: the two-cycle read is the derivative's"; exit 1; }
	$(GATE_ACTIVITY) --read-fault --output $(CHECKS_DIR)/read_multicycle_fault

# release 2.0's case files whose delays stay within 44 to 2,047, run unchanged on the derivative's RTL
# (design review, row Q1)
same-as-release:
	@test $(DELAY_SAMPLES) -gt 2048 || { echo "same-as-release: runs on the derivative"; exit 1; }
	$(ADDED_CASES_RUN) --case-folder tests/cases --plusargs +cases=tests/cases/ \
	  --cases $$(python3 tests/cases/generate.py --list-same) mask_replace --output $(CHECKS_DIR)/same_as_release

# every committed case file against the generators at both depths
cases-check:
	python3 tests/cases/generate.py --check
	python3 tests/cases/generate.py --depth 4096 --check

# the bench runs that the design description gives the sign-off, against the level's run list, with the
# stimulus and expected files of every case (design review, row L4)
.PHONY: bench-list
bench-list:
	python3 scripts/bench_runs.py --design $(DESIGN_JSON) --runs $(BENCH_RUNS) --output $(CHECKS_DIR)/bench_list

# cases that the project adds to the locked testbench's, each run alone on the RTL, with their committed files
# checked against the generator. The fault run loads a copy of the mask into the bank gate a cycle late, which
# the added cases must catch while the locked first_line run passes, and then gives the check runs that must
# not pass
ADDED_CASES ?= mask_replace reset_tables_long
ADDED_CASES_RUN = python3 scripts/added_cases.py --simulator "$(SIM_RUN)" --models $(CELL_MODELS) \
  --bench tb/como_rbf_tb.sv --design $(DESIGN_JSON) --cases $(ADDED_CASES)

added-cases:
	python3 tests/cases/generate_mask_replace.py --depth $(DELAY_SAMPLES) --check
	python3 tests/cases/generate_reset_tables_long.py --depth $(DELAY_SAMPLES) --check
	$(ADDED_CASES_RUN) --output $(CHECKS_DIR)/added_cases

added-cases-fault:
	$(ADDED_CASES_RUN) --faults --runs $(BENCH_RUNS) --must-pass first_line --output $(CHECKS_DIR)/added_cases_fault
	python3 -m pytest -q tests/test_added_cases.py

# at the functional period, judged at the slow and typical corners against the level's limits; an empty limit
# is left off the command line, which the script then fails on
CLOCK_PERIOD := $(shell sed -n 's/^set clock_period //p' constraints/func.sdc)
POWER_RATIO = python3 scripts/power_ratio.py --period-ns $(CLOCK_PERIOD) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
  $(if $(POWER_SLOW_SPEF),--slow-spef $(POWER_SLOW_SPEF)) $(if $(POWER_SPEF),--typical-spef $(POWER_SPEF)) \
  --sdc $(CHECKS_SDC) --lef $(CHECKS_LEFS) --slow-lib $(POWER_SLOW_LIBS) --typical-lib $(TYPICAL_LIBS) \
  --rc $(CHECKS_RC) --simulator "$(SIM_RUN)" --activity-options "$(SIM_ACTIVITY)" --models $(CELL_MODELS) \
  --design $(DESIGN_JSON) --cases $(CASES_DIR) --prefix "$(INSTANCE_PREFIX)"

POWER_LIMITS = $(if $(POWER_FULL_LOAD_MAX_MW),--full-load-max-mw $(POWER_FULL_LOAD_MAX_MW)) \
  $(if $(POWER_QUARTER_MAX_PCT),--quarter-max-pct $(POWER_QUARTER_MAX_PCT)) \
  $(if $(POWER_SPINE_MAX_PCT),--spine-max-pct $(POWER_SPINE_MAX_PCT)) \
  $(if $(POWER_IDLE_MAX_PCT),--idle-max-pct $(POWER_IDLE_MAX_PCT))

power-ratio:
	$(POWER_RATIO) $(POWER_LIMITS) --output $(CHECKS_DIR)/power

# classes, units and clock tree behind the power check's figures, read from its folder; it fails when that
# folder is missing or was made from another netlist or layout
BREAKDOWN_SYNTH_NETLIST ?= $(wildcard $(FLOW_OUT)/synth/$(DESIGN_NAME).v)
power-breakdown:
	python3 scripts/power_breakdown.py --power $(CHECKS_DIR)/power --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --lef $(CHECKS_LEFS) --liberty $(POWER_SLOW_LIBS) \
	  $(if $(BREAKDOWN_SYNTH_NETLIST),--synthesized $(BREAKDOWN_SYNTH_NETLIST)) --prefix "$(INSTANCE_PREFIX)" \
	  --output $(CHECKS_DIR)/breakdown

# the clock tree's least lead of each SRAM clock over its bank's registers at the slow corner, a value of the
# settings, since the read path that sets it differs between the levels; the placed-cell ceiling and the setup
# margin of every mode are the level's too, and an empty one is left off for the script to fail on
FIGURES_NETLIST ?= $(LATEST_NETLIST)
layout-figures:
	@test -n "$(SRAM_CLOCK_LEAD)" || { echo "layout-figures: $(SETTINGS) gives no SRAM_CLOCK_LEAD"; exit 2; }
	python3 scripts/layout_figures.py --layout $(FIGURES_LAYOUT) --netlist $(FIGURES_NETLIST) \
	  $(if $(FIGURES_SPEF),--spef $(FIGURES_SPEF)) \
	  $(if $(FIGURES_SLOW_SPEF)$(FIGURES_FAST_SPEF),--corner-spef $(if $(FIGURES_SLOW_SPEF),slow=$(FIGURES_SLOW_SPEF)) \
	    $(if $(FIGURES_FAST_SPEF),fast=$(FIGURES_FAST_SPEF))) \
	  --lef $(CHECKS_LEFS) --sdc $(CHECKS_SDC) $(if $(MODE_SDC_FILES),--mode $(MODE_SDC_FILES)) --rc $(CHECKS_RC) \
	  --corner slow=$(SLOW_LIBS) fast=$(FAST_LIBS) --sram-lead $(SRAM_CLOCK_LEAD) \
	  $(if $(LAYOUT_PLACED_CELLS_MAX),--placed-cells-max $(LAYOUT_PLACED_CELLS_MAX)) \
	  $(if $(LAYOUT_SETUP_MIN_NS),--setup-min-ns $(LAYOUT_SETUP_MIN_NS)) \
	  --prefix "$(INSTANCE_PREFIX)" --output $(CHECKS_DIR)/layout

# spare cells by kind and region, those in use, the farthest point of the cell area from a cluster, and a picture
SPARE_PLAN ?= $(FLOW_OUT)/spare_plan.tcl
SPARE_REACH ?= 150
spare-report:
	@mkdir -p $(CHECKS_DIR)/spares
	python3 scripts/spare_report.py --def $(LATEST_DEF) --plan $(SPARE_PLAN) --lef $(CHECKS_LEFS) --core "$(CORE_AREA)" \
	  --halo $(firstword $(MACRO_PLACE_HALO)) --netlist $(LATEST_NETLIST) --reach $(SPARE_REACH) \
	  --picture $(CHECKS_DIR)/spares/spares.png > $(CHECKS_DIR)/spares/spares.txt; status=$$?; \
	  cat $(CHECKS_DIR)/spares/spares.txt; exit $$status

# the mask layers that differ from the base release's GDS, for a metal-only change: only the metal and via
# layers from Metal1 to TopMetal1 and their fill may
BASE_GDS ?= $(ECO_BASE_FLOW)/final/$(DESIGN_NAME).gds
LATEST_GDS ?= $(FINAL_OUT)/$(DESIGN_NAME).gds
MASK_ALLOW = $(foreach layer,Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1,$(layer).drawing) \
  $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,$(layer).filler)
mask-diff:
	@test -n "$(ECO_BASE_FLOW)" || { echo "mask-diff: runs in a change's copy (make eco-signoff)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/gds_diff.py $(BASE_GDS) $(LATEST_GDS) --lyp $(PLATFORM_DIR)/sg13g2.lyp --allow $(MASK_ALLOW) \
	  > $(CHECKS_DIR)/mask_diff.txt; status=$$?; cat $(CHECKS_DIR)/mask_diff.txt; exit $$status

# each script once on a faulty input, which must fail. The power check simulates for minutes, so it runs once
# for real with the full workload standing in for idle, which must miss the idle limit at both corners; the
# tests then judge that run's figures again with each limit planted alone
PLACED_FLOW ?= $(or $(ECO_BASE_FLOW),$(FLOW_OUT))
own-checks-faults:
	$(POWER_RATIO) $(POWER_LIMITS) --idle-test workload --output $(CHECKS_DIR)/faults/power; \
	  status=$$?; test $$status -eq 1 || { echo "power ratio exit code $$status with a busy idle, 1 expected"; exit 1; }
	@for corner in slow typical; do \
	  grep -q "^miss=$$corner corner: idle power is" $(CHECKS_DIR)/faults/power/power_ratio.txt \
	    || { echo "power ratio: no idle miss at the $$corner corner with a busy idle"; exit 1; }; \
	done
	env OWN_CHECKS_SETTINGS=$(SETTINGS) OWN_CHECKS_FLOW=$(FLOW_OUT) OWN_CHECKS_PLACED_FLOW=$(PLACED_FLOW) \
	  OWN_CHECKS_POWER=$(CHECKS_DIR)/faults/power python3 -m pytest -q tests/test_own_checks.py tests/test_bench_runs.py
