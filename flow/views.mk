# Hand-off views of cte from the final layout, and their checks. Included after flow/backend.mk.
# make views writes every file again from $(FINAL_ODB) and rebuilds nothing of the flow, so it runs on any flow
# folder (FLOW_DIR). VIEWS_DIR puts the views elsewhere where the flow folder must stay as it is.

VIEWS_DIR    ?= $(FLOW_DIR)/views
VIEWS_CHECK  := $(VIEWS_DIR)/check
VIEWS_SPEF   ?= $(FINAL_SPEF)
VIEW_MODES   := rate64 rate32 shift
VIEW_CORNERS := ss ff
VIEW_JOBS    ?= 4
VIEW_NAMES   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# name parts of a view: rate64_ss gives the mode rate64 and the flow's corner slow
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(if $(filter ss,$(word 2,$(subst _, ,$(1)))),slow,fast)

VIEW_FILES := $(VIEWS_DIR)/cte.gds $(VIEWS_DIR)/cte.spef $(VIEWS_DIR)/cte.lef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/cte_$(mode).sdc) \
	$(foreach name,$(VIEW_NAMES),$(VIEWS_DIR)/lib/cte_$(name).lib $(VIEWS_CHECK)/flat_$(name).txt \
		$(VIEWS_CHECK)/model_$(name).txt)

VIEW_ENV = FLOW_DIR=$(FLOW_DIR) FINAL_ODB=$(FINAL_ODB) VIEW_SPEF=$(VIEWS_SPEF)
VIEW_LOG = $(VIEWS_CHECK)/logs

.PHONY: views view-files check-views check-views-cases

views:
	@for file in $(FINAL_ODB) $(FINAL_GDS) $(VIEWS_SPEF) $(FLOW_DIR)/liberty.tcl; do \
		test -r $$file || { echo "views: cannot read $$file"; exit 1; }; done
	@rm -rf $(VIEWS_DIR)/lib $(VIEWS_DIR)/sdc $(VIEWS_DIR)/netlist $(VIEWS_CHECK) $(VIEWS_DIR)/cte.*
	@mkdir -p $(VIEW_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) view-files || exit 1; \
	echo "views written in $$(( $$(date +%s) - start )) s: $(VIEWS_DIR)"
	@$(MAKE) --no-print-directory check-views

view-files: $(VIEW_FILES)

# layout views
$(VIEWS_DIR)/cte.gds:
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/cte.spef:
	cp $(VIEWS_SPEF) $@

$(VIEWS_DIR)/cte.lef: flow/views_layout.tcl
	@echo "views: LEF, netlists and pin table"
	@FINAL_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit -threads 1 \
		-log $(VIEW_LOG)/layout.log $< > /dev/null 2>&1 || { tail -5 $(VIEW_LOG)/layout.log; exit 1; }

# SDC of each mode as signed off, flattened, and the copies that the timing models are made and checked with
$(VIEWS_DIR)/sdc/cte_%.sdc: constraints/cte_%.sdc flow/flatten_sdc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/flatten_sdc.py $< $@

$(VIEWS_CHECK)/cte_%_model.sdc: constraints/cte_%.sdc flow/flatten_sdc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/flatten_sdc.py $< $@ --drop set_driving_cell set_load set_input_delay set_output_delay

$(VIEWS_CHECK)/cte_%_flat.sdc: constraints/cte_%.sdc flow/flatten_sdc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/flatten_sdc.py $< $@ --drop set_driving_cell set_input_delay set_output_delay

# timing models, one openroad session each, and the flat block's port timing that checks them
MODEL_TIMING = MODEL_LIB=$(1) MODEL_SHELL=$(VIEWS_CHECK)/cte_shell.v MODEL_SDC=$(2) MODEL_PORT_TIMING=$(3) \
	sta -no_init -no_splash -exit flow/check/timing_model.tcl > $(4) 2>&1

define view_rules
$(VIEWS_DIR)/lib/cte_$(1).lib: flow/views.tcl $(VIEWS_CHECK)/cte_$(call view_mode,$(1))_model.sdc flow/check/gate_libs.tcl \
		flow/check/port_clocks.tcl
	@echo "views: model $(1)"
	@$(VIEW_ENV) VIEW_SDC=$$(word 2,$$^) VIEW_CORNER=$(call view_corner,$(1)) VIEW_LIB=$$@ \
		openroad -no_init -no_splash -exit -threads 1 -log $(VIEW_LOG)/model_$(1).log $$< > /dev/null 2>&1 \
		|| { tail -5 $(VIEW_LOG)/model_$(1).log; exit 1; }

$(VIEWS_CHECK)/flat_$(1).txt: flow/check/flat_ports.tcl flow/check/port_timing.tcl \
		$(VIEWS_CHECK)/cte_$(call view_mode,$(1))_flat.sdc flow/check/gate_libs.tcl flow/check/port_clocks.tcl
	@echo "views: flat port timing $(1)"
	@$(VIEW_ENV) VIEW_SDC=$$(word 3,$$^) VIEW_CORNER=$(call view_corner,$(1)) VIEW_PORT_TIMING=$$@ \
		openroad -no_init -no_splash -exit -threads 1 -log $(VIEW_LOG)/flat_$(1).log $$< > /dev/null 2>&1 \
		|| { tail -5 $(VIEW_LOG)/flat_$(1).log; exit 1; }

# the model's own port timing, in a shell with the block's ports
$(VIEWS_CHECK)/model_$(1).txt: $(VIEWS_DIR)/lib/cte_$(1).lib $(VIEWS_DIR)/cte.lef flow/check/timing_model.tcl \
		flow/check/port_timing.tcl $(VIEWS_CHECK)/cte_$(call view_mode,$(1))_flat.sdc
	@$$(call MODEL_TIMING,$$<,$$(word 5,$$^),$$@,$(VIEW_LOG)/model_timing_$(1).log) \
		|| { tail -5 $(VIEW_LOG)/model_timing_$(1).log; exit 1; }
endef
$(foreach name,$(VIEW_NAMES),$(eval $(call view_rules,$(name))))

# Checks of the written views: the LEF against the pin table, and each timing model against the flat block.
# Every check runs, and the target fails at the end if any failed.
check-views:
	@status=0; \
	$(PYTHON_EXE) flow/check/lef_pins.py $(VIEWS_DIR)/cte.lef $(VIEWS_DIR)/cte_pins.csv > $(VIEW_LOG)/check_lef.out \
		|| status=1; \
	grep "^FAIL" $(VIEW_LOG)/check_lef.out | head -5; tail -1 $(VIEW_LOG)/check_lef.out; \
	for name in $(VIEW_NAMES); do \
		$(PYTHON_EXE) flow/check/timing_model.py $(VIEWS_CHECK)/flat_$$name.txt $(VIEWS_CHECK)/model_$$name.txt \
			$(VIEWS_DIR)/cte_pins.csv $$name $(VIEWS_CHECK)/timing_model_$$name.txt > $(VIEW_LOG)/check_$$name.out \
			|| status=1; \
		head -n -1 $(VIEW_LOG)/check_$$name.out | grep -E "^(FAIL|NOTE earliest)" | head -5; \
		tail -1 $(VIEW_LOG)/check_$$name.out; \
	done; exit $$status

# The checks must fail on each bad case in tests/cases/: an edit of the rate64 slow-corner model (views_model_*)
# or of the LEF (views_lef_*), each made on a copy in the views' check folder.
VIEW_MODEL_CASES := $(wildcard tests/cases/views_model_*.sed)
VIEW_LEF_CASES   := $(wildcard tests/cases/views_lef_*.sed)
check-views-cases:
	@mkdir -p $(VIEWS_CHECK)/cases
	@for case in $(VIEW_MODEL_CASES); do \
		name=$$(basename $$case .sed); lib=$(VIEWS_CHECK)/cases/$$name.lib; \
		sed -f $$case $(VIEWS_DIR)/lib/cte_rate64_ss.lib > $$lib; \
		if cmp -s $$lib $(VIEWS_DIR)/lib/cte_rate64_ss.lib; then echo "$$name: the edit changed nothing"; exit 1; fi; \
		$(call MODEL_TIMING,$$lib,$(VIEWS_CHECK)/cte_rate64_flat.sdc,$(VIEWS_CHECK)/cases/$$name.txt,\
			$(VIEWS_CHECK)/cases/$$name.log) || { echo "$$name: the model's timing did not run"; exit 1; }; \
		if $(PYTHON_EXE) flow/check/timing_model.py $(VIEWS_CHECK)/flat_rate64_ss.txt $(VIEWS_CHECK)/cases/$$name.txt \
			$(VIEWS_DIR)/cte_pins.csv $$name $(VIEWS_CHECK)/cases/$$name.report > /dev/null; then \
			echo "$$name: the check passed a bad model"; exit 1; fi; \
		grep -m1 "^FAIL" $(VIEWS_CHECK)/cases/$$name.report | sed "s/^/$$name: /"; \
	done
	@for case in $(VIEW_LEF_CASES); do \
		name=$$(basename $$case .sed); lef=$(VIEWS_CHECK)/cases/$$name.lef; \
		sed -f $$case $(VIEWS_DIR)/cte.lef > $$lef; \
		if cmp -s $$lef $(VIEWS_DIR)/cte.lef; then echo "$$name: the edit changed nothing"; exit 1; fi; \
		if $(PYTHON_EXE) flow/check/lef_pins.py $$lef $(VIEWS_DIR)/cte_pins.csv > $(VIEWS_CHECK)/cases/$$name.out; then \
			echo "$$name: the check passed a bad LEF"; exit 1; fi; \
		grep -m1 "^FAIL" $(VIEWS_CHECK)/cases/$$name.out | sed "s/^/$$name: /"; \
	done
