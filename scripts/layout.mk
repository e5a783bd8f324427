# Layout checks beside the sign-off: scan chains, SLVT share, utilization and clock tree

LAYOUT_CHECKS = build/layout_checks
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
SCAN_DEF ?= $(FLOW_RESULTS)/scan_chains.def
CHAIN_DESIGN ?= $(LAYOUT_ODB)

# Starting utilization of the plan, 53% within half a point
START_UTILIZATION = 52.5 53.5

# Clock tree
# Without CLOCK_SPEF the first session extracts the routed layout and the others read
# its SPEF. The insertion delay and register skew budgets (ps) of the design
# specification hold at every mode and corner.
CLOCK_SPEF ?=
CLOCK_MODES ?= func shift capture bist
CLOCK_CORNERS ?= slow fast
CLOCK_SDC_DIR ?= constraints
CLOCK_MAX_INSERTION_PS ?= 600
CLOCK_MAX_SKEW_PS ?= 100
CLOCK_WORK ?= $(LAYOUT_CHECKS)/clock_tree

# OpenROAD sessions run through ORFS, which supplies the platform's files and the
# Liberty of each corner
LAYOUT_OPENROAD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(LAYOUT_CHECKS)/orfs) \
	LOG_DIR=$(abspath $(LAYOUT_CHECKS)/logs) NUM_CORES=4 run

.PHONY: chain-balance slvt-share utilization clock-tree layout-selftest units-picture hold-buffers clock-groups hold-causes clock-plan

chain-balance:
	python3 scripts/chain_balance.py $(SCAN_DEF) $(CHAIN_DESIGN)

slvt-share:
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share \
	    LAYOUT_DB=$(LAYOUT_ODB)

# Hold buffers by source and load, a report that judges nothing
HOLD_ODB ?= $(LAYOUT_ODB)
hold-buffers:
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers \
	    HOLD_ODB=$(abspath $(HOLD_ODB))

# The hold paths behind the hold buffers at one corner, split into skew, fixed part and
# budget, a report that judges nothing (one in CAUSE_STRIDE register data pins is timed)
CAUSE_STRIDE ?= 1
CAUSE_CORNER ?= fast
CAUSE_LOG = $(LAYOUT_CHECKS)/logs/hold_causes.log
hold-causes:
	rm -f $(CAUSE_LOG)
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/hold_causes.tcl RUN_LOG_NAME_STEM=hold_causes \
	    LAYOUT_DB=$(abspath $(LAYOUT_ODB)) CLOCK_SPEF=$(abspath $(GROUPS_SPEF)) CAUSE_STRIDE=$(CAUSE_STRIDE) \
	    CAUSE_CORNER=$(CAUSE_CORNER)
	python3 scripts/hold_causes.py $(CAUSE_LOG)

# Clock arrival by group at each corner on the routed layout, a report that judges nothing
GROUPS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
clock-groups:
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups \
	    LAYOUT_DB=$(abspath $(LAYOUT_ODB)) CLOCK_SPEF=$(abspath $(GROUPS_SPEF))

# The clk tree by group, gate and level, with wire by layer and rule (a report that judges
# nothing; GROUPS_SPEF= empty reads a tree before routing)
clock-plan:
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/clock_plan.tcl RUN_LOG_NAME_STEM=clock_plan \
	    LAYOUT_DB=$(abspath $(LAYOUT_ODB)) CLOCK_SPEF=$(abspath $(GROUPS_SPEF))

utilization:
	@status=0; \
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization_final \
	    LAYOUT_DB=$(LAYOUT_ODB) UTILIZATION_RANGE= || status=1; \
	$(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization_floorplan \
	    LAYOUT_DB=$(FLOORPLAN_ODB) UTILIZATION_RANGE='$(START_UTILIZATION)' || status=1; \
	exit $$status

# One session for each mode and corner. Every session runs even after a failure, and
# a session that leaves no summary counts as failed.
clock-tree:
	@if [ -z "$(CLOCK_MAX_INSERTION_PS)" ] || [ -z "$(CLOCK_MAX_SKEW_PS)" ]; then \
	  echo "FAIL: name both budgets, e.g. CLOCK_MAX_INSERTION_PS=250 CLOCK_MAX_SKEW_PS=50"; exit 1; fi
	@rm -rf $(CLOCK_WORK) && mkdir -p $(CLOCK_WORK)
	@spef='$(CLOCK_SPEF)'; status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    run=$${mode}_$${corner}; \
	    $(LAYOUT_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$run \
	        LAYOUT_DB=$(LAYOUT_ODB) CLOCK_SPEF="$$spef" CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        CLOCK_SDC_DIR=$(CLOCK_SDC_DIR) CLOCK_WORK=$(abspath $(CLOCK_WORK)) \
	        CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
	        > $(CLOCK_WORK)/$$run.log 2>&1 || status=1; \
	    awk '/^Clock tree in mode/ { shown = 1 } (shown && !/^make/) || /^FAIL:/' $(CLOCK_WORK)/$$run.log; \
	    if [ ! -s $(CLOCK_WORK)/$$run.summary.tsv ]; then echo "FAIL: $$run left no summary"; status=1; fi; \
	    if [ -z "$$spef" ] && [ -f $(CLOCK_WORK)/extracted.spef ]; then spef=$(CLOCK_WORK)/extracted.spef; fi; \
	  done; \
	done; \
	echo "Clock tree summary:"; cat $(CLOCK_WORK)/*.summary.tsv 2>/dev/null | column -t -s "$$(printf '\t')"; \
	exit $$status

# Placement coloured by unit with the macros named, the README's picture
# KLayout draws it, so the Python that runs the script needs KLayout's module.
ODB ?= $(LAYOUT_ODB)
PYTHON_EXE ?= python3
units-picture:
	$(PYTHON_EXE) scripts/units_picture.py $(ODB) runs/img/units.png 900

# Self-test on the small inputs under tests/cases/layout_*
# Each bad input must fail, and for the reason named. The good inputs must pass.
LAYOUT_SELFTEST = $(LAYOUT_CHECKS)/selftest
LAYOUT_CASES = tests/cases
TINY_TREE = LAYOUT_ODB=$(LAYOUT_CASES)/layout_clock_tree/tiny.def CLOCK_SPEF=$(LAYOUT_CASES)/layout_clock_tree/tiny.spef \
	CLOCK_SDC_DIR=$(LAYOUT_CASES)/layout_clock_tree CLOCK_CORNERS=slow CLOCK_MAX_INSERTION_PS=250 CLOCK_MAX_SKEW_PS=100

define expect_pass
	@echo "layout-selftest $(1)"; \
	if ! $(2) > $(LAYOUT_SELFTEST)/$(1).log 2>&1; then \
	  echo "  fails on a good input, see $(LAYOUT_SELFTEST)/$(1).log"; exit 1; fi; \
	echo "  passes"
endef

define expect_failure
	@echo "layout-selftest $(1)"; \
	if $(2) > $(LAYOUT_SELFTEST)/$(1).log 2>&1; then \
	  echo "  passes a bad input, see $(LAYOUT_SELFTEST)/$(1).log"; exit 1; fi; \
	if ! grep -q -- "$(3)" $(LAYOUT_SELFTEST)/$(1).log; then \
	  echo "  fails, but not with '$(3)', see $(LAYOUT_SELFTEST)/$(1).log"; exit 1; fi; \
	echo "  fails as expected: $(3)"
endef

layout-selftest:
	@rm -rf $(LAYOUT_SELFTEST) && mkdir -p $(LAYOUT_SELFTEST)
	$(call expect_pass,chains_good,python3 scripts/chain_balance.py $(LAYOUT_CASES)/layout_chains/good.def \
	    $(LAYOUT_CASES)/layout_chains/beam_selector.v)
	$(call expect_failure,chains_unbalanced,python3 scripts/chain_balance.py \
	    $(LAYOUT_CASES)/layout_chains/unbalanced.def,FAIL: chains are unbalanced)
	$(call expect_failure,chains_crossed,python3 scripts/chain_balance.py $(LAYOUT_CASES)/layout_chains/crossed.def \
	    $(LAYOUT_CASES)/layout_chains/beam_selector.v,SI is on q_3_1)
	$(call expect_failure,chains_fifteen,python3 scripts/chain_balance.py $(LAYOUT_CASES)/layout_chains/fifteen.def \
	    $(LAYOUT_CASES)/layout_chains/beam_selector.v,FAIL: 15 chains)
	$(call expect_pass,slvt_good,$(MAKE) --no-print-directory slvt-share \
	    LAYOUT_ODB=$(LAYOUT_CASES)/layout_cells/cells_good.def)
	$(call expect_failure,slvt_heavy,$(MAKE) --no-print-directory slvt-share \
	    LAYOUT_ODB=$(LAYOUT_CASES)/layout_cells/cells_bad.def,FAIL: SLVT share 37.50%)
	$(call expect_pass,utilization_good,$(MAKE) --no-print-directory utilization \
	    LAYOUT_ODB=$(LAYOUT_CASES)/layout_cells/cells_good.def FLOORPLAN_ODB=$(LAYOUT_CASES)/layout_cells/cells_good.def)
	$(call expect_failure,utilization_sparse,$(MAKE) --no-print-directory utilization \
	    LAYOUT_ODB=$(LAYOUT_CASES)/layout_cells/cells_good.def FLOORPLAN_ODB=$(LAYOUT_CASES)/layout_cells/cells_bad.def,FAIL: starting utilization 31.25%)
	$(call expect_pass,clock_good,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_good)
	$(call expect_pass,clock_extracted,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    LAYOUT_ODB=$(LAYOUT_CASES)/layout_clock_tree/tiny_routed.def CLOCK_SPEF= \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_extracted)
	$(call expect_failure,clock_insertion,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    CLOCK_MAX_INSERTION_PS=60 CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_insertion,FAIL: clk: insertion delay)
	$(call expect_failure,clock_skew,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    CLOCK_MAX_SKEW_PS=10 CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_skew,FAIL: clk: skew)
	sed -e 's/^- gate /- read_gate /' -e 's/( gate /( read_gate /g' $(LAYOUT_CASES)/layout_clock_tree/tiny.def \
	    > $(LAYOUT_SELFTEST)/read_gate.def
	sed -e 's/\bgate:/read_gate:/g' $(LAYOUT_CASES)/layout_clock_tree/tiny.spef > $(LAYOUT_SELFTEST)/read_gate.spef
	$(call expect_failure,clock_read_lag,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    LAYOUT_ODB=$(LAYOUT_SELFTEST)/read_gate.def CLOCK_SPEF=$(LAYOUT_SELFTEST)/read_gate.spef \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_read_lag,FAIL: clk: a read register's latency)
	$(call expect_failure,clock_slew,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=slew \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_slew,FAIL: clk: slew over the clock-path limit)
	$(call expect_failure,clock_bare,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=bare \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_bare,FAIL: pclk: the source drives 3 sinks with no buffer between)
	$(call expect_failure,clock_open_gate,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=open_gate \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_open_gate,FAIL: clk: 2 of 9 sinks have no propagated arrival)
	$(call expect_failure,clock_unread_mode,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=scan \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_unread_mode,FAIL: mode scan has no constraints)
	$(call expect_failure,clock_unrouted,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    CLOCK_SPEF= CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_unrouted,FAIL: extraction gave no parasitics)
	$(call expect_failure,clock_unannotated,$(MAKE) --no-print-directory clock-tree $(TINY_TREE) CLOCK_MODES=tree \
	    CLOCK_SPEF=$(LAYOUT_CASES)/layout_clock_tree/partial.spef \
	    CLOCK_WORK=$(LAYOUT_SELFTEST)/clock_unannotated,FAIL: clk: 1 tree nets have no parasitics)
	$(call expect_pass,hold_causes_good,python3 scripts/hold_causes.py $(LAYOUT_CASES)/layout_hold_causes/good.log)
	$(call expect_failure,hold_causes_cut,python3 scripts/hold_causes.py $(LAYOUT_CASES)/layout_hold_causes/cut.log,is not complete)
	@echo "layout-selftest passed"
