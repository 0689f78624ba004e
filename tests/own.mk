# Own tests of the clock switch and of the block's reset state (Icarus)
# Run from the repository root, e.g. make -f tests/own.mk test-clk-switch test-xprop

BUILD ?= build
OWN_BUILD ?= $(BUILD)/owntests
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
SIM_TIMEOUT ?= 900

KIT_SIMPLE = $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
KIT_CELLS = $(KIT_SIMPLE) \
            $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
            $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
            $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit ships no Verilog for its SLVT cells, so the switch's _SL gates come from a renamed run-time copy of the
# RVT models, which have the same function.
KIT_SL = $(OWN_BUILD)/kit/asap7_simple_sl.v

.PHONY: test-clk-switch test-clk-switch-real test-clk-switch-bad test-xprop test-xprop-real test-xprop-bad

$(KIT_SL): $(KIT_SIMPLE)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_SIMPLE) > $@.tmp
	grep -q '^module AND3x1_ASAP7_75t_SL ' $@.tmp
	mv $@.tmp $@

# Clock switch
SWITCH_BUILD = $(OWN_BUILD)/clk_switch
SWITCH_RUN = +seed=1 +trials=1024
SWITCH_BAD_CASES = tests/cases/clk_switch_enable_rising.sed tests/cases/clk_switch_no_interlock.sed \
                   tests/cases/clk_switch_no_enable_hold.sed

test-clk-switch: test-clk-switch-real test-clk-switch-bad

test-clk-switch-real: $(KIT_SL)
	mkdir -p $(SWITCH_BUILD)
	$(IVERILOG) -g2005 -o $(SWITCH_BUILD)/clk_switch_tb.vvp tests/clk_switch_tb.v rtl/cte_clk_switch.v $(KIT_CELLS) $(KIT_SL)
	timeout $(SIM_TIMEOUT) $(VVP) -n $(SWITCH_BUILD)/clk_switch_tb.vvp $(SWITCH_RUN) > $(SWITCH_BUILD)/clk_switch_tb.log
	! grep -q '^ERROR' $(SWITCH_BUILD)/clk_switch_tb.log
	grep -v '\$$finish' $(SWITCH_BUILD)/clk_switch_tb.log | tail -1 | grep -qx 'TEST PASS'

# Each bad copy of the switch must fail with the error that its case names
test-clk-switch-bad: $(KIT_SL)
	mkdir -p $(SWITCH_BUILD)
	set -e; for case in $(SWITCH_BAD_CASES); do \
	    name=$$(basename $$case .sed); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expect"; \
	    sed -f $$case rtl/cte_clk_switch.v > $(SWITCH_BUILD)/$$name.v; \
	    if cmp -s rtl/cte_clk_switch.v $(SWITCH_BUILD)/$$name.v; then echo "$$case changed nothing"; exit 1; fi; \
	    $(IVERILOG) -g2005 -o $(SWITCH_BUILD)/$$name.vvp tests/clk_switch_tb.v $(SWITCH_BUILD)/$$name.v $(KIT_CELLS) $(KIT_SL); \
	    timeout $(SIM_TIMEOUT) $(VVP) -n $(SWITCH_BUILD)/$$name.vvp $(SWITCH_RUN) > $(SWITCH_BUILD)/$$name.log; \
	    grep -q "^ERROR .*: $$expect" $(SWITCH_BUILD)/$$name.log; \
	    grep -v '\$$finish' $(SWITCH_BUILD)/$$name.log | tail -1 | grep -qx 'TEST FAIL'; \
	    echo "$$name: failed as expected ($$expect)"; \
	done

# Four-state reset check of the whole block, in both rate modes
XPROP_BUILD = $(OWN_BUILD)/xprop
XPROP_FILES = $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"
XPROP_BAD_CASES = tests/cases/xprop_run_state_no_reset.sed tests/cases/xprop_port_reset_early.sed

test-xprop: test-xprop-real test-xprop-bad

test-xprop-real: $(KIT_SL)
	mkdir -p $(XPROP_BUILD)
	files=$$($(XPROP_FILES)); \
	test -n "$$files" && \
	$(IVERILOG) -g2005 -o $(XPROP_BUILD)/xprop_tb.vvp tests/xprop_tb.v $$files rtl/macros/*.v $(KIT_CELLS) $(KIT_SL)
	set -e; for rate in 1 0; do \
	    timeout $(SIM_TIMEOUT) $(VVP) -n $(XPROP_BUILD)/xprop_tb.vvp +rate=$$rate > $(XPROP_BUILD)/xprop_rate$$rate.log; \
	    if grep -q '^ERROR' $(XPROP_BUILD)/xprop_rate$$rate.log; then exit 1; fi; \
	    grep -v '\$$finish' $(XPROP_BUILD)/xprop_rate$$rate.log | tail -1 | grep -qx 'TEST PASS'; \
	done

# Each case names the RTL file it edits, and the edited copy takes its place in the file list
test-xprop-bad: $(KIT_SL)
	mkdir -p $(XPROP_BUILD)
	set -e; for case in $(XPROP_BAD_CASES); do \
	    name=$$(basename $$case .sed); \
	    target=$$(sed -n 's/^# file: //p' $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$target" && test -n "$$expect" && test -f "$$target"; \
	    mkdir -p $(XPROP_BUILD)/$$name; \
	    copy=$(XPROP_BUILD)/$$name/$$(basename $$target); \
	    sed -f $$case $$target > $$copy; \
	    if cmp -s $$target $$copy; then echo "$$case changed nothing"; exit 1; fi; \
	    files=$$($(XPROP_FILES) | tr ' ' '\n' | sed "s|^$$target\$$|$$copy|"); \
	    echo "$$files" | grep -qx "$$copy"; \
	    $(IVERILOG) -g2005 -o $(XPROP_BUILD)/$$name.vvp tests/xprop_tb.v $$files rtl/macros/*.v $(KIT_CELLS) $(KIT_SL); \
	    timeout $(SIM_TIMEOUT) $(VVP) -n $(XPROP_BUILD)/$$name.vvp +rate=1 > $(XPROP_BUILD)/$$name.log; \
	    grep -q "^ERROR .*: $$expect" $(XPROP_BUILD)/$$name.log; \
	    grep -v '\$$finish' $(XPROP_BUILD)/$$name.log | tail -1 | grep -qx 'TEST FAIL'; \
	    echo "$$name: failed as expected ($$expect)"; \
	done
