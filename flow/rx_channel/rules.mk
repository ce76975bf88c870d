# rx_channel partition through OpenROAD-flow-scripts

RX_WORK := $(CURDIR)/build/rx_channel
RX_RESULTS := $(RX_WORK)/results/$(PLATFORM)/rx_channel/$(VARIANT)
RX_LOGS := $(RX_WORK)/logs/$(PLATFORM)/rx_channel/$(VARIANT)
RX_CONFIG := $(CURDIR)/flow/rx_channel/config.mk
# The partition may run at a thread count of its own, since a layout repeats exactly only at the
# thread count it was made with (the signed-off partition: 12).
RX_NUM_CORES ?= $(NUM_CORES)
RX_ORFS = $(ORFS) NUM_CORES=$(RX_NUM_CORES) DESIGN_CONFIG=$(RX_CONFIG) WORK_HOME=$(RX_WORK)
RX_OPENROAD = openroad -exit -no_init -threads $(RX_NUM_CORES)
RX_LIB_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)/lib
RX_SESSION = FLOW_HOME=$(FLOW_HOME) RESULTS=$(RX_RESULTS) SDC=$(CURDIR)/constraints/rx_channel_func.sdc \
  SLOW_LIBS="$(RX_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(RX_MEMORY_VIEWS))" \
  FAST_LIBS="$(RX_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(RX_MEMORY_VIEWS))"

.PHONY: rx_channel-synth rx_channel-floorplan rx_channel-place rx_channel-gp rx_channel-cts rx_channel-grt \
  rx_channel-route rx_channel-final rx_channel-eco rx_channel-signoff1 rx_channel-eco1 rx_channel-signoff2 \
  rx_channel-eco2 rx_channel-closed rx_channel-abstract rx_channel-timing rx_channel-timing-cts rx_channel-timing-grt \
  rx_channel-timing-final \
  rx_channel-image rx_channel-route-image \
  rx_channel-flow-checks rx_channel-clean

RX_MEMORY_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
  $(RX_WORK)/memory_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(corner).lib)

# Memory views with max_capacitance restated in pF (see the flow settings).
$(RX_WORK)/memory_lib/%.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/%.lib
	mkdir -p $(dir $@)
	sed -E 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp
	mv $@.tmp $@

# Each stage runs through scripts/stage.py, which redoes it when the content of what it reads has
# changed (sources, settings, hooks and the previous stage) and keeps it otherwise, whatever the
# files' dates say.
RX_STAGE = python3 scripts/stage.py rx_channel

rx_channel-synth: $(RX_MEMORY_VIEWS)
	$(RX_STAGE) synth $(RX_RESULTS) $(RX_MEMORY_VIEWS) -- $(RX_ORFS) synth

rx_channel-floorplan: rx_channel-synth
	$(RX_STAGE) floorplan $(RX_RESULTS) -- $(RX_ORFS) floorplan

rx_channel-gp: rx_channel-floorplan
	$(RX_ORFS) $(RX_RESULTS)/3_3_place_gp.odb

rx_channel-place: rx_channel-floorplan
	$(RX_STAGE) place $(RX_RESULTS) -- $(RX_ORFS) place

# The functional repair cuts hold between the two clocks, so shift-mode hold gets its own pass,
# in a session with the shift constraints alone.
rx_channel-cts: rx_channel-place
	$(RX_STAGE) cts $(RX_RESULTS) flow/rx_channel/shift_hold.tcl -- \
	  $(MAKE) --no-print-directory rx_channel-cts-run

.PHONY: rx_channel-cts-run
rx_channel-cts-run:
	$(RX_ORFS) cts
	$(MAKE) --no-print-directory $(RX_LOGS)/4_2_shift_hold.log

$(RX_LOGS)/4_2_shift_hold.log: $(RX_RESULTS)/4_1_cts.odb
	$(RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rx_channel/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold.tmp
	mv $(RX_LOGS)/4_2_shift_hold.tmp.log $@

rx_channel-grt: rx_channel-cts
	$(RX_ORFS) $(RX_RESULTS)/5_1_grt.odb

rx_channel-route: rx_channel-cts
	$(RX_STAGE) route $(RX_RESULTS) -- $(RX_ORFS) route

rx_channel-final: rx_channel-route
	$(RX_STAGE) final $(RX_RESULTS) -- $(RX_ORFS) finish

# Timing ECO on the routed database (5_route.odb, or the last ECO's 6_final.odb), with the
# parasitics and reports of a sign-off run on that same layout. It writes 6_1_fill.odb again, so that
# the final report and the GDS follow it.
RX_ECO_PARASITICS ?= build/signoff_runs/rx_layout5/parasitics
RX_ECO_SOURCE ?= $(RX_RESULTS)/5_route.odb
RX_ECO_HOLD_MARGIN ?= 0.08

rx_channel-eco:
	$(RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rx_channel/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(RX_ECO_SOURCE) ECO_PARASITICS=$(abspath $(RX_ECO_PARASITICS)) ECO_HOLD_MARGIN=$(RX_ECO_HOLD_MARGIN)
	$(RX_ORFS) do-6_report do-gds

# Closing rounds
# The routed partition is closed by two ECO rounds, each timed with the parasitics of a sign-off
# run on the layout it starts from (runs/rx_channel/eco.rst). The first starts again from
# 5_route.odb with hold repair to 0.08 ns, the second from the first's database with a hold
# margin of 0.02 ns. With no margin, a miss of -0.001 ns at sign-off (rel-11) read -0.001 ns in
# the round and +0.005 ns after its legalization, which changed nothing. A failing check in those runs is what the rounds are for, so only the parasitics and
# reports that the rounds read are required.
RX_CLOSE_CHECKS = timing,placement,macros,grid,routing,antenna,crossings,structure
RX_CLOSE_RUNS = build/signoff_runs/rx_close
RX_CLOSE_READS = parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef \
  timing/func/slow_1p08V_125C/max_slew.rpt timing/func/slow_1p08V_125C/max_capacitance.rpt
RX_ROUND_INPUTS = flow/rx_channel/eco.tcl flow/rx_channel/memory_loads.tcl constraints/rx_channel_func.sdc
RX_ROUND_WRITES = $(addprefix $(RX_RESULTS)/,6_final.odb 6_final.v 6_final.spef 6_final.gds)
RX_ROUND1 = RX_ECO_HOLD_MARGIN=0.08
RX_ROUND2 = RX_ECO_HOLD_MARGIN=0.02

.PHONY: rx_channel-signoff1-run rx_channel-eco1-run rx_channel-signoff2-run rx_channel-eco2-run

rx_channel-signoff1: rx_channel-final
	$(RX_STAGE) signoff1 $(RX_RESULTS) --writes $(addprefix $(RX_CLOSE_RUNS)1/,$(RX_CLOSE_READS)) -- \
	  $(MAKE) --no-print-directory rx_channel-signoff1-run

# The rounds write over 6_final.odb, which the sign-off run reads. A redo of the final stage
# deletes the rounds' logs, so a round's log here means the final layout is gone.
rx_channel-signoff1-run:
	@if ls $(RX_LOGS)/6_0_*.log > /dev/null 2>&1; then \
	  echo "closing: FAIL 6_final.odb is a closing round's, delete $(RX_RESULTS)/stamps/final to build it again"; \
	  exit 1; fi
	-$(SIGNOFF) run signoff/rx_channel.toml --only $(RX_CLOSE_CHECKS) -j 4 --out $(RX_CLOSE_RUNS)1

rx_channel-eco1: rx_channel-signoff1
	$(RX_STAGE) eco1 $(RX_RESULTS) $(RX_RESULTS)/5_route.odb $(RX_ROUND_INPUTS) \
	  $(addprefix $(RX_CLOSE_RUNS)1/,$(RX_CLOSE_READS)) $(RX_ROUND1) \
	  --writes $(RX_ROUND_WRITES) $(RX_RESULTS)/6_final_eco1.odb -- \
	  $(MAKE) --no-print-directory rx_channel-eco1-run

rx_channel-eco1-run:
	$(MAKE) --no-print-directory rx_channel-eco RX_ECO_SOURCE=$(RX_RESULTS)/5_route.odb \
	  RX_ECO_PARASITICS=$(RX_CLOSE_RUNS)1/parasitics $(RX_ROUND1)
	cp $(RX_RESULTS)/6_final.odb $(RX_RESULTS)/6_final_eco1.odb

rx_channel-signoff2: rx_channel-eco1
	$(RX_STAGE) signoff2 $(RX_RESULTS) --writes $(addprefix $(RX_CLOSE_RUNS)2/,$(RX_CLOSE_READS)) -- \
	  $(MAKE) --no-print-directory rx_channel-signoff2-run

rx_channel-signoff2-run:
	@cmp -s $(RX_RESULTS)/6_final.odb $(RX_RESULTS)/6_final_eco1.odb || { \
	  echo "closing: FAIL 6_final.odb is not the first round's, delete $(RX_RESULTS)/stamps/eco1 to run it again"; \
	  exit 1; }
	-$(SIGNOFF) run signoff/rx_channel.toml --only $(RX_CLOSE_CHECKS) -j 4 --out $(RX_CLOSE_RUNS)2

rx_channel-eco2: rx_channel-signoff2
	$(RX_STAGE) eco2 $(RX_RESULTS) $(RX_RESULTS)/6_final_eco1.odb $(RX_ROUND_INPUTS) \
	  $(addprefix $(RX_CLOSE_RUNS)2/,$(RX_CLOSE_READS)) $(RX_ROUND2) --writes $(RX_ROUND_WRITES) -- \
	  $(MAKE) --no-print-directory rx_channel-eco2-run

rx_channel-eco2-run:
	$(MAKE) --no-print-directory rx_channel-eco RX_ECO_SOURCE=$(RX_RESULTS)/6_final_eco1.odb \
	  RX_ECO_PARASITICS=$(RX_CLOSE_RUNS)2/parasitics $(RX_ROUND2)

rx_channel-closed: rx_channel-eco2

# Timing views are written one corner a session, so the fast view keeps its own clock-to-output.
# Each view reads sign-off's extraction of the final layout at its corner, which is what the top's
# sign-off and the flat reports read too (the flow's one extraction was 0.095 ns short on the chip
# reset's setup arc at slow). Setup arcs are taken at an input transition of RX_VIEW_INPUT_SLEW,
# which each input pin of the views then states as its max_transition, and hold arcs at a sharp
# edge (flow/rx_channel/abstract.tcl).
RX_VIEWS := $(RX_WORK)/views
RX_VIEW_FILES = rx_channel.lef rx_channel_fast.lib rx_channel_typ.lib rx_channel_slow.lib
RX_VIEW_RUN = build/signoff_runs/rx_views
RX_VIEW_INPUT_SLEW = 0.6
RX_VIEW_SETTINGS = VIEW_PARASITICS=$(abspath $(RX_VIEW_RUN))/parasitics VIEW_INPUT_SLEW=$(RX_VIEW_INPUT_SLEW)

rx_channel-abstract: rx_channel-closed
	$(RX_STAGE) abstract $(RX_RESULTS) $(addprefix $(RX_RESULTS)/,6_final.odb 6_final.spef 6_final.gds) \
	  flow/rx_channel/abstract.tcl constraints/rx_channel_func.sdc RX_VIEW_INPUT_SLEW=$(RX_VIEW_INPUT_SLEW) \
	  --writes $(addprefix $(RX_RESULTS)/,$(RX_VIEW_FILES)) $(addprefix $(RX_VIEWS)/,$(RX_VIEW_FILES) rx_channel.gds) -- \
	  $(MAKE) --no-print-directory rx_channel-abstract-run

.PHONY: rx_channel-abstract-run
rx_channel-abstract-run:
	$(SIGNOFF) run signoff/rx_channel.toml --only parasitics -j 4 --out $(RX_VIEW_RUN)
	$(RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rx_channel/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast CORNERS=fast \
	  $(RX_VIEW_SETTINGS)
	$(RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rx_channel/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typ CORNERS=typ \
	  $(RX_VIEW_SETTINGS)
	$(RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rx_channel/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow CORNERS=slow \
	  $(RX_VIEW_SETTINGS)
	mkdir -p $(RX_VIEWS)
	cp $(addprefix $(RX_RESULTS)/,$(RX_VIEW_FILES)) $(RX_VIEWS)/
	cp $(RX_RESULTS)/6_final.gds $(RX_VIEWS)/rx_channel.gds

rx_channel-timing: rx_channel-place
	$(RX_SESSION) STAGE=3_place $(RX_OPENROAD) flow/rx_channel/report_timing.tcl \
	  | tee $(RX_LOGS)/3_place_timing.log

rx_channel-timing-cts: rx_channel-cts
	$(RX_SESSION) STAGE=4_cts $(RX_OPENROAD) flow/rx_channel/report_timing.tcl \
	  | tee $(RX_LOGS)/4_cts_timing.log

rx_channel-timing-grt: rx_channel-grt
	$(RX_SESSION) STAGE=5_1_grt $(RX_OPENROAD) flow/rx_channel/report_timing.tcl \
	  | tee $(RX_LOGS)/5_1_grt_timing.log

rx_channel-timing-final: rx_channel-final
	$(RX_SESSION) STAGE=6_final $(RX_OPENROAD) flow/rx_channel/report_timing.tcl \
	  | tee $(RX_LOGS)/6_final_timing.log
	$(RX_SESSION) STAGE=6_final SDC=$(CURDIR)/constraints/rx_channel_shift.sdc $(RX_OPENROAD) \
	  flow/rx_channel/report_timing.tcl | tee $(RX_LOGS)/6_final_timing_shift.log

rx_channel-image: rx_channel-place
	RESULTS=$(RX_RESULTS) STAGE=3_place DEF=$(RX_WORK)/3_place.def $(RX_OPENROAD) flow/rx_channel/image.tcl
	$(PYTHON_EXE) flow/rx_channel/image.py $(RX_WORK)/3_place.def $(RX_WORK)/placed.png \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

rx_channel-route-image: rx_channel-final
	$(PYTHON_EXE) flow/rx_channel/route_image.py $(RX_RESULTS)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(RX_WORK)/route.png

# A constraint that matches nothing only warns in OpenSTA, so the session's log is searched too.
rx_channel-flow-checks: rx_channel-place
	$(RX_SESSION) $(RX_OPENROAD) flow/rx_channel/flow_checks.tcl | tee $(RX_LOGS)/3_flow_checks.log
	@if grep -E 'WARNING (STA|ORD)-[0-9]+.*(not found|matched no|no .* match)' $(RX_LOGS)/3_flow_checks.log; then \
	  echo "flow_checks: FAIL a constraint matches nothing"; exit 1; fi

rx_channel-clean:
	rm -rf $(RX_WORK)

# floorplan check
RX_PLACED := $(RX_RESULTS)/3_place.odb
RX_SETTINGS := flow/rx_channel/config.mk
CHECK_FLOORPLAN = $(RX_OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: rx_channel-place
	ODB=$(RX_PLACED) SETTINGS=$(RX_SETTINGS) $(CHECK_FLOORPLAN)

# Passes only when the check rejects every bad case: settings files (.mk) against the placed
# database, and edits (.tcl) that write a damaged copy of it.
check-floorplan-bad: rx_channel-place
	@mkdir -p build/check_floorplan; status=0; \
	for case in tests/cases/floorplan/*; do \
	  name=$$(basename $$case); odb=$(RX_PLACED); settings=$(RX_SETTINGS); \
	  log=build/check_floorplan/$$name.log; \
	  case $$case in \
	    *.mk) settings=$$case ;; \
	    *.tcl) odb=build/check_floorplan/$$name.odb; \
	      IN=$(RX_PLACED) OUT=$$odb $(RX_OPENROAD) $$case > $$log.edit 2>&1 || { echo "$$name: edit failed"; status=1; continue; } ;; \
	    *) continue ;; \
	  esac; \
	  if ODB=$$odb SETTINGS=$$settings $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "check-floorplan-bad: $$name was accepted"; status=1; \
	  else \
	    echo "check-floorplan-bad: $$name rejected: $$(grep -m1 'FAIL' $$log)"; \
	  fi; \
	done; exit $$status
