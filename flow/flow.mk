# Implementation flow targets, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/beam_selector/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS after the design's config, so the list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Extra ORFS variables for a trial run, such as another netlist or die
FLOW_ARGS ?=

# Threads of each flow session; CI runs the flow beside other checks with fewer
FLOW_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# Stage inputs
# ORFS decides by file dates, which a fresh checkout renews. Each stage here depends
# instead on a digest of its own section of flow/config.mk and of its scripts, which
# changes only with their content.
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SECTIONS = Synthesis|Floorplan|Macro placement|Taps|Power grid|Placement|Clock tree|Global route|Detailed route|ECO|Patch|Final report
synth_inputs = $(FLOW_RTL)
# The flow's constraints are constraints/flow.sdc and the files that it sources
FLOW_SDC = constraints/flow.sdc $(shell sed -n 's/^source \(constraints\/[^ ]*\)$$/\1/p' constraints/flow.sdc)
floorplan_inputs = flow/pins.tcl flow/scan_flops.tcl $(FLOW_SDC)
macros_inputs = flow/macros.tcl
taps_inputs = flow/taps.tcl
pdn_inputs = flow/pdn.tcl
place_inputs =
cts_inputs = flow/pre_cts.tcl flow/scan_chains.tcl flow/port_buffers.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/port_hold.tcl flow/post_cts.tcl
grt_inputs = flow/post_grt.tcl
route_inputs =
eco_inputs = flow/eco_extract.tcl flow/eco.tcl flow/eco_skew.tcl flow/eco_swap.tcl flow/eco_route.tcl flow/port_hold.tcl
patch_inputs = flow/eco_extract.tcl flow/eco_patch.tcl flow/eco_patch_route.tcl flow/port_hold.tcl flow/eco_swap.tcl
final_inputs = flow/final_rc.tcl

$(FLOW_STAMPS)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ awk -v section='$(section_$*)' -v headers='^# ($(FLOW_SECTIONS))$$' \
	    '$$0 ~ headers { current = substr($$0, 3) } current == "" || current == section' flow/config.mk; \
	  echo '$(FLOW_DONT_USE) $(FLOW_ARGS)'; cat $($*_inputs) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

section_synth = Synthesis
section_floorplan = Floorplan
section_macros = Macro placement
section_taps = Taps
section_pdn = Power grid
section_place = Placement
section_cts = Clock tree
section_grt = Global route
section_route = Detailed route
section_eco = ECO
section_patch = Patch
section_final = Final report

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.digest
	$(ORFS) $(if $(filter command line,$(origin FLOW_RTL)),VERILOG_FILES='$(abspath $(FLOW_RTL))') \
	    do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.digest
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/macros.digest
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_STAMPS)/taps.digest
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/pdn.digest
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.digest
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.digest
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.digest
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.digest
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO on the routed database writes the stage's result, which the patch then takes to
# the flow's routed database.
# Each pass extracts the routed database in one session and times it in another (the
# first pass at the slow and fast corners, the later ones at the typical corner too).
# Unless the guard is met, the first pass repairs in full and its detailed route runs in
# a session of its own, which reads only the database, to stay within memory, and routes
# the whole design again; the later passes swap threshold voltages, which needs no route.
# The ORFS run target does not pass on a session's exit status, so each pass must leave
# its status file and database, or the stage fails.
$(FLOW_RESULTS)/5_5_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.digest
	rm -f $(FLOW_RESULTS)/5_4_eco_* $(FLOW_RESULTS)/5_5_eco_*
	passes=$$(sed -n 's/^export ECO_PASSES = //p' flow/config.mk); \
	input=5_3_fillcell; \
	for pass in $$(seq 1 $$passes); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$pass \
	      ECO_PASS=$$pass ECO_INPUT=$$input; \
	  test -s $(FLOW_RESULTS)/5_4_eco_$$pass.spef || { echo "ECO pass $$pass left no SPEF"; exit 1; }; \
	  corners="slow fast"; [ $$pass -eq 1 ] || corners="slow fast typical"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$pass \
	      CORNERS="$$corners" ECO_PASS=$$pass ECO_INPUT=$$input; \
	  test -s $(FLOW_RESULTS)/5_4_eco_$$pass.status || { echo "ECO pass $$pass left no status"; exit 1; }; \
	  status=$$(cat $(FLOW_RESULTS)/5_4_eco_$$pass.status); \
	  echo "ECO pass $$pass: $$status"; \
	  case $$status in met|unmet) break;; swapped|repaired) ;; *) exit 1;; esac; \
	  if [ $$status = repaired ]; then \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$pass \
	        ECO_PASS=$$pass; \
	  fi; \
	  test -s $(FLOW_RESULTS)/5_5_eco_$$pass.odb || { echo "ECO pass $$pass left no database"; exit 1; }; \
	  input=5_5_eco_$$pass; \
	done; \
	cp $(FLOW_RESULTS)/5_4_eco_$$pass.sdc $(FLOW_RESULTS)/5_5_eco.sdc; \
	cp $(FLOW_RESULTS)/$$input.odb $(FLOW_RESULTS)/5_5_eco.odb

# The patch on the ECO's result: the slew limit and the port window (flow/eco_patch.tcl),
# on an extraction of its own, then a route of the nets that it changed in a session of
# its own (flow/eco_patch_route.tcl). Each session must leave its file, or the stage fails.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_STAMPS)/patch.digest
	rm -f $(FLOW_RESULTS)/5_4_eco_patch.spef $(FLOW_RESULTS)/5_6_patch* $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_patch_extract \
	    ECO_PASS=patch ECO_INPUT=5_5_eco
	test -s $(FLOW_RESULTS)/5_4_eco_patch.spef || { echo "patch: no SPEF"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_6_patch \
	    CORNERS="slow fast typical" PATCH_INPUT=5_5_eco
	test -s $(FLOW_RESULTS)/5_6_patch_placed.odb || { echo "patch: no database"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_6_patch_route
	test -s $(FLOW_RESULTS)/5_route.odb || { echo "patch: no routed database"; exit 1; }
	cp $(FLOW_RESULTS)/5_6_patch.sdc $(FLOW_RESULTS)/5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.digest
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: synth floorplan place cts grt eco route final check-floorplan mode-timing port-clock scan-enable FORCE
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_5_eco.odb
final: $(FLOW_RESULTS)/6_final.odb

# Checks and reports on the placed design
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan: $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(abspath $(CHECK_ODB))

TIMING_MODES = func shift capture bist
mode-timing: $(CHECK_ODB)
	for mode in $(TIMING_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	      CHECK_ODB=$(abspath $(CHECK_ODB)) TIMING_MODE=$$mode || exit 1; \
	done

FORCE:

# Clock arrival and timing at the sample port's input registers, fast and slow corners
CHECK_SPEF ?=
port-clock: $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_clock.tcl RUN_LOG_NAME_STEM=port_clock \
	    CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF)))

# scan_en to every scan flip-flop and clock gate in the shift mode, and its settle time
# It reads the database as it stands and never rebuilds it, so that it can run beside a flow.
scan-enable:
	@test -s $(CHECK_ODB) || { echo "scan-enable: no database $(CHECK_ODB)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable \
	    CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF)))
	@grep -q '^scan_en settle time' $(FLOW_WORK)/logs/asap7/beam_selector/base/scan_enable.log \
	    || { echo "scan-enable: no settle time in $(FLOW_WORK)/logs/asap7/beam_selector/base/scan_enable.log"; exit 1; }
