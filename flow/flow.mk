# Flow of cte through global placement: ORFS synthesis, then one openroad session per stage.
# A stage reruns only when the hash of its inputs changes (scripts, settings, RTL and the hash of
# the stage before it), so file dates in a new checkout do not matter. The SDC enters at global
# placement, the first stage whose result depends on it; earlier stages only check it.

BUILD    ?= build
THREADS  ?= 8
FLOW_DIR ?= $(BUILD)/flow

FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC ?= constraints/cte_rate64.sdc
# The rate modes' SDC files, which the stages read; only the shift-mode stages read the shift SDC, and they add it
# to their own hash.
SHIFT_SDC_FILE := constraints/cte_shift.sdc
FLOW_SDC_FILES ?= $(sort $(filter-out $(SHIFT_SDC_FILE),$(wildcard constraints/*.sdc)) $(FLOW_SDC))
NUM_GEN  ?= 2

ORFS_WORK    := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cte/base
STAMPS       := $(FLOW_DIR)/stamps
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_REPORTS := $(FLOW_DIR)/reports

# synthesis
# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list is given here.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS := $(SYNTH_DONT_USE)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(THREADS) NUM_GEN=$(NUM_GEN) \
	VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(abspath $(FLOW_DIR)/synth.sdc) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# floorplan
# The outline was fixed at RTL freeze: 56% utilization of the frozen netlist
# in a 1.2:1 rectangle, 4,167 sites wide. The placement check holds the
# utilization to its target.
export CORE_UTILIZATION  := 56
export CORE_ASPECT_RATIO := 1.2
export DIE_WIDTH  := 225.018
export DIE_HEIGHT := 270.0

# routing layers, read by every stage and held by the placement check
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLK_ROUTING_LAYER := M4

# power grid straps, shared with the pin placer so that M5 and M6 pins keep clear of them
export PDN_M5_PITCH   := 5.4
export PDN_M5_OFFSET  := 0.3
export PDN_M5_WIDTH   := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M6_PITCH   := 5.4
export PDN_M6_OFFSET  := 0.513
export PDN_M6_WIDTH   := 0.288
export PDN_M6_SPACING := 0.096
PDN_SETTINGS = $(PDN_M5_PITCH) $(PDN_M5_OFFSET) $(PDN_M5_WIDTH) $(PDN_M5_SPACING) \
	$(PDN_M6_PITCH) $(PDN_M6_OFFSET) $(PDN_M6_WIDTH) $(PDN_M6_SPACING)

# placement
export PLACE_DENSITY := 0.62

SYNTH_ODB  := $(ORFS_RESULTS)/1_synth.odb
PLACED_ODB := $(FLOW_DIR)/8_place.odb

export FLOW_DIR FLOW_SDC THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The layout picture is drawn by the GUI without a display.
export QT_QPA_PLATFORM := offscreen

# Hash of a stage's inputs: $(1) files, $(2) settings. The stamp is rewritten only when it changes.
define stage_hash
	@mkdir -p $(STAMPS)
	@cat $(1) > /dev/null
	@# a temporary of its own, so that two makes reading one flow folder at once do not race on it
	@new=$@.new.$$$$; { for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $$new; \
		cmp -s $$new $@ && rm -f $$new || mv -f $$new $@
endef

# One openroad stage: $(1) script, $(2) input database, $(3) output database, $(4) stage name
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)/runtime
	@echo "stage $(4)"
	@start=$$(date +%s); \
	IN_ODB=$(2) OUT_ODB=$(3).tmp $(PEAK_MEMORY) -o $(FLOW_REPORTS)/runtime/$(4).peak \
		openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $(FLOW_LOGS)/$(4).log $(1) > $(FLOW_LOGS)/$(4).out 2>&1 || { \
		grep -h -E "ERROR|Error" $(FLOW_LOGS)/$(4).out | tail -5; \
		echo "stage $(4) failed, see $(FLOW_LOGS)/$(4).log"; exit 1; }; \
	mv -f $(3).tmp $(3); \
	echo "$(4) $$(( $$(date +%s) - start )) s, peak $$(( $$(cat $(FLOW_REPORTS)/runtime/$(4).peak) / 1024 )) MB," \
		"$(THREADS) threads" > $(FLOW_REPORTS)/runtime/$(4).txt
endef

# peak resident memory of a stage, in kB
PEAK_MEMORY := /usr/bin/time -f %M

COMMON_TCL := flow/common.tcl

.PHONY: synth floorplan macro_place pin_place pdn tap scan global_place scan_stitch place check-placement \
	check-placement-cases check-flow-cases congestion FORCE
FORCE:

synth:        $(SYNTH_ODB)
floorplan:    $(FLOW_DIR)/2_floorplan.odb
macro_place:  $(FLOW_DIR)/3_macro_place.odb
pin_place:    $(FLOW_DIR)/4_pin_place.odb
pdn:          $(FLOW_DIR)/5_pdn.odb
tap:          $(FLOW_DIR)/6_tap.odb
scan:         $(FLOW_DIR)/7_scan.odb
global_place: $(FLOW_DIR)/8_1_global_place.odb
scan_stitch:  $(FLOW_DIR)/8_2_scan_stitch.odb
place:        $(PLACED_ODB)

# 1 synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stage_hash,flow/config.mk flow/cells_by_module.py $(FLOW_RTL),$(NUM_GEN) $(SYNTH_DONT_USE) $(FLOW_HOME))

$(SYNTH_ODB): $(STAMPS)/synth.hash
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -rf $(ORFS_WORK)
	@# ORFS copies its SDC elsewhere, which would break the mode SDC's relative sources.
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_DIR)/synth.sdc
	@start=$$(date +%s); \
	$(ORFS_MAKE) synth > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	mkdir -p $(FLOW_REPORTS)/runtime; echo "1_synth $$(( $$(date +%s) - start )) s" > $(FLOW_REPORTS)/runtime/1_synth.txt
	$(ORFS_MAKE) print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed -n \
		-e 's/^SLOW_LIB_FILES: *\(.*\)/set slow_libs {\1}/p' \
		-e 's/^FAST_LIB_FILES: *\(.*\)/set fast_libs {\1}/p' > $(FLOW_DIR)/liberty.tcl
	$(PYTHON_EXE) flow/cells_by_module.py $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/liberty.tcl \
		$(FLOW_REPORTS)/cells_by_module.txt $(FLOW_DIR)/instances_by_module.txt

# 2 floorplan
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/floorplan.tcl,$(DIE_WIDTH) $(DIE_HEIGHT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(SYNTH_ODB)
	$(call run_stage,flow/floorplan.tcl,$(SYNTH_ODB),$@,2_floorplan)

# 3 macro placement
$(STAMPS)/macro_place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/macro_place.tcl,)

$(FLOW_DIR)/3_macro_place.odb: $(STAMPS)/macro_place.hash | $(FLOW_DIR)/2_floorplan.odb
	$(call run_stage,flow/macro_place.tcl,$(FLOW_DIR)/2_floorplan.odb,$@,3_macro_place)

# 4 pin placement
$(STAMPS)/pin_place.hash: $(STAMPS)/macro_place.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/pin_place.tcl,$(PDN_SETTINGS))

$(FLOW_DIR)/4_pin_place.odb: $(STAMPS)/pin_place.hash | $(FLOW_DIR)/3_macro_place.odb
	$(call run_stage,flow/pin_place.tcl,$(FLOW_DIR)/3_macro_place.odb,$@,4_pin_place)

# 5 power grid
$(STAMPS)/pdn.hash: $(STAMPS)/pin_place.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/pdn.tcl,$(PDN_SETTINGS))

$(FLOW_DIR)/5_pdn.odb: $(STAMPS)/pdn.hash | $(FLOW_DIR)/4_pin_place.odb
	$(call run_stage,flow/pdn.tcl,$(FLOW_DIR)/4_pin_place.odb,$@,5_pdn)

# 6 taps
$(STAMPS)/tap.hash: $(STAMPS)/pdn.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/tap.tcl,)

$(FLOW_DIR)/6_tap.odb: $(STAMPS)/tap.hash | $(FLOW_DIR)/5_pdn.odb
	$(call run_stage,flow/tap.tcl,$(FLOW_DIR)/5_pdn.odb,$@,6_tap)

# 7 scan flops
$(STAMPS)/scan.hash: $(STAMPS)/tap.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/scan.tcl,)

$(FLOW_DIR)/7_scan.odb: $(STAMPS)/scan.hash | $(FLOW_DIR)/6_tap.odb
	$(call run_stage,flow/scan.tcl,$(FLOW_DIR)/6_tap.odb,$@,7_scan)

# 8 placement, with the chains stitched between global and detailed placement
$(STAMPS)/global_place.hash: $(STAMPS)/scan.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/global_place.tcl $(FLOW_SDC_FILES),$(PLACE_DENSITY) $(DONT_USE_CELLS))

$(FLOW_DIR)/8_1_global_place.odb: $(STAMPS)/global_place.hash | $(FLOW_DIR)/7_scan.odb
	$(call run_stage,flow/global_place.tcl,$(FLOW_DIR)/7_scan.odb,$@,8_1_global_place)

$(STAMPS)/scan_stitch.hash: $(STAMPS)/global_place.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/scan_stitch.tcl,)

$(FLOW_DIR)/8_2_scan_stitch.odb: $(STAMPS)/scan_stitch.hash | $(FLOW_DIR)/8_1_global_place.odb
	$(call run_stage,flow/scan_stitch.tcl,$(FLOW_DIR)/8_1_global_place.odb,$@,8_2_scan_stitch)

$(STAMPS)/place.hash: $(STAMPS)/scan_stitch.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/place.tcl flow/layout_image.tcl,)

$(PLACED_ODB): $(STAMPS)/place.hash | $(FLOW_DIR)/8_2_scan_stitch.odb
	$(call run_stage,flow/place.tcl,$(FLOW_DIR)/8_2_scan_stitch.odb,$@,8_3_place)
	@cat $(FLOW_REPORTS)/runtime/*.txt > $(FLOW_REPORTS)/runtime.txt

# The flow's own checks must stop on each bad input in tests/cases/: SDCs read by the
# floorplan stage, and edits of the placed database followed by a check.
FLOW_SDC_CASES := $(wildcard tests/cases/flow_sdc_*.sdc)
FLOW_ODB_CASES := $(wildcard tests/cases/flow_*.tcl)
check-flow-cases: $(SYNTH_ODB) $(PLACED_ODB)
	@mkdir -p $(FLOW_DIR)/check_cases
	@for case in $(FLOW_ODB_CASES); do \
		name=$$(basename $$case .tcl); \
		if IN_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -log $(FLOW_DIR)/check_cases/$$name.log \
			$$case > /dev/null 2>&1; then echo "$$name: the check passed a bad input"; exit 1; fi; \
		grep -m1 "ERROR FLW" $(FLOW_DIR)/check_cases/$$name.log | sed "s/^/$$name: /" | grep . \
			|| { echo "$$name: stopped without a flow check"; exit 1; }; \
	done
	@for case in $(FLOW_SDC_CASES); do \
		name=$$(basename $$case .sdc); \
		if FLOW_SDC=$$case IN_ODB=$(SYNTH_ODB) OUT_ODB=$(FLOW_DIR)/check_cases/$$name.odb openroad -no_init \
			-no_splash -exit -log $(FLOW_DIR)/check_cases/$$name.log flow/floorplan.tcl > /dev/null 2>&1; then \
			echo "$$name: the flow took a bad SDC"; exit 1; fi; \
		grep -m1 "ERROR FLW" $(FLOW_DIR)/check_cases/$$name.log | sed "s/^/$$name: /" | grep . \
			|| { echo "$$name: stopped without a flow check"; exit 1; }; \
	done

# overflow of a global route on the placed design, outside the CI chain
congestion: $(PLACED_ODB)
	@mkdir -p $(FLOW_LOGS)
	IN_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $(FLOW_LOGS)/congestion.log flow/congestion.tcl > /dev/null
	@grep -E "GRT-0096|GRT-0018|Total|overflow" $(FLOW_LOGS)/congestion.log | tail -12

# placement check, run on every call
# The chains' planned order: the stitch's, or after the clock tree the scan-reorder stage's (flow/scan_reorder.tcl).
SCAN_ORDER_FILE ?= $(FLOW_REPORTS)/scan_chains.txt
CHECK_ENV = FLOORPLAN_ODB=$(FLOW_DIR)/2_floorplan.odb SCAN_ORDER=$(SCAN_ORDER_FILE) \
	INSTANCE_MAP=$(FLOW_DIR)/instances_by_module.txt
PLACEMENT_CHECK_ODB ?= $(PLACED_ODB)
check-placement: $(PLACEMENT_CHECK_ODB)
	@mkdir -p $(FLOW_LOGS)
	@CHECK_ODB=$(PLACEMENT_CHECK_ODB) $(CHECK_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $(FLOW_LOGS)/placement_check.log flow/check/placement_check.tcl > /dev/null; \
	status=$$?; grep -E "^(PASS|FAIL|placement)|ERROR" $(FLOW_LOGS)/placement_check.log; exit $$status

# The check must fail on each bad case in tests/cases/.
PLACEMENT_CASES := $(wildcard tests/cases/placement_*.tcl)
check-placement-cases: $(PLACED_ODB)
	@mkdir -p $(FLOW_DIR)/check_cases
	@for case in $(PLACEMENT_CASES); do \
		name=$$(basename $$case .tcl); \
		IN_ODB=$(PLACED_ODB) OUT_ODB=$(FLOW_DIR)/check_cases/$$name.odb openroad -no_init -no_splash -exit \
			-log $(FLOW_DIR)/check_cases/$$name.make.log $$case > /dev/null || exit 1; \
		if CHECK_ODB=$(FLOW_DIR)/check_cases/$$name.odb $(CHECK_ENV) openroad -no_init -no_splash -exit \
			-log $(FLOW_DIR)/check_cases/$$name.log flow/check/placement_check.tcl > /dev/null; then \
			echo "$$name: the check passed a bad input"; exit 1; fi; \
		grep "^FAIL" $(FLOW_DIR)/check_cases/$$name.log | sed "s/^/$$name: /" | grep . \
			|| { echo "$$name: the check stopped without a FAIL line"; exit 1; }; \
	done
