FLOW_DIR ?= build/flow
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_INPUT = $(FLOW_DIR)/final
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_MODES = func capture shift
VIEW_LIB_FILES_slow = $(LIB_FILES)
VIEW_LIB_FILES_fast = $(FAST_LIB_FILES)
VIEW_CONSTRAINTS = $(wildcard constraints/*.sdc)
# each mode's constraints as the settings name them, where the functional ones are the level's own
VIEW_MODE_SDCS = $(MODE_SDC_FILES)
# the functional constraints without driving cells, for the timing models
VIEW_MODEL_SDC = $(VIEWS_WORK)/constraints/$(notdir $(SDC_FILE))
VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW).v $(VIEW)_slow.spef $(VIEW)_fast.spef \
  $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)
VIEW_CHECK_ARGUMENTS = --views $(VIEWS_DIR) --design $(DESIGN_NAME) --def $(VIEWS_INPUT)/$(DESIGN_NAME).def \
  --settings $(SETTINGS) --tech-lef $(TECH_LEF) --modes $(VIEW_MODE_SDCS)

.PHONY: views views-fault

# the hand-off views of the final layout, read back by the layout tool under each mode, then their check
views: $(VIEW_FILES)
	@for mode in $(VIEW_MODES); do \
	  env VIEW_LEF=$(VIEW).lef VIEW_SLOW_LIB=$(VIEW)_slow.lib VIEW_FAST_LIB=$(VIEW)_fast.lib VIEW_NETLIST=$(VIEW).v \
	    VIEW_SDC=$(VIEW)_$$mode.sdc $(PNR_RUN) flow/views_read.tcl > $(VIEWS_WORK)/read_$$mode.log 2>&1 \
	    && ! grep -E '\[(WARNING|ERROR)' $(VIEWS_WORK)/read_$$mode.log \
	    || { echo "views: reading the $$mode views failed, see $(VIEWS_WORK)/read_$$mode.log"; exit 1; }; \
	done
	python3 scripts/check_views.py $(VIEW_CHECK_ARGUMENTS) > $(VIEWS_WORK)/check.txt; status=$$?; cat $(VIEWS_WORK)/check.txt; exit $$status

# the check must fail on views with planted faults
views-fault: $(VIEW_FILES)
	python3 tests/faults/view_fault.py $(VIEW_CHECK_ARGUMENTS)

# layout, netlist and parasitics as the flow wrote them
$(VIEW).gds: $(VIEWS_INPUT)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(VIEWS_INPUT)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW)_%.spef: $(VIEWS_INPUT)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).lef: $(FLOW_DIR)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	env INPUT_DB=$< OUTPUT_LEF=$@ $(PNR_RUN) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# the constraints without driving cells, which a timing model would count into every arc
$(VIEW_MODEL_SDC): $(VIEW_CONSTRAINTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	for file in $(VIEW_CONSTRAINTS); do sed '/^\s*set_driving_cell\s/d' $$file > $(@D)/$$(basename $$file) || exit 1; done
	@if grep -n '^[^#]*set_driving_cell' $(@D)/*.sdc; then echo "views: driving cells left in $(@D)"; exit 1; fi

# each corner in sessions of its own, because with both corners loaded the fast view takes the slow
# clock-to-output. The timing model comes from the functional constraints, then each mode's mean clock
# arrival, from which the port budgets count
$(VIEW)_%.lib $(VIEWS_WORK)/arrival_%.txt: $(FLOW_DIR)/6_final.odb $(VIEWS_INPUT)/$(DESIGN_NAME)_%.spef \
    flow/views_timing.tcl flow/views_arrival.tcl $(VIEW_MODEL_SDC) $(VIEW_CONSTRAINTS)
	@rm -f $(VIEWS_WORK)/arrival_$*.txt
	env INPUT_DB=$(FLOW_DIR)/6_final.odb VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" \
	  SPEF_FILE=$(VIEWS_INPUT)/$(DESIGN_NAME)_$*.spef VIEW_SDC=$(VIEW_MODEL_SDC) \
	  LIBRARY_NAME=$(DESIGN_NAME)_$* OUTPUT_LIB=$(VIEW)_$*.lib \
	  $(PNR_RUN) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	for entry in $(VIEW_MODE_SDCS); do \
	  mode=$${entry%%=*}; \
	  env INPUT_DB=$(FLOW_DIR)/6_final.odb VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" \
	    SPEF_FILE=$(VIEWS_INPUT)/$(DESIGN_NAME)_$*.spef MODE=$$mode MODE_SDC=$${entry#*=} \
	    OUTPUT_ARRIVAL=$(VIEWS_WORK)/arrival_$*.txt \
	    $(PNR_RUN) flow/views_arrival.tcl > $(VIEWS_WORK)/arrival_$*_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/arrival_$*_$$mode.log; exit 1; }; \
	done

$(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc) &: $(VIEWS_WORK)/arrival_slow.txt $(VIEWS_WORK)/arrival_fast.txt \
    flow/views_sdc.py $(VIEW_CONSTRAINTS)
	python3 flow/views_sdc.py --modes $(VIEW_MODE_SDCS) --design $(DESIGN_NAME) --output $(VIEWS_DIR) \
	  --arrivals slow=$(VIEWS_WORK)/arrival_slow.txt fast=$(VIEWS_WORK)/arrival_fast.txt
