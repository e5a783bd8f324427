# Hand-off views for chip integration, included from the top Makefile

# Inputs
# An earlier layout is handed off with HANDOFF_RESULTS=folder, or file by file.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SCANDEF ?= $(HANDOFF_RESULTS)/scan_chains.def
HANDOFF_SDC_DIR ?= constraints
HANDOFF_DIE ?= $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)
HANDOFF_USED_LAYERS ?= M1 M2 M3 M4 M5 M6 M7 M8 M9

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_COMMITTED = views

# Modes and corners
# Every mode's constraints are handed off. Timing models are made for the modes whose
# port timing differs: bist times its ports as func does, which handoff-check confirms.
HANDOFF_MODES = func shift capture bist
HANDOFF_MODEL_MODES = func shift capture
HANDOFF_CORNERS = slow typical fast

HANDOFF_OPENROAD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK)/orfs) \
	LOG_DIR=$(abspath $(HANDOFF_WORK)/logs) NUM_CORES=2 run

handoff_runs = $(foreach mode,$(1),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

HANDOFF_LEF = $(HANDOFF_DIR)/lef/beam_selector.lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/verilog/beam_selector.v
HANDOFF_PHYSICAL_NETLIST = $(HANDOFF_DIR)/verilog/beam_selector_physical.v
HANDOFF_LIBS = $(foreach run,$(call handoff_runs,$(HANDOFF_MODEL_MODES)),$(HANDOFF_DIR)/lib/beam_selector_$(run).lib)
HANDOFF_SDCS = $(foreach run,$(call handoff_runs,$(HANDOFF_MODES)),$(HANDOFF_DIR)/sdc/beam_selector_$(run).sdc)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/beam_selector_$(corner).spef)
HANDOFF_MODELS = $(foreach run,$(call handoff_runs,$(HANDOFF_MODES)),$(HANDOFF_WORK)/models/beam_selector_$(run).lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/beam_selector.gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) \
	$(HANDOFF_PHYSICAL_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS)

.PHONY: handoff handoff-check handoff-check-gds handoff-check-layout handoff-check-timing handoff-commit handoff-selftest

# The test program's chain order and TAP map come from handoff-test (tb/netlist/netlist.mk).
# The bist models are built only for handoff-check, which compares them with func's.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS)
	$(MAKE) --no-print-directory handoff-test CHAIN_DATABASE=$(HANDOFF_ODB) SCANDEF=$(HANDOFF_SCANDEF) \
	    HANDOFF_TEST=$(HANDOFF_DIR)/test

# GDS with fill, as sign-off reads it
$(HANDOFF_DIR)/gds/beam_selector.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) &: $(HANDOFF_ODB) handoff/layout_views.tcl
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/verilog $(HANDOFF_WORK)/logs
	$(HANDOFF_OPENROAD) RUN_SCRIPT=$(CURDIR)/handoff/layout_views.tcl RUN_LOG_NAME_STEM=layout_views \
	    HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LEF_OUT=$(abspath $(HANDOFF_LEF)) \
	    HANDOFF_NETLIST_OUT=$(abspath $(HANDOFF_NETLIST)) \
	    HANDOFF_PHYSICAL_NETLIST_OUT=$(abspath $(HANDOFF_PHYSICAL_NETLIST)) > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/logs/layout_views.log; exit 1; }

# Parasitics
# The kit has one extraction rule set, so each corner gets the flow's SPEF, which is
# what sign-off extracts.
$(HANDOFF_DIR)/spef/beam_selector_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Clock gate arcs
# The kit's clock gate has its rising CLK to GCLK arc only in a timing group that OpenSTA
# turns off once the group with the condition ENA + !ENA * SE is held true, as scan
# shift holds it, and every register behind a gate then loses its clock. As in sign-off,
# the sequential libraries are read without that condition.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
HANDOFF_KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SEQUENTIAL = $(patsubst $(HANDOFF_KIT_LIBERTY)/%,$(HANDOFF_LIBERTY)/%, \
	$(wildcard $(HANDOFF_KIT_LIBERTY)/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib))
HANDOFF_CLOCK_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";

$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	@grep -q '$(HANDOFF_CLOCK_GATE_CONDITION)' $< || { echo "FAIL: $< has no clock gate condition"; exit 1; }
	sed 's/^ *$(HANDOFF_CLOCK_GATE_CONDITION)$$//' $< > $@

# Constraints as applied
# One session for each mode and corner writes the constraints as sign-off applies them.
$(HANDOFF_DIR)/sdc/beam_selector_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SEQUENTIAL) \
	    handoff/timing_views.tcl handoff/corner_liberty.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_OPENROAD) RUN_SCRIPT=$(CURDIR)/handoff/timing_views.tcl RUN_LOG_NAME_STEM=timing_$* \
	    HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	    HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	    HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) HANDOFF_LIBERTY=$(abspath $(HANDOFF_LIBERTY)) \
	    HANDOFF_SDC_OUT=$(abspath $@) > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/logs/timing_$*.log; exit 1; }
	@grep -A2 '^Mode ' $(HANDOFF_WORK)/logs/timing_$*.log

# Timing models
# A second session builds each model from those constraints without the port drives
# and loads, which OpenSTA cannot take back once they are set. Models are handed off
# for the modes in HANDOFF_MODEL_MODES.
$(HANDOFF_WORK)/models/beam_selector_%.lib: $(HANDOFF_DIR)/sdc/beam_selector_%.sdc $(HANDOFF_ODB) \
	    $(HANDOFF_SPEF) $(HANDOFF_SEQUENTIAL) handoff/timing_model.tcl handoff/corner_liberty.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_OPENROAD) RUN_SCRIPT=$(CURDIR)/handoff/timing_model.tcl RUN_LOG_NAME_STEM=model_$* \
	    HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	    HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	    HANDOFF_LIBERTY=$(abspath $(HANDOFF_LIBERTY)) HANDOFF_SDC_FILE=$(abspath $<) \
	    HANDOFF_MODEL_SDC=$(abspath $(@D)/beam_selector_$*.sdc) HANDOFF_LIB_OUT=$(abspath $@) > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/logs/model_$*.log; exit 1; }
	@grep '^Model ' $(HANDOFF_WORK)/logs/model_$*.log

.SECONDARY: $(HANDOFF_MODELS)

# OpenSTA writes a pin's timing groups in an order of its clocks that changes from one
# session to the next, so the handed-off model takes them in a fixed order
# (handoff/order_timing.py), and a rebuild of the same layout gives the same file.
$(HANDOFF_DIR)/lib/beam_selector_%.lib: $(HANDOFF_WORK)/models/beam_selector_%.lib handoff/order_timing.py
	@mkdir -p $(@D)
	python3 handoff/order_timing.py $< $@

# Checks
# Each view is read back: the LEF against the database, the netlists in Yosys against
# the database's instance counts, and for each model the netlist, SPEF and SDC of its
# mode and corner in one session, whose setup and hold figures for the mode's probe
# input and delay to its probe output are then held against the model's. Every part
# runs, and the target fails if any part failed.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_PROBE_PORT_func = s_axis_tvalid
HANDOFF_PROBE_PORT_shift = scan_in[0]
HANDOFF_PROBE_PORT_capture = s_axis_tvalid
HANDOFF_PROBE_OUTPUT_func = m_axis_tvalid
HANDOFF_PROBE_OUTPUT_shift = scan_out[0]
HANDOFF_PROBE_OUTPUT_capture = m_axis_tvalid
HANDOFF_TOLERANCE_PS = 3
HANDOFF_LEF_FILE ?= $(HANDOFF_LEF)

handoff-check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-gds || status=1; \
	$(MAKE) --no-print-directory handoff-check-layout || status=1; \
	$(MAKE) --no-print-directory -k handoff-check-timing || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-check failed"; exit 1; fi; \
	echo "handoff-check passed"

HANDOFF_GDS_FILE ?= $(HANDOFF_DIR)/gds/beam_selector.gds
handoff-check-gds:
	@$(PYTHON_EXE) handoff/check_gds.py $(HANDOFF_GDS_FILE) '$(HANDOFF_DIE)'

handoff-check-layout:
	@mkdir -p $(HANDOFF_CHECK) && rm -f $(HANDOFF_CHECK)/instances.txt
	@$(HANDOFF_OPENROAD) RUN_SCRIPT=$(CURDIR)/handoff/check_layout_views.tcl RUN_LOG_NAME_STEM=check_layout \
	    HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LEF_FILE=$(abspath $(HANDOFF_LEF_FILE)) \
	    HANDOFF_DIE='$(HANDOFF_DIE)' HANDOFF_USED_LAYERS='$(HANDOFF_USED_LAYERS)' HANDOFF_CHECK_WORK=$(abspath $(HANDOFF_CHECK)) \
	    > $(HANDOFF_CHECK)/layout.log 2>&1; status=$$?; \
	grep -E '^(FAIL|LEF|Database|\[ERROR)' $(HANDOFF_CHECK)/layout.log; \
	if [ ! -s $(HANDOFF_CHECK)/instances.txt ]; then echo "FAIL: no instance counts from the database"; exit 1; fi; \
	read all physical < $(HANDOFF_CHECK)/instances.txt; \
	for netlist in logical physical; do \
	  if [ $$netlist = logical ]; then file=$(HANDOFF_NETLIST); cells=$$((all - physical)); physical_cells=0; \
	  else file=$(HANDOFF_PHYSICAL_NETLIST); cells=$$all; physical_cells=$$physical; fi; \
	  HANDOFF_NETLIST=$$file HANDOFF_CELLS=$$cells HANDOFF_PHYSICAL_CELLS=$$physical_cells \
	      yosys -q -c handoff/check_netlist.tcl > $(HANDOFF_CHECK)/$$netlist.log 2>&1 \
	      || { echo "FAIL: $$file does not read back: `grep -m1 ERROR $(HANDOFF_CHECK)/$$netlist.log`"; status=1; }; \
	  grep '^Netlist' $(HANDOFF_CHECK)/$$netlist.log; \
	done; \
	exit $$status

HANDOFF_CHECK_RUNS = $(call handoff_runs,$(HANDOFF_MODEL_MODES))
handoff-check-timing: $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK)/$(run).passed) \
	$(HANDOFF_CHECK)/bist.passed

$(HANDOFF_CHECK)/%.passed: $(HANDOFF_SEQUENTIAL)
	@mkdir -p $(@D)
	@$(HANDOFF_OPENROAD) RUN_SCRIPT=$(CURDIR)/handoff/check_timing_views.tcl RUN_LOG_NAME_STEM=check_$* \
	    HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	    HANDOFF_PROBE_PORT='$(HANDOFF_PROBE_PORT_$(call mode_of,$*))' HANDOFF_PROBE_CLOCK=clk \
	    HANDOFF_PROBE_OUTPUT='$(HANDOFF_PROBE_OUTPUT_$(call mode_of,$*))' \
	    HANDOFF_LIBERTY=$(abspath $(HANDOFF_LIBERTY)) HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
	    HANDOFF_SPEF_FILE=$(abspath $(HANDOFF_DIR)/spef/beam_selector_$(call corner_of,$*).spef) \
	    HANDOFF_SDC_FILE=$(abspath $(HANDOFF_DIR)/sdc/beam_selector_$*.sdc) \
	    HANDOFF_CHECK_WORK=$(abspath $(@D)) > $(@D)/$*.log 2>&1; status=$$?; \
	grep -E '^(FAIL|SPEF|SDC|Full|  no|\[ERROR)' $(@D)/$*.log; exit $$status
	@HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	    HANDOFF_PROBE_PORT='$(HANDOFF_PROBE_PORT_$(call mode_of,$*))' HANDOFF_PROBE_CLOCK=clk \
	    HANDOFF_PROBE_OUTPUT='$(HANDOFF_PROBE_OUTPUT_$(call mode_of,$*))' \
	    HANDOFF_LIB_FILE=$(HANDOFF_DIR)/lib/beam_selector_$*.lib HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	    HANDOFF_FIGURES_FILE=$(@D)/$*.figures HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) HANDOFF_CHECK_WORK=$(@D) \
	    sta -no_splash -exit handoff/check_model.tcl
	@touch $@

# The bist model is not handed off while it equals func's, apart from its name.
$(HANDOFF_CHECK)/bist.passed:
	@mkdir -p $(@D)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  sed 1d $(HANDOFF_DIR)/lib/beam_selector_func_$$corner.lib > $(@D)/func.lib || status=1; \
	  sed 1d $(HANDOFF_WORK)/models/beam_selector_bist_$$corner.lib > $(@D)/bist.lib || status=1; \
	  if cmp -s $(@D)/func.lib $(@D)/bist.lib; then echo "Model of bist at $$corner equals func's"; \
	  else echo "FAIL: bist's model at $$corner differs from func's, so it must be handed off"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then touch $@; else exit 1; fi

# Committed LEF and Liberty
# After make handoff on a new final database, this copies the LEF and models into
# views/, where the rebuilt check of sign-off compares them with the ones just built.
handoff-commit: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_COMMITTED)
	rm -f $(HANDOFF_COMMITTED)/*.lef $(HANDOFF_COMMITTED)/*.lib
	cp $^ $(HANDOFF_COMMITTED)/

# Self-test on the small inputs under tests/cases/handoff_views
# The abstract and netlists of the tiny layout must pass the checks, and so must the
# probe pins of a model against its full netlist's figures. The truncated LEF, a LEF of
# another size, a truncated netlist, GDS and model, and a model that carries the clock
# port's driver must each fail, and for the reason named.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_CASES = tests/cases/handoff_views
HANDOFF_TINY = HANDOFF_ODB=$(HANDOFF_CASES)/tiny.def HANDOFF_DIE='0 0 25.92 15.12' \
	HANDOFF_USED_LAYERS='M1 M2 M3 M4 M5 M8 M9' \
	HANDOFF_DIR=$(HANDOFF_SELFTEST)/views HANDOFF_WORK=$(HANDOFF_SELFTEST)/work
HANDOFF_TINY_LEF = $(HANDOFF_SELFTEST)/views/lef/beam_selector.lef
HANDOFF_KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
HANDOFF_PROBE_CASE = HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_PROBE_PORT=s_axis_tvalid \
	HANDOFF_PROBE_OUTPUT=m_axis_tvalid HANDOFF_PROBE_CLOCK=clk HANDOFF_NETLIST=$(HANDOFF_CASES)/probe_ports.v \
	HANDOFF_FIGURES_FILE=$(HANDOFF_CASES)/func_fast.figures HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	HANDOFF_CHECK_WORK=$(HANDOFF_SELFTEST)

define handoff_expect_pass
	@echo "handoff-selftest $(1)"; \
	if ! $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "  fails on a good input, see $(HANDOFF_SELFTEST)/$(1).log"; exit 1; fi; \
	echo "  passes"
endef

define handoff_expect_failure
	@echo "handoff-selftest $(1)"; \
	if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "  passes a bad input, see $(HANDOFF_SELFTEST)/$(1).log"; exit 1; fi; \
	if ! grep -q -- "$(3)" $(HANDOFF_SELFTEST)/$(1).log; then \
	  echo "  fails, but not with '$(3)', see $(HANDOFF_SELFTEST)/$(1).log"; exit 1; fi; \
	echo "  fails as expected: $(3)"
endef

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_expect_pass,tiny_views,$(MAKE) --no-print-directory $(HANDOFF_TINY) $(HANDOFF_TINY_LEF))
	$(call handoff_expect_pass,tiny_good,$(MAKE) --no-print-directory $(HANDOFF_TINY) handoff-check-layout)
	$(call handoff_expect_failure,lef_truncated,$(MAKE) --no-print-directory $(HANDOFF_TINY) handoff-check-layout \
	    HANDOFF_LEF_FILE=$(HANDOFF_CASES)/truncated.lef,FAIL: LEF cannot be read)
	sed 's/^  SIZE .*/  SIZE 25.92 BY 15.336 ;/' $(HANDOFF_TINY_LEF) > $(HANDOFF_SELFTEST)/taller.lef
	$(call handoff_expect_failure,lef_taller,$(MAKE) --no-print-directory $(HANDOFF_TINY) handoff-check-layout \
	    HANDOFF_LEF_FILE=$(HANDOFF_SELFTEST)/taller.lef,FAIL: LEF size)
	head -n 40 $(HANDOFF_SELFTEST)/views/verilog/beam_selector.v > $(HANDOFF_SELFTEST)/truncated.v
	$(call handoff_expect_failure,netlist_truncated,$(MAKE) --no-print-directory $(HANDOFF_TINY) handoff-check-layout \
	    HANDOFF_NETLIST=$(HANDOFF_SELFTEST)/truncated.v,does not read back)
	head -c 20000 $(HANDOFF_KIT_GDS) > $(HANDOFF_SELFTEST)/truncated.gds
	$(call handoff_expect_failure,gds_truncated,$(MAKE) --no-print-directory $(HANDOFF_TINY) handoff-check-gds \
	    HANDOFF_GDS_FILE=$(HANDOFF_SELFTEST)/truncated.gds,cannot be read)
	head -n 300 $(HANDOFF_COMMITTED)/beam_selector_func_slow.lib > $(HANDOFF_SELFTEST)/truncated.lib
	$(call handoff_expect_failure,model_truncated,HANDOFF_MODE=func HANDOFF_CORNER=slow \
	    HANDOFF_PROBE_PORT=s_axis_tvalid HANDOFF_PROBE_OUTPUT=m_axis_tvalid HANDOFF_PROBE_CLOCK=clk \
	    HANDOFF_LIB_FILE=$(HANDOFF_SELFTEST)/truncated.lib \
	    HANDOFF_NETLIST=$(HANDOFF_SELFTEST)/views/verilog/beam_selector.v HANDOFF_TOLERANCE_PS=3 \
	    HANDOFF_CHECK_WORK=$(HANDOFF_SELFTEST) sta -no_splash -exit handoff/check_model.tcl,FAIL: model func_slow cannot be read)
	$(call handoff_expect_failure,order_truncated,python3 handoff/order_timing.py \
	    $(HANDOFF_SELFTEST)/truncated.lib $(HANDOFF_SELFTEST)/ordered.lib,is not closed)
	$(call handoff_expect_pass,order_pclk_first,python3 handoff/order_timing.py \
	    $(HANDOFF_CASES)/scan_en_pclk_first.lib $(HANDOFF_SELFTEST)/pclk_first.lib)
	$(call handoff_expect_pass,order_tck_first,python3 handoff/order_timing.py \
	    $(HANDOFF_CASES)/scan_en_tck_first.lib $(HANDOFF_SELFTEST)/tck_first.lib)
	$(call handoff_expect_failure,order_moves,cmp $(HANDOFF_CASES)/scan_en_tck_first.lib \
	    $(HANDOFF_SELFTEST)/tck_first.lib,differ)
	$(call handoff_expect_pass,order_equal,cmp $(HANDOFF_SELFTEST)/pclk_first.lib $(HANDOFF_SELFTEST)/tck_first.lib)
	$(call handoff_expect_pass,model_fast,$(HANDOFF_PROBE_CASE) HANDOFF_LIB_FILE=$(HANDOFF_CASES)/func_fast.lib \
	    sta -no_splash -exit handoff/check_model.tcl)
	$(call handoff_expect_failure,model_clock_driver,$(HANDOFF_PROBE_CASE) \
	    HANDOFF_LIB_FILE=$(HANDOFF_CASES)/func_fast_clock_driver.lib \
	    sta -no_splash -exit handoff/check_model.tcl,FAIL: model func_fast differs from the full netlist)
	@echo "handoff-selftest passed"
