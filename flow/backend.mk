# Flow of cte after placement: clock trees, global route, detailed route and the final layout.
# Included after flow/flow.mk, whose settings, stamps and stage macros it uses. Each stage hashes
# its scripts and settings with the stamp of the stage before it, as flow.mk does.

CTS_ODB   := $(FLOW_DIR)/9_cts.odb
REORDER_ODB := $(FLOW_DIR)/9_1_scan_reorder.odb
SHIFT_ODB := $(FLOW_DIR)/9_2_shift_hold.odb
GRT_ODB   := $(FLOW_DIR)/10_grt.odb
GRT_PORT_ODB := $(FLOW_DIR)/10_1_grt_port_hold.odb
GRT_SHIFT_ODB := $(FLOW_DIR)/10_2_grt_shift.odb
DRT_ODB   := $(FLOW_DIR)/11_drt.odb
ECO_ODB   := $(FLOW_DIR)/11_2_eco.odb
ECO_SHIFT_ODB := $(FLOW_DIR)/11_3_eco_shift.odb
CLOCK_REROUTE_ODB := $(FLOW_DIR)/11_4_clock_reroute.odb
FINAL_ODB := $(FLOW_DIR)/final.odb
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
# extraction of the final wires, written by the clock reroute stage (fill adds none)
export REROUTE_SPEF := $(FLOW_DIR)/11_4_clock_reroute.spef
FINAL_SPEF := $(REROUTE_SPEF)

# Global route must come out with no overflow and setup no worse than this (ps) before
# detailed routing starts. With the fitted layer RC the estimate read 1.4 ps better than
# the extraction on backend-4i, so what is left goes to the ECO stage.
export GRT_SETUP_FLOOR := -20

# Detailed routing stops after this many seconds, or after this iteration if one is set.
# Backend-5d's route ran past 3 hours in its 19th round, with 243 violations left after the 18th.
DRT_TIMEOUT ?= 18000
export DRT_END_ITERATION ?=
# The detailed route runs on more threads than the other stages, so that it ends well inside its time limit:
# backend-11's took 11,714 s at 14 threads (42.3 GB at its peak). The route repeats exactly only at one count.
DRT_THREADS ?= 14

# The filler placer matches each row segment's implant, so every Vt needs its fillers.
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# stream
# The technology file's LEF paths count from the DEF's folder, so it is written for that folder.
KLAYOUT_LYT := $(FLOW_DIR)/klayout.lyt
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach m,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(m).lef)
STREAM_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts scan_reorder shift_hold grt grt_shift drt eco eco_shift clock_reroute finish check-clock-tree check-clock-tree-cases

cts:    $(CTS_ODB)
scan_reorder: $(REORDER_ODB)
shift_hold: $(SHIFT_ODB)
grt:    $(GRT_ODB)
grt_shift: $(GRT_SHIFT_ODB)
drt:    $(DRT_ODB)
eco:    $(ECO_ODB)
eco_shift: $(ECO_SHIFT_ODB)
clock_reroute: $(CLOCK_REROUTE_ODB)
finish: $(FINAL_GDS)

# 9 clock trees and timing repair
$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/layer_rc.tcl flow/cts.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS) $(MIN_CLK_ROUTING_LAYER))

$(CTS_ODB): $(STAMPS)/cts.hash | $(PLACED_ODB)
	$(call run_stage,flow/cts.tcl,$(PLACED_ODB),$@,9_cts)

# 9.1 scan chains ordered by clock net, with design and setup repair in rate64
$(STAMPS)/scan_reorder.hash: $(STAMPS)/cts.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/layer_rc.tcl flow/scan_reorder.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS))

$(REORDER_ODB): $(STAMPS)/scan_reorder.hash | $(CTS_ODB)
	$(call run_stage,flow/scan_reorder.tcl,$(CTS_ODB),$@,9_1_scan_reorder)

# 9.2 hold repair in shift mode
export SHIFT_SDC := $(SHIFT_SDC_FILE)
$(STAMPS)/shift_hold.hash: $(STAMPS)/scan_reorder.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/layer_rc.tcl flow/port_hold.tcl flow/shift_hold.tcl $(FLOW_SDC_FILES) $(SHIFT_SDC),$(SHIFT_SDC))

$(SHIFT_ODB): $(STAMPS)/shift_hold.hash | $(REORDER_ODB)
	$(call run_stage,flow/shift_hold.tcl,$(REORDER_ODB),$@,9_2_shift_hold)

# 10 global route
$(STAMPS)/grt.hash: $(STAMPS)/shift_hold.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/layer_rc.tcl flow/grt.tcl,$(GRT_SETUP_FLOOR))

$(GRT_ODB): $(STAMPS)/grt.hash | $(SHIFT_ODB)
	$(call run_stage,flow/grt.tcl,$(SHIFT_ODB),$@,10_grt)

# 10.1 hold repair in rate64 on the global route, of the data inputs' paths that shift mode times too
$(STAMPS)/grt_port_hold.hash: $(STAMPS)/grt.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/layer_rc.tcl flow/port_hold.tcl flow/grt_port_hold.tcl $(FLOW_SDC_FILES),)

$(GRT_PORT_ODB): $(STAMPS)/grt_port_hold.hash | $(GRT_ODB)
	$(call run_stage,flow/grt_port_hold.tcl,$(GRT_ODB),$@,10_1_grt_port_hold)

# 10.2 hold repair in shift mode on the global route
$(STAMPS)/grt_shift.hash: $(STAMPS)/grt_port_hold.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/layer_rc.tcl flow/port_hold.tcl flow/grt_shift.tcl $(FLOW_SDC_FILES) $(SHIFT_SDC),$(SHIFT_SDC))

$(GRT_SHIFT_ODB): $(STAMPS)/grt_shift.hash | $(GRT_PORT_ODB)
	$(call run_stage,flow/grt_shift.tcl,$(GRT_PORT_ODB),$@,10_2_grt_shift)

# 11 detailed route
$(STAMPS)/drt.hash: $(STAMPS)/grt_shift.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/drt_route.tcl flow/pin_access.tcl flow/drt.tcl,$(DRT_END_ITERATION) $(DRT_THREADS))

# The route (flow/drt_route.tcl, without the timing libraries) and its timing (flow/drt.tcl), each with
# the time limit; the stage's peak is the larger of the two.
$(DRT_ODB): $(STAMPS)/drt.hash | $(GRT_SHIFT_ODB)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)/runtime
	@echo "stage 11_drt"
	@start=$$(date +%s); \
	IN_ODB=$(GRT_SHIFT_ODB) OUT_ODB=$@.route $(PEAK_MEMORY) -o $(FLOW_REPORTS)/runtime/11_drt_route.peak \
		timeout $(DRT_TIMEOUT) openroad -no_init -no_splash -exit -threads $(DRT_THREADS) \
		-log $(FLOW_LOGS)/11_drt.log flow/drt_route.tcl > $(FLOW_LOGS)/11_drt.out 2>&1 || { \
		grep -h -E "ERROR|Error" $(FLOW_LOGS)/11_drt.out | tail -5; \
		echo "stage 11_drt failed or ran past $(DRT_TIMEOUT) s, see $(FLOW_LOGS)/11_drt.log"; exit 1; }; \
	IN_ODB=$@.route OUT_ODB=$@.tmp $(PEAK_MEMORY) -o $(FLOW_REPORTS)/runtime/11_drt_timing.peak \
		timeout $(DRT_TIMEOUT) openroad -no_init -no_splash -exit -threads $(DRT_THREADS) \
		-log $(FLOW_LOGS)/11_drt_timing.log flow/drt.tcl > $(FLOW_LOGS)/11_drt_timing.out 2>&1 || { \
		grep -h -E "ERROR|Error" $(FLOW_LOGS)/11_drt_timing.out | tail -5; \
		echo "stage 11_drt's timing failed or ran past $(DRT_TIMEOUT) s, see $(FLOW_LOGS)/11_drt_timing.log"; \
		exit 1; }; \
	mv -f $@.tmp $@; rm -f $@.route; \
	peak=$$(cat $(FLOW_REPORTS)/runtime/11_drt_route.peak $(FLOW_REPORTS)/runtime/11_drt_timing.peak | sort -n | tail -1); \
	echo "11_drt $$(( $$(date +%s) - start )) s, peak $$(( $$peak / 1024 )) MB," \
		"$(DRT_THREADS) threads" > $(FLOW_REPORTS)/runtime/11_drt.txt

# 11.2 timing ECO on the routed layout by Vt swaps, with the detailed route's time limit
$(STAMPS)/eco.hash: $(STAMPS)/drt.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/eco.tcl flow/vt_swap.tcl flow/port_hold.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS))

$(ECO_ODB): $(STAMPS)/eco.hash | $(DRT_ODB)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)/runtime
	@echo "stage 11_2_eco"
	@start=$$(date +%s); \
	IN_ODB=$(DRT_ODB) OUT_ODB=$@.tmp timeout $(DRT_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $(FLOW_LOGS)/11_2_eco.log flow/eco.tcl > $(FLOW_LOGS)/11_2_eco.out 2>&1 || { \
		grep -h -E "ERROR|Error" $(FLOW_LOGS)/11_2_eco.out | tail -5; \
		echo "stage 11_2_eco failed or ran past $(DRT_TIMEOUT) s, see $(FLOW_LOGS)/11_2_eco.log"; exit 1; }; \
	mv -f $@.tmp $@; \
	echo "11_2_eco $$(( $$(date +%s) - start )) s" > $(FLOW_REPORTS)/runtime/11_2_eco.txt

# 11.3 hold ECO in shift mode by Vt swaps of the cells that only the chains use
$(STAMPS)/eco_shift.hash: $(STAMPS)/eco.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/eco_shift.tcl flow/vt_swap.tcl $(FLOW_SDC_FILES) $(SHIFT_SDC),$(SHIFT_SDC) $(DONT_USE_CELLS))

$(ECO_SHIFT_ODB): $(STAMPS)/eco_shift.hash | $(ECO_ODB)
	$(call run_stage,flow/eco_shift.tcl,$(ECO_ODB),$@,11_3_eco_shift)

# 11.4 clock nets near the clock-pin slew limit routed again, every other wire held
$(STAMPS)/clock_reroute.hash: $(STAMPS)/eco_shift.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/clock_reroute.tcl flow/clock_reroute_check.tcl flow/clock_route.tcl \
		flow/clock_route_check.tcl flow/wire_text.tcl flow/clock_network.tcl flow/pin_access.tcl flow/vt_swap.tcl \
		flow/clock_reroute_verdict.tcl $(FLOW_SDC_FILES),)

# The stage in rounds: a round that rejects a net's route writes the next round's number to
# clock_reroute_round.txt and ends, and the next round starts from the stage's input in a new openroad, up to the
# third. $(1) script, $(2) input database, $(3) output database, $(4) flow folder, $(5) log folder.
define clock_reroute_rounds
	rm -f $(4)/clock_reroute_round.txt $(4)/clock_reroute_held.txt; round=1; \
	while :; do \
		log=$(5)/11_4_clock_reroute$$( [ $$round = 1 ] || echo _round$$round ).log; \
		FLOW_DIR=$(4) REROUTE_ROUND=$$round IN_ODB=$(2) OUT_ODB=$(3) $(PEAK_MEMORY) -o $${log%.log}.peak \
			openroad -no_init -no_splash -exit -threads $(THREADS) -log $$log $(1) > $${log%.log}.out 2>&1 || { \
			grep -h -E "ERROR|Error" $${log%.log}.out | tail -5; echo "clock reroute round $$round failed, see $$log"; \
			exit 1; }; \
		test -e $(4)/clock_reroute_round.txt || break; \
		round=$$(cat $(4)/clock_reroute_round.txt); rm -f $(4)/clock_reroute_round.txt; \
		case $$round in 2|3) ;; *) echo "clock reroute: unexpected round '$$round'"; exit 1;; esac; \
	done
endef

$(CLOCK_REROUTE_ODB): $(STAMPS)/clock_reroute.hash | $(ECO_SHIFT_ODB)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)/runtime
	@echo "stage 11_4_clock_reroute"
	@start=$$(date +%s); \
	$(call clock_reroute_rounds,flow/clock_reroute.tcl,$(ECO_SHIFT_ODB),$@.tmp,$(FLOW_DIR),$(FLOW_LOGS)); \
	mv -f $@.tmp $@; \
	peak=$$(cat $(FLOW_LOGS)/11_4_clock_reroute*.peak | sort -n | tail -1); \
	echo "11_4_clock_reroute $$(( $$(date +%s) - start )) s, peak $$(( $$peak / 1024 )) MB, $(THREADS) threads," \
		"$$round rounds" > $(FLOW_REPORTS)/runtime/11_4_clock_reroute.txt

# 12 fill, final database, DEF, GDS and picture
$(STAMPS)/finish.hash: $(STAMPS)/clock_reroute.hash FORCE
	$(call stage_hash,$< $(COMMON_TCL) flow/finish.tcl,$(FILL_CELLS) $(STREAM_LEFS) $(STREAM_GDS))

$(FINAL_ODB): $(STAMPS)/finish.hash | $(CLOCK_REROUTE_ODB)
	$(call run_stage,flow/finish.tcl,$(CLOCK_REROUTE_ODB),$@,12_finish)

$(FINAL_GDS): $(FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(KLAYOUT_LYT) --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_DIR)
	@# The SRAMs have no layout in the kit, so their cells stay empty.
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cte -rd in_def=$(FINAL_DEF) \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(FLOW_DIR)/final.tmp.gds -rd tech_file=$(KLAYOUT_LYT) \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/12_stream.log 2>&1 || { \
		grep -E "ERROR|Error" $(FLOW_LOGS)/12_stream.log | tail -5; exit 1; }
	@if grep -qi "warning" $(FLOW_LOGS)/12_stream.log; then \
		grep -i "warning" $(FLOW_LOGS)/12_stream.log | grep -v "GDS_ALLOW_EMPTY" | head -5; fi
	@# KLayout takes the format from the name's ending, so the partial file ends in .gds too.
	mv -f $(FLOW_DIR)/final.tmp.gds $@

# Clock tree check: skew and insertion from each link clock pin in its rate mode at the slow
# corner, and the clock-path slew in every mode and corner where the SDC limits it.
CLOCK_CHECK_ODB ?= $(CTS_ODB)
CLOCK_CHECK_MODES := rate64 rate32 shift
CLOCK_CHECK_SPEF ?=
define clock_check
	CHECK_ODB=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_SPEF=$(CLOCK_CHECK_SPEF) openroad -no_init -no_splash -exit \
		-threads $(THREADS) -log $(5) flow/check/clock_tree.tcl > /dev/null
endef

check-clock-tree: $(CLOCK_CHECK_ODB)
	@mkdir -p $(FLOW_LOGS)
	@status=0; \
	for mode in $(CLOCK_CHECK_MODES); do for corner in slow fast; do \
		log=$(FLOW_LOGS)/clock_check_$${mode}_$${corner}.log; \
		$(call clock_check,$<,$$mode,$$corner,constraints/cte_$$mode.sdc,$$log) || status=1; \
		grep -E "^(PASS|FAIL|NOTE)|ERROR" $$log; \
	done; done; exit $$status

# The check must fail on each bad case in tests/cases/: a database edit (.tcl), tighter
# limits (.env) or constraints with a clock-path slew limit (.sdc).
CLOCK_CASES := $(wildcard tests/cases/clock_tree_*)
# An edited database does not match the layout's extraction, so the cases extract their own.
check-clock-tree-cases: CLOCK_CHECK_SPEF :=
check-clock-tree-cases: $(CLOCK_CHECK_ODB)
	@mkdir -p $(FLOW_DIR)/check_cases
	@for case in $(CLOCK_CASES); do \
		name=$$(basename $$case); name=$${name%.*}; odb=$<; sdc=constraints/cte_rate64.sdc; limits=; \
		case $$case in \
		*.tcl) odb=$(FLOW_DIR)/check_cases/$$name.odb; \
			IN_ODB=$< OUT_ODB=$$odb openroad -no_init -no_splash -exit \
				-log $(FLOW_DIR)/check_cases/$$name.make.log $$case > /dev/null || exit 1;; \
		*.env) limits=$$(grep -v '^#' $$case);; \
		*.sdc) sdc=$$case;; \
		esac; \
		if env $$limits $(call clock_check,$$odb,rate64,slow,$$sdc,$(FLOW_DIR)/check_cases/$$name.log); then \
			echo "$$name: the check passed a bad input"; exit 1; fi; \
		grep -E "^FAIL|ERROR" $(FLOW_DIR)/check_cases/$$name.log | sed "s/^/$$name: /"; \
	done

# Bad cases of the ECO stage's guards, on the flow's routed database: each edits the stage as its
# file says and must stop it with the message named there. They run in a folder of their own, so
# the flow folder's reports and extraction stay as they are.
ECO_CASES     := $(wildcard tests/cases/eco_guard_*.sed)
ECO_CASES_DIR := $(BUILD)/eco_cases
.PHONY: check-eco-cases
check-eco-cases:
	@test -r $(DRT_ODB) && test -r $(FLOW_DIR)/11_drt.spef || { echo "FAIL eco cases: no routed database in $(FLOW_DIR)"; exit 1; }
	@test -n "$(ECO_CASES)" || { echo "FAIL eco cases: no case in tests/cases"; exit 1; }
	@status=0; for case in $(ECO_CASES); do \
		name=$$(basename $$case .sed); dir=$(ECO_CASES_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/reports; \
		ln -s $(abspath $(FLOW_DIR))/liberty.tcl $(abspath $(FLOW_DIR))/11_drt.spef $$dir/; \
		expect=$$(grep -o -m1 'FLW-[0-9]*' $$case); \
		sed -f $$case flow/eco.tcl > $$dir/eco.tcl; \
		if cmp -s flow/eco.tcl $$dir/eco.tcl; then echo "FAIL $$name: the case changes nothing"; status=1; continue; fi; \
		FLOW_DIR=$$dir IN_ODB=$(DRT_ODB) OUT_ODB=$$dir/eco.odb timeout 3600 openroad -no_init -no_splash -exit \
			-threads $(THREADS) -log $$dir/eco.log $$dir/eco.tcl > $$dir/eco.out 2>&1; \
		if grep -qF "[ERROR $$expect]" $$dir/eco.log; then \
			echo "PASS $$name: stopped with $$expect"; \
		else echo "FAIL $$name: expected $$expect, see $$dir/eco.log"; status=1; fi; \
	done; exit $$status

# The clock reroute stage's verdict: fails where the stage kept its input layout because its route did not lower
# the count of clock pins over the limit, left setup or hold in rate64 negative or still put a pin over the limit in
# its third round, and where a kept route put a pin over the limit.
CLOCK_REROUTE_RESULTS ?= $(FLOW_DIR)/clock_reroute_results.txt
.PHONY: check-clock-reroute
check-clock-reroute:
	@python3 flow/check/clock_reroute.py $(CLOCK_REROUTE_RESULTS)

# The verdict's own cases, without a layout: it must pass the rerouted case and fail the others.
CLOCK_REROUTE_RESULT_CASES := $(wildcard tests/cases/clock_reroute_results_*.txt)
.PHONY: check-clock-reroute-results-cases
check-clock-reroute-results-cases:
	@test -n "$(CLOCK_REROUTE_RESULT_CASES)" || { echo "FAIL: no clock reroute results case in tests/cases"; exit 1; }
	@status=0; for case in $(CLOCK_REROUTE_RESULT_CASES); do name=$$(basename $$case .txt); \
		if python3 flow/check/clock_reroute.py $$case > $(TMPDIR)/$$name.out 2>&1; then verdict=passed; \
		else verdict=failed; fi; \
		case $$name in *_rerouted) want=passed;; *) want=failed;; esac; \
		if [ $$verdict = $$want ]; then echo "PASS $$name: the check $$verdict: $$(cat $(TMPDIR)/$$name.out)"; \
		else echo "FAIL $$name: the check $$verdict, expected $$want: $$(cat $(TMPDIR)/$$name.out)"; status=1; fi; \
	done; exit $$status

# The stage's per-net verdict (flow/clock_reroute_verdict.tcl) on its own cases, in tclsh without a layout. Each
# case names the nets whose route must be rejected.
CLOCK_REROUTE_VERDICT := flow/clock_reroute_verdict.tcl
CLOCK_REROUTE_VERDICT_CASES := $(wildcard tests/cases/clock_reroute_verdict_*.txt)
.PHONY: check-clock-reroute-verdict-cases
check-clock-reroute-verdict-cases:
	@test -r $(CLOCK_REROUTE_VERDICT) || { echo "FAIL: no $(CLOCK_REROUTE_VERDICT)"; exit 1; }
	@test -n "$(CLOCK_REROUTE_VERDICT_CASES)" || { echo "FAIL: no clock reroute verdict case in tests/cases"; exit 1; }
	@tclsh $(CLOCK_REROUTE_VERDICT) $(CLOCK_REROUTE_VERDICT_CASES)

# Bad case of the clock reroute stage's closing check, on the flow's database before that stage: the case
# edits the stage as its file says. The stage must warn with the message named there and keep its input layout,
# and check-clock-reroute must fail on its results. It runs in a folder of its own, so the flow folder's reports
# and extraction stay as they are.
CLOCK_REROUTE_CASE := tests/cases/clock_reroute_no_route.sed
.PHONY: check-clock-reroute-case
check-clock-reroute-case:
	@test -r $(ECO_SHIFT_ODB) && test -r $(FLOW_DIR)/11_2_eco.spef || { \
		echo "FAIL clock reroute case: no ECO database in $(FLOW_DIR)"; exit 1; }
	@name=$$(basename $(CLOCK_REROUTE_CASE) .sed); dir=$(ECO_CASES_DIR)/$$name; rm -rf $$dir; \
	mkdir -p $$dir/reports $$dir/logs; \
	ln -s $(abspath $(FLOW_DIR))/liberty.tcl $(abspath $(FLOW_DIR))/11_2_eco.spef $$dir/; \
	expect=$$(grep -o -m1 'FLW-[0-9]*' $(CLOCK_REROUTE_CASE)); \
	sed -f $(CLOCK_REROUTE_CASE) flow/clock_reroute.tcl > $$dir/clock_reroute.tcl; \
	if cmp -s flow/clock_reroute.tcl $$dir/clock_reroute.tcl; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	( export REROUTE_SPEF=$$dir/out.spef; \
	$(call clock_reroute_rounds,$$dir/clock_reroute.tcl,$(ECO_SHIFT_ODB),$$dir/out.odb,$$dir,$$dir/logs) ) \
		|| { echo "FAIL $$name: the stage stopped, see $$dir/logs"; exit 1; }; \
	grep -qF "[WARNING $$expect]" $$dir/logs/11_4_clock_reroute*.log || { \
		echo "FAIL $$name: expected $$expect, see $$dir/logs"; exit 1; }; \
	cmp -s $(ECO_SHIFT_ODB) $$dir/out.odb || { echo "FAIL $$name: the stage did not keep its input layout"; exit 1; }; \
	if python3 flow/check/clock_reroute.py $$dir/clock_reroute_results.txt > $$dir/check.out 2>&1; then \
		echo "FAIL $$name: check-clock-reroute passed the case"; exit 1; fi; \
	echo "PASS $$name: warned with $$expect, kept the input layout; $$(cat $$dir/check.out)"

# Bad case of the check of the clock reroute stage's route (flow/clock_route_check.tcl): a wire of a rerouted
# clock net that breaks the corner spacing against two other nets, on the flow's database before that stage. The
# check must report a violation naming the net. It runs in a folder of its own.
CLOCK_ROUTE_CASE := tests/cases/clock_route_corner_spacing.wires
.PHONY: check-clock-route-case
check-clock-route-case:
	@test -r $(ECO_SHIFT_ODB) || { echo "FAIL clock route case: no ECO database in $(FLOW_DIR)"; exit 1; }
	@name=$$(basename $(CLOCK_ROUTE_CASE) .wires); dir=$(ECO_CASES_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	grep -v '^#' $(CLOCK_ROUTE_CASE) | cut -d' ' -f1 > $$dir/nets.txt; \
	IN_ODB=$(ECO_SHIFT_ODB) REROUTE_NETS=$$dir/nets.txt REROUTE_WIRES=$(CLOCK_ROUTE_CASE) \
		ROUTE_CHECK_REPORT=$$dir/check.rpt timeout 1800 openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $$dir/check.log flow/clock_route_check.tcl > $$dir/check.out 2>&1; \
	count=$$(sed -n 's/^violations naming a routed net: \([0-9]*\)$$/\1/p' $$dir/check.rpt 2>/dev/null); \
	if [ -n "$$count" ] && [ "$$count" -gt 0 ]; then echo "PASS $$name: $$count violations found"; \
	else echo "FAIL $$name: the check found no violation or did not end, see $$dir/check.log"; exit 1; fi
