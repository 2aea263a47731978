export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SETTINGS ?= flow/settings.mk
include $(SETTINGS)
# the derivative's settings include release 2.0's, so a stage depends on both
SETTINGS_FILES := $(sort $(SETTINGS) flow/settings.mk)
# a metal-only change's own settings, given by the targets that run it in its copy
ECO_SETTINGS ?=
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif
include tools/tools.mk

FLOW_DIR ?= build/flow
# metal-only changes of this release (see the targets at the end)
ECO_CHANGES ?= $(notdir $(wildcard eco/*))
RTL_DIR ?= rtl
STAGE = python3 flow/stage.py --dir $(FLOW_DIR)
SYNTH_DIR = $(FLOW_DIR)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export RESULTS_DIR = $(FLOW_DIR)

.PHONY: all synth outline floorplan macros pins scan_swap grid place stitch detail report pictures \
  checks ci equivalence early_def signoff_early taps clean_flow \
  cts clock_repair global_route detail_route fill final route final_report layer_rc signoff views views-fault \
  base eco_patch eco

.DEFAULT_GOAL := all
all: report

synth:
	@$(STAGE) synth --inputs $(wildcard $(RTL_DIR)/*.sv) constraints $(SYNTH_SCRIPT) \
	  --values FIR_TAPS=$(FIR_TAPS) "$(LIB_FILES)" "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" --outputs $(NETLIST) -- \
	  $(SYNTH_RUN) $(SYNTH_DIR) $(FIR_TAPS) $(RTL_DIR)

# the outline is computed once, from the first synthesis, and then stays in the settings
outline: synth
	python3 flow/outline.py --settings $(SETTINGS) --netlist $(NETLIST) --write

floorplan: synth
	@$(STAGE) floorplan --after synth --inputs flow/floorplan.tcl $(SETTINGS_FILES) constraints \
	  --outputs $(FLOW_DIR)/2_1_floorplan.odb -- \
	  env NETLIST=$(NETLIST) OUTPUT_DB=$(FLOW_DIR)/2_1_floorplan.odb $(PNR_RUN) flow/floorplan.tcl

macros: floorplan
	@$(STAGE) macros --after floorplan --inputs flow/macros.tcl flow/names.tcl flow/macros.py flow/settings.py $(SETTINGS_FILES) \
	  --outputs $(FLOW_DIR)/2_2_macros.odb -- sh -c '\
	  python3 flow/macros.py --settings $(SETTINGS) --output $(FLOW_DIR)/macro_sites.tcl && \
	  env MACRO_SITES=$(FLOW_DIR)/macro_sites.tcl INPUT_DB=$(FLOW_DIR)/2_1_floorplan.odb \
	    OUTPUT_DB=$(FLOW_DIR)/2_2_macros.odb $(PNR_RUN) flow/macros.tcl'

pins: macros
	@$(STAGE) pins --after macros --inputs flow/pins.tcl flow/pins.py flow/macros.py flow/settings.py $(SETTINGS_FILES) \
	  --outputs $(FLOW_DIR)/2_3_pins.odb -- sh -c '\
	  python3 flow/pins.py --settings $(SETTINGS) --netlist $(NETLIST) --output $(FLOW_DIR)/pin_sites.tcl && \
	  env PIN_SITES=$(FLOW_DIR)/pin_sites.tcl INPUT_DB=$(FLOW_DIR)/2_2_macros.odb \
	    OUTPUT_DB=$(FLOW_DIR)/2_3_pins.odb $(PNR_RUN) flow/pins.tcl'

# before the grid, after which scan replacement is known to crash
scan_swap: pins
	@$(STAGE) scan_swap --after pins --inputs flow/scan_swap.tcl $(SETTINGS_FILES) \
	  --outputs $(FLOW_DIR)/2_4_scan_swap.odb -- \
	  env INPUT_DB=$(FLOW_DIR)/2_3_pins.odb OUTPUT_DB=$(FLOW_DIR)/2_4_scan_swap.odb $(PNR_RUN) flow/scan_swap.tcl

grid: scan_swap
	@$(STAGE) grid --after scan_swap --inputs flow/pdn.tcl $(SETTINGS_FILES) \
	  --outputs $(FLOW_DIR)/2_5_grid.odb -- \
	  env INPUT_DB=$(FLOW_DIR)/2_4_scan_swap.odb OUTPUT_DB=$(FLOW_DIR)/2_5_grid.odb $(PNR_RUN) flow/pdn.tcl

place: grid
	@$(STAGE) place --after grid --inputs flow/global_place.tcl flow/ties.tcl flow/regions.tcl flow/regions.py flow/macros.py \
	  flow/spares.tcl flow/spares.py flow/settings.py flow/open.tcl flow/names.tcl $(LAYER_RC_TCL) $(SETTINGS_FILES) constraints \
	  --outputs $(FLOW_DIR)/3_1_place_global.odb $(FLOW_DIR)/3_1_place_global.def -- sh -c '\
	  python3 flow/regions.py --settings $(SETTINGS) --output $(FLOW_DIR)/region_boxes.tcl && \
	  python3 flow/spares.py --settings $(SETTINGS) --output $(FLOW_DIR)/spare_plan.tcl && \
	  env REGION_BOXES=$(FLOW_DIR)/region_boxes.tcl SPARE_PLAN=$(FLOW_DIR)/spare_plan.tcl INPUT_DB=$(FLOW_DIR)/2_5_grid.odb \
	    OUTPUT_DB=$(FLOW_DIR)/3_1_place_global.odb OUTPUT_DEF=$(FLOW_DIR)/3_1_place_global.def \
	    $(PNR_RUN) flow/global_place.tcl'

stitch: place
	@$(STAGE) stitch --after place --inputs flow/scan_stitch.tcl flow/scan_chains.py flow/open.tcl flow/names.tcl $(LAYER_RC_TCL) \
	  $(POST_SCAN_STITCH_TCL) $(SETTINGS_FILES) constraints \
	  --outputs $(FLOW_DIR)/3_2_scan.odb $(FLOW_DIR)/3_2_scan.v -- \
	  env INPUT_DB=$(FLOW_DIR)/3_1_place_global.odb OUTPUT_DB=$(FLOW_DIR)/3_2_scan.odb \
	    OUTPUT_NETLIST=$(FLOW_DIR)/3_2_scan.v $(PNR_RUN) flow/scan_stitch.tcl

detail: stitch
	@$(STAGE) detail --after stitch --inputs flow/detail_place.tcl flow/spares.tcl flow/open.tcl flow/names.tcl $(LAYER_RC_TCL) $(SETTINGS_FILES) constraints \
	  --outputs $(FLOW_DIR)/3_3_place_detail.odb $(FLOW_DIR)/3_3_place_detail.def -- \
	  env INPUT_DB=$(FLOW_DIR)/3_2_scan.odb OUTPUT_DB=$(FLOW_DIR)/3_3_place_detail.odb \
	    OUTPUT_DEF=$(FLOW_DIR)/3_3_place_detail.def $(PNR_RUN) flow/detail_place.tcl

report: detail
	@$(STAGE) report --after detail --inputs flow/report.tcl flow/open.tcl flow/names.tcl $(LAYER_RC_TCL) flow/paths_by_unit.py $(SETTINGS_FILES) constraints \
	  --outputs $(FLOW_DIR)/reports/timing.txt $(FLOW_DIR)/reports/units.txt -- sh -c '\
	  env INPUT_DB=$(FLOW_DIR)/3_3_place_detail.odb $(PNR_RUN) flow/report.tcl && \
	  python3 flow/paths_by_unit.py $(FLOW_DIR)/reports/timing.txt --slack 0.5 --prefix "$(INSTANCE_PREFIX)" > $(FLOW_DIR)/reports/units.txt'
	@$(STAGE) pictures --after detail --inputs flow/picture.tcl \
	  --outputs $(FLOW_DIR)/reports/3_1_place_global.png $(FLOW_DIR)/reports/3_3_place_detail.png -- sh -c '\
	  for stage in 3_1_place_global 3_3_place_detail; do \
	    env QT_QPA_PLATFORM=offscreen INPUT_DEF=$(FLOW_DIR)/$$stage.def OUTPUT_IMAGE=$(FLOW_DIR)/reports/$$stage.png \
	      openroad -no_init -exit flow/picture.tcl || exit 1; \
	  done'

# clock tree: trunk and taps placed by the script, trees below the taps by the tool
cts: detail
	@$(STAGE) cts --after detail --inputs flow/clock_tree.tcl flow/open.tcl flow/names.tcl $(LAYER_RC_TCL) $(SETTINGS_FILES) constraints \
	  --outputs $(FLOW_DIR)/4_1_cts.odb -- \
	  env INPUT_DB=$(FLOW_DIR)/3_3_place_detail.odb OUTPUT_DB=$(FLOW_DIR)/4_1_cts.odb $(PNR_RUN) flow/clock_tree.tcl

# limits, setup and hold at both corners with the clocks propagated
clock_repair: cts
	@$(STAGE) clock_repair --after cts --inputs flow/clock_repair.tcl flow/open_corners.tcl $(LAYER_RC_TCL) $(REPAIR_DESIGN_TCL) \
	    $(SETTINGS_FILES) constraints --outputs $(FLOW_DIR)/4_2_clock_repair.odb -- \
	  env INPUT_DB=$(FLOW_DIR)/4_1_cts.odb OUTPUT_DB=$(FLOW_DIR)/4_2_clock_repair.odb $(PNR_RUN) flow/clock_repair.tcl

global_route: clock_repair
	@$(STAGE) global_route --after clock_repair --inputs flow/global_route.tcl flow/open_corners.tcl $(LAYER_RC_TCL) $(REPAIR_DESIGN_TCL) \
	    $(SETTINGS_FILES) constraints --outputs $(FLOW_DIR)/5_1_global_route.odb -- \
	  env INPUT_DB=$(FLOW_DIR)/4_2_clock_repair.odb OUTPUT_DB=$(FLOW_DIR)/5_1_global_route.odb \
	    $(PNR_RUN) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) detail_route --after global_route --inputs flow/detail_route.tcl flow/open_corners.tcl $(LAYER_RC_TCL) $(SETTINGS_FILES) \
	  constraints --outputs $(FLOW_DIR)/5_2_detail_route.odb -- \
	  env INPUT_DB=$(FLOW_DIR)/5_1_global_route.odb OUTPUT_DB=$(FLOW_DIR)/5_2_detail_route.odb \
	    $(PNR_RUN) flow/detail_route.tcl

fill: detail_route
	@$(STAGE) fill --after detail_route --inputs flow/fill.tcl flow/fill_rules.py $(FILL_CONFIG) flow/open_corners.tcl \
	    $(LAYER_RC_TCL) $(SETTINGS_FILES) constraints --outputs $(FLOW_DIR)/5_3_fill.odb -- sh -c '\
	  python3 flow/fill_rules.py --rules $(FILL_CONFIG) --free $(FILL_FREE_LAYERS) --layers $(FILL_LAYERS) \
	    --sizes $(FILL_SIZES) --space-to-fill $(FILL_SPACE) --space-to-non-fill $(FILL_WIRE_SPACE) \
	    --output $(FLOW_DIR)/fill_rules.json && \
	  env FILL_RULES=$(FLOW_DIR)/fill_rules.json INPUT_DB=$(FLOW_DIR)/5_2_detail_route.odb \
	    OUTPUT_DB=$(FLOW_DIR)/5_3_fill.odb $(PNR_RUN) flow/fill.tcl'

# the routed database, the DEF that sign-off reads, the netlist and the GDS
FINAL_DIR = $(FLOW_DIR)/final
# extraction in OpenROAD from the DEF, as sign-off extracts, since the router's own extraction reads about 2.5%
# more wire capacitance from the same layout and rules (tools/README.rst)
EXTRACT_RUN = openroad -no_init -threads $(THREADS) -exit
# a metal-only change runs in a patched copy of this tree (eco/ and the targets at the end) and starts from this
# tree's routed database, which ECO_BASE_FLOW names from the copy; without one the final layout follows the fill
ifeq ($(ECO_BASE_FLOW),)
FINAL_FROM = fill
else
FINAL_FROM = eco
endif

# the base release's routed layout, which must be the one whose GDS the change names
BASE_FLOW = $(ECO_BASE_FLOW)
BASE_FINAL = $(BASE_FLOW)/final
base:
	@test -n "$(ECO_BASE_FLOW)" || { echo "base: no ECO_BASE_FLOW, the base is this tree's own flow"; exit 1; }
	@$(STAGE) base --inputs $(BASE_FLOW)/6_final.odb $(BASE_FINAL)/$(DESIGN_NAME).def $(BASE_FINAL)/$(DESIGN_NAME).v \
	    $(BASE_FINAL)/$(DESIGN_NAME).gds $(BASE_FINAL)/$(DESIGN_NAME)_slow.spef $(BASE_FLOW)/scan_chains.tcl \
	    $(BASE_FLOW)/spare_plan.tcl --values $(ECO_BASE_GDS_MD5) -- \
	  sh -c 'echo "$(ECO_BASE_GDS_MD5)  $(BASE_FINAL)/$(DESIGN_NAME).gds" | md5sum -c -'

# the new RTL's synthesis against the base's routed netlist: the points that differ and the nets of the base
# that the patch can start from; their timing on the base; then the patch, mapped onto spare kinds for that
# timing and given to the nearest free spares, with spare buffers on long nets
ECO_DIR = $(FLOW_DIR)/eco
ECO_PATCH = python3 flow/eco_patch.py --base $(BASE_FINAL)/$(DESIGN_NAME).v --new $(NETLIST) \
  --def $(BASE_FINAL)/$(DESIGN_NAME).def $(foreach lib,$(LIB_FILES),--liberty $(lib)) \
  $(foreach lef,$(SC_LEF),--lef $(lef)) --hold scan_en=0 --hold test_mode=0 --ignore-port scan_out
eco_patch: synth base
	@$(STAGE) eco_patch --after synth base --inputs flow/eco_patch.py flow/eco_timing.tcl $(ECO_MAP_SCRIPT) $(SETTINGS_FILES) \
	  constraints --outputs $(ECO_DIR)/edits.tcl $(ECO_DIR)/report.txt -- sh -c '\
	  mkdir -p $(ECO_DIR) && \
	  $(ECO_PATCH) --map-run "$(ECO_MAP_RUN)" --cuts-only $(ECO_DIR)/cuts.txt --out $(ECO_DIR) && \
	  env INPUT_DB=$(BASE_FLOW)/6_final.odb SPEF_FILE=$(BASE_FINAL)/$(DESIGN_NAME)_slow.spef SDC_FILE=$(SDC_FILE) \
	    CUTS=$(ECO_DIR)/cuts.txt ARRIVALS=$(ECO_DIR)/arrivals.txt $(PNR_RUN) flow/eco_timing.tcl && \
	  $(ECO_PATCH) --map-run "$(ECO_MAP_RUN)" --arrivals $(ECO_DIR)/arrivals.txt --out $(ECO_DIR)'

# the edits on the base's routed database, the touched nets routed again and the metal fill laid again
eco: eco_patch
	@$(STAGE) eco --after eco_patch --inputs flow/eco.tcl flow/fill_rules.py $(FILL_CONFIG) flow/open_corners.tcl \
	    $(LAYER_RC_TCL) $(SETTINGS_FILES) constraints --outputs $(FLOW_DIR)/5_3_fill.odb $(FLOW_DIR)/scan_chains.tcl \
	    $(FLOW_DIR)/spare_plan.tcl -- sh -c '\
	  cp $(BASE_FLOW)/scan_chains.tcl $(BASE_FLOW)/spare_plan.tcl $(FLOW_DIR)/ && \
	  python3 flow/fill_rules.py --rules $(FILL_CONFIG) --free $(FILL_FREE_LAYERS) --layers $(FILL_LAYERS) \
	    --sizes $(FILL_SIZES) --space-to-fill $(FILL_SPACE) --space-to-non-fill $(FILL_WIRE_SPACE) \
	    --output $(FLOW_DIR)/fill_rules.json && \
	  env ECO_EDITS=$(ECO_DIR)/edits.tcl FILL_RULES=$(FLOW_DIR)/fill_rules.json INPUT_DB=$(BASE_FLOW)/6_final.odb \
	    OUTPUT_DB=$(FLOW_DIR)/5_3_fill.odb $(PNR_RUN) flow/eco.tcl'

final: $(FINAL_FROM)
	@$(STAGE) final --after $(FINAL_FROM) --inputs flow/final.tcl $(WRITE_GDS_TCL) $(SETTINGS_FILES) \
	  --outputs $(FLOW_DIR)/6_final.odb $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v \
	    $(FINAL_DIR)/$(DESIGN_NAME).gds -- \
	  env INPUT_DB=$(FLOW_DIR)/5_3_fill.odb OUTPUT_DB=$(FLOW_DIR)/6_final.odb \
	    OUTPUT_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def OUTPUT_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v \
	    OUTPUT_GDS=$(FINAL_DIR)/$(DESIGN_NAME).gds $(PNR_RUN) flow/final.tcl

route: final

# timing on extracted wires, each mode at each corner, and a picture of the final layout
MODES = func capture shift
final_report: final
	@$(STAGE) extract --after final --inputs flow/extract.tcl $(SETTINGS_FILES) \
	  --outputs $(FINAL_DIR)/$(DESIGN_NAME).spef $(FINAL_DIR)/$(DESIGN_NAME)_slow.spef $(FINAL_DIR)/$(DESIGN_NAME)_fast.spef -- \
	  env INPUT_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def OUTPUT_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef $(EXTRACT_RUN) flow/extract.tcl
	@$(STAGE) final_report --after extract --inputs flow/final_report.tcl flow/open_corners.tcl $(LAYER_RC_TCL) \
	    $(SETTINGS_FILES) constraints --outputs $(FLOW_DIR)/reports/final_summary.txt -- \
	  env INPUT_DB=$(FLOW_DIR)/6_final.odb SPEF_FILE=$(FINAL_DIR)/$(DESIGN_NAME).spef \
	    $(PNR_RUN) flow/final_report.tcl
	@$(STAGE) mode_timing --after extract --inputs flow/mode_timing.tcl constraints --values $(MODE_SDC_FILES) \
	  --outputs $(foreach mode,$(MODES),$(foreach corner,slow fast,$(FLOW_DIR)/reports/timing_$(mode)_$(corner).txt \
	    $(FLOW_DIR)/reports/paths_$(mode)_$(corner)_max.txt)) -- \
	  sh -c 'for mode in $(MODES); do for corner in slow fast; do \
	    env INPUT_DB=$(FLOW_DIR)/6_final.odb MODE=$$mode CORNER=$$corner \
	      SPEF_FILE=$(FINAL_DIR)/$(DESIGN_NAME)_$$corner.spef $(PNR_RUN) flow/mode_timing.tcl || exit 1; \
	  done; done'
	@$(STAGE) units --after mode_timing --inputs flow/paths_by_unit.py \
	  --outputs $(FLOW_DIR)/reports/units_setup.txt $(FLOW_DIR)/reports/units_hold.txt -- sh -c '\
	  python3 flow/paths_by_unit.py $(FLOW_DIR)/reports/paths_func_slow_max.txt --slack 1.0 --prefix "$(INSTANCE_PREFIX)" \
	    > $(FLOW_DIR)/reports/units_setup.txt && \
	  python3 flow/paths_by_unit.py $(FLOW_DIR)/reports/paths_func_fast_min.txt --slack 0.2 --prefix "$(INSTANCE_PREFIX)" \
	    > $(FLOW_DIR)/reports/units_hold.txt'
	@$(STAGE) final_picture --after final --inputs flow/picture.tcl \
	  --outputs $(FLOW_DIR)/reports/6_final.png -- \
	  env QT_QPA_PLATFORM=offscreen INPUT_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def \
	    OUTPUT_IMAGE=$(FLOW_DIR)/reports/6_final.png IMAGE_WIDTH=1200 openroad -no_init -exit flow/picture.tcl

# layer values for the estimates before routing, fitted again to the final layout's extraction
layer_rc: final_report
	python3 flow/layer_rc.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --spef $(FINAL_DIR)/$(DESIGN_NAME).spef \
	  --output $(LAYER_RC_TCL)

# both products from one checkout: each level is built and signed off with its own checks and views, and
# the target fails if either fails
LEVEL_SETTINGS = flow/settings.mk flow/settings_d4k.mk
signoff:
	@status=0; \
	for settings in $(LEVEL_SETTINGS); do \
	  $(MAKE) --no-print-directory level-signoff SETTINGS=$$settings || status=1; \
	done; \
	exit $$status

# the whole sign-off of one level on its final layout, then the project's own checks
SIGNOFF_DIR ?= build/signoff_full
# --record for the run of record, --release for a release
SIGNOFF_FLAGS ?=
# the sign-off command stays off the line that calls make, which make -n would run
level-signoff: final final_report
	@rm -f $(FLOW_DIR)/signoff.failed
	signoff run signoff/$(SIGNOFF_LEVEL).toml -D flow=$(FLOW_DIR) -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) \
	  || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) own-checks FLOW_OUT=$(FLOW_DIR) || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) views || touch $(FLOW_DIR)/signoff.failed
	$(foreach change,$(ECO_CHANGES),$(MAKE) eco-signoff ECO_NAME=$(change) || touch $(FLOW_DIR)/signoff.failed;)
	@test ! -e $(FLOW_DIR)/signoff.failed

# the kit's extra and density DRC rules on one level's final layout, which the whole sign-off leaves out at this
# size: release 2.0's, or the derivative's with SETTINGS=flow/settings_d4k.mk
DECKS_DIR ?= build/signoff_decks
decks: final
	signoff run signoff/$(SIGNOFF_LEVEL)_decks.toml -D flow=$(FLOW_DIR) --only drc -j $(THREADS) --out $(DECKS_DIR)

# tool checks on the placed design: constraints, legal placement with the macros, supplies
checks: detail
	@$(STAGE) checks --after detail --inputs flow/checks.tcl flow/open.tcl flow/names.tcl $(LAYER_RC_TCL) $(SETTINGS_FILES) constraints -- \
	  env INPUT_DB=$(FLOW_DIR)/3_3_place_detail.odb $(PNR_CHECK_RUN) flow/checks.tcl
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(FLOW_DIR)/3_3_place_detail.def \
	  --netlist $(NETLIST) > $(FLOW_DIR)/reports/floorplan_check.txt; status=$$?; \
	  cat $(FLOW_DIR)/reports/floorplan_check.txt; exit $$status

ci: checks floorplan_fault equivalence signoff_early

# the floorplan check must fail on a placed design with planted faults
floorplan_fault: detail
	python3 tests/faults/floorplan_fault.py --settings $(SETTINGS) --def $(FLOW_DIR)/3_3_place_detail.def \
	  --netlist $(NETLIST)

early_def: detail

EARLY_DIR ?= build/signoff/$(SIGNOFF_LEVEL).early
signoff_early: early_def
	signoff run signoff/$(SIGNOFF_LEVEL).toml --early $(FLOW_DIR)/3_3_place_detail.def --out $(EARLY_DIR)

-include scripts/checks.mk
include flow/views.mk
views: final final_report
views-fault: final final_report

clean_flow:
	rm -rf $(FLOW_DIR)/stamps

# size and spine share of full-load power for each FIR length, to choose FIR_TAPS
TAPS = 32 40 48 56 64
taps:
	@for taps in $(TAPS); do \
	  mkdir -p $(FLOW_DIR)/taps/$$taps && \
	  $(SYNTH_RUN) $(FLOW_DIR)/taps/$$taps $$taps $(RTL_DIR) > $(FLOW_DIR)/taps/$$taps/synth.log 2>&1 && \
	  env NETLIST=$(FLOW_DIR)/taps/$$taps/$(DESIGN_NAME).v POWER_JSON=$(FLOW_DIR)/taps/$$taps/power.json \
	    $(PNR_RUN) flow/power.tcl > $(FLOW_DIR)/taps/$$taps/power.log 2>&1 || exit 1; \
	done
	@printf "FIR_TAPS\tcells\tno buffers\tflops\tgates\tarea um2\tpower mW\tspine %%\n" > $(FLOW_DIR)/taps/table.tsv
	@for taps in $(TAPS); do \
	  python3 flow/size_report.py --settings $(SETTINGS) --netlist $(FLOW_DIR)/taps/$$taps/$(DESIGN_NAME).v \
	    --power $(FLOW_DIR)/taps/$$taps/power.json --label $$taps >> $(FLOW_DIR)/taps/table.tsv; \
	done
	@cat $(FLOW_DIR)/taps/table.tsv

# the README's test command, which CI runs: release 2.0's tests, then the derivative's function checks, its
# flow through detailed placement with the tool and floorplan checks, its equivalence check and its early
# sign-off
.PHONY: test model_tests function floorplan_fault decks level-signoff derivative-test
test: model_tests cases-check bench-list fir-equivalence fir-equivalence-fault fir-taps fir-taps-fault ci function gate-activity gate-activity-fault \
  added-cases added-cases-fault \
  $(foreach change,$(ECO_CHANGES),eco-test-$(change)) derivative-test

D4K_SETTINGS = flow/settings_d4k.mk
derivative-test:
	$(MAKE) --no-print-directory SETTINGS=$(D4K_SETTINGS) bench-list function ci gate-activity gate-activity-fault \
	  read-multicycle-fault added-cases added-cases-fault same-as-release

model_tests:
	python3 -m pytest -q model/test_model.py tests/test_pin_table.py tests/test_power_breakdown.py \
	  tests/test_eco_patch.py tests/test_gds_diff.py tests/test_bench_runs.py

FUNCTION_DIR ?= build/signoff/function
function:
	signoff run signoff/$(SIGNOFF_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FUNCTION_DIR)

# metal-only changes: each folder of eco/ holds a change's patches to this tree and its settings. The tree is
# copied to build/eco/NAME without its build folder and patched there; the copy's make then runs the change's
# stages on this tree's routed database, and the copy is signed off at the change's own level
ECO_NAME ?= $(firstword $(ECO_CHANGES))
ECO_ROOT = build/eco/$(ECO_NAME)
ECO_CONFIG = signoff/$(SIGNOFF_LEVEL)_eco.toml
ECO_MAKE = $(MAKE) -C $(ECO_ROOT) ECO_SETTINGS=eco/$(ECO_NAME)/settings.mk FLOW_DIR=build/flow
ECO_SIGNOFF_DIR ?= build/signoff_$(ECO_NAME)
ECO_DECKS_DIR ?= build/signoff_decks_$(ECO_NAME)
ECO_CASES = python3 scripts/eco_cases.py --base tests/cases --change $(ECO_ROOT)/tests/cases --model $(ECO_ROOT)/model \
  --fir-taps $(FIR_TAPS)
.PHONY: eco-copy eco-final eco-signoff eco-decks eco-cases eco-cases-fault eco-faults eco-test

# the patches must apply without fuzz, and the copy keeps the limits file unchanged
eco-copy:
	@test -d eco/$(ECO_NAME) || { echo "eco: no change eco/$(ECO_NAME)"; exit 1; }
	@mkdir -p $(ECO_ROOT)
	rsync -a --delete --exclude /build --exclude /.git ./ $(ECO_ROOT)/
	@for patch in eco/$(ECO_NAME)/*.patch; do \
	  patch -p1 -s -F 0 -N --no-backup-if-mismatch -d $(ECO_ROOT) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	cmp signoff/$(DESIGN_NAME).limits.toml $(ECO_ROOT)/signoff/$(DESIGN_NAME).limits.toml

# the change's layout, extraction, timing and picture
eco-final: final_report eco-copy
	$(ECO_MAKE) final_report

# the copy's cases against this tree's: the same stimulus, and expectations that differ only in rf_error where
# the change's model flags a saturation
eco-cases: eco-copy
	$(ECO_CASES)

# the change's sign-off level, run in the copy, then its own checks with the mask comparison, its views and
# its cases; a recorded run's figures come back to this tree's table
eco-signoff: eco-final
	@rm -f $(ECO_ROOT)/signoff.failed
	cp runs/signoff.csv $(ECO_ROOT)/runs/signoff.csv
	cd $(ECO_ROOT) && signoff run $(ECO_CONFIG) -j $(THREADS) --out $(abspath $(ECO_SIGNOFF_DIR)) $(SIGNOFF_FLAGS) \
	  || touch signoff.failed
	$(if $(filter --record,$(SIGNOFF_FLAGS)),cp $(ECO_ROOT)/runs/signoff.csv runs/signoff.csv)
	$(ECO_MAKE) own-checks || touch $(ECO_ROOT)/signoff.failed
	$(ECO_MAKE) views || touch $(ECO_ROOT)/signoff.failed
	$(MAKE) eco-cases || touch $(ECO_ROOT)/signoff.failed
	@test ! -e $(ECO_ROOT)/signoff.failed

eco-decks: eco-final
	cd $(ECO_ROOT) && signoff run signoff/$(SIGNOFF_LEVEL)_decks.toml --only drc -j $(THREADS) \
	  --out $(abspath $(ECO_DECKS_DIR))

# the planted-fault runs of the change's own checks, views and case comparison
eco-faults: eco-final
	$(ECO_MAKE) own-checks-faults
	$(ECO_MAKE) views-fault
	$(MAKE) eco-cases-fault

# the case comparison must fail on a planted stimulus bit, rf_data bit and rf_error bit
eco-cases-fault: eco-copy
	env ECO_ROOT=$(ECO_ROOT) FIR_TAPS=$(FIR_TAPS) python3 -m pytest -q tests/test_eco_cases.py

# in the tests: the copy's model tests, its bench, and the case comparison with its planted faults
eco-test-%:
	$(MAKE) eco-test ECO_NAME=$*

eco-test: eco-copy
	cd $(ECO_ROOT) && python3 -m pytest -q model/test_model.py
	cd $(ECO_ROOT) && signoff run $(ECO_CONFIG) --only design,bench --out $(abspath build/signoff/$(ECO_NAME)_bench)
	$(MAKE) eco-cases eco-cases-fault
