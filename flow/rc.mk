# Correlation of the global route's estimate with the extraction after detailed routing, and the
# per-layer RC fitted from it. Reads the databases of a finished flow run and writes only to RC_OUT,
# so the stages are not made again from here.

RC_OUT     ?= $(BUILD)/rc
RC_GRT_ODB ?= $(FLOW_DIR)/10_2_grt_shift.odb
RC_DRT_ODB ?= $(FLOW_DIR)/11_drt.odb
RC_SPEF    ?= $(FLOW_DIR)/11_drt.spef
RC_RUN     ?= $(FLOW_DIR)
LAYER_RC   := flow/layer_rc.tcl
RC_TCL     = MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) RC_SPEF=$(RC_SPEF) \
	openroad -no_init -no_splash -exit -threads 1 flow/rc_correlation.tcl

.PHONY: rc-correlation rc-correlation-cases

# estimate on the platform's RC and the extraction, the fit, then the estimate on the fitted RC
rc-correlation:
	@mkdir -p $(RC_OUT)
	@for input in $(RC_GRT_ODB) $(RC_DRT_ODB) $(RC_SPEF); do \
		test -r $$input || { echo "rc-correlation: no $$input"; exit 1; }; done
	IN_ODB=$(RC_GRT_ODB) RC_PARASITICS=estimate RC_LAYER_FILE= RC_OUT=$(RC_OUT)/platform $(RC_TCL) \
		> $(RC_OUT)/platform.log 2>&1 & estimate=$$!; \
	IN_ODB=$(RC_DRT_ODB) RC_PARASITICS=extraction RC_LAYER_FILE= RC_OUT=$(RC_OUT)/extraction $(RC_TCL) \
		> $(RC_OUT)/extraction.log 2>&1 & extraction=$$!; \
	wait $$estimate || { tail -3 $(RC_OUT)/platform.log; exit 1; }; \
	wait $$extraction || { tail -3 $(RC_OUT)/extraction.log; exit 1; }
	$(PYTHON_EXE) flow/rc_fit.py fit --nets $(RC_OUT)/extraction.nets --extraction-spef $(RC_SPEF) \
		--estimate-spef $(RC_OUT)/platform_slow.spef --platform-rc $(PLATFORM_DIR)/setRC.tcl \
		--layer-rc $(LAYER_RC) --run $(RC_RUN) --report $(RC_OUT)/rc_layers.txt
	IN_ODB=$(RC_GRT_ODB) RC_PARASITICS=estimate RC_LAYER_FILE=$(LAYER_RC) RC_OUT=$(RC_OUT)/fitted $(RC_TCL) \
		> $(RC_OUT)/fitted.log 2>&1 || { tail -3 $(RC_OUT)/fitted.log; exit 1; }
	$(PYTHON_EXE) flow/rc_fit.py compare --extraction $(RC_OUT)/extraction --extraction-spef $(RC_SPEF) \
		--report $(RC_OUT)/rc_slacks.txt \
		$(RC_OUT)/platform $(RC_OUT)/fitted
	cat $(RC_OUT)/rc_layers.txt $(RC_OUT)/rc_slacks.txt > $(RC_OUT)/rc_correlation.txt

# The fit must stop on a SPEF line that it cannot read.
rc-correlation-cases:
	@mkdir -p $(RC_OUT)/cases
	@if $(PYTHON_EXE) flow/rc_fit.py fit --nets /dev/null --extraction-spef tests/cases/rc_spef_unparsed.spef \
		--estimate-spef tests/cases/rc_spef_unparsed.spef --platform-rc $(PLATFORM_DIR)/setRC.tcl \
		--layer-rc $(RC_OUT)/cases/layer_rc.tcl --run case --report $(RC_OUT)/cases/rc_layers.txt \
		2> $(RC_OUT)/cases/rc_spef_unparsed.log; then \
		echo "rc_spef_unparsed: the fit took a bad SPEF"; exit 1; fi
	@grep "unparsed line" $(RC_OUT)/cases/rc_spef_unparsed.log | sed "s/^/rc_spef_unparsed: /" | grep . \
		|| { echo "rc_spef_unparsed: stopped without naming the line"; exit 1; }
