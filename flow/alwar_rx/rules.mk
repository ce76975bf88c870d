# alwar_rx top level through OpenROAD-flow-scripts

ALWAR_RX_WORK := $(CURDIR)/build/alwar_rx
ALWAR_RX_RESULTS := $(ALWAR_RX_WORK)/results/$(PLATFORM)/alwar_rx/$(VARIANT)
ALWAR_RX_REPORTS := $(ALWAR_RX_WORK)/reports/$(PLATFORM)/alwar_rx/$(VARIANT)
ALWAR_RX_LOGS := $(ALWAR_RX_WORK)/logs/$(PLATFORM)/alwar_rx/$(VARIANT)
ALWAR_RX_SYNTH := $(ALWAR_RX_RESULTS)/1_2_yosys.v
ALWAR_RX_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/alwar_rx/config.mk WORK_HOME=$(ALWAR_RX_WORK)

.PHONY: alwar_rx-synth alwar_rx-views alwar_rx-snapshot-views alwar_rx-floorplan alwar_rx-place \
  alwar_rx-cts alwar_rx-route alwar_rx-final alwar_rx-clock-report alwar_rx-clean

# The netlist alone needs no partition views, so CI can synthesize the top before the
# partition is built.
# Each stage runs through scripts/stage.py, which redoes it when the content of what it reads has
# changed (sources, settings, hooks, the scripts the rule calls, the partition's views and the
# previous stage) and keeps it otherwise, whatever the files' dates say.
ALWAR_RX_STAGED = python3 scripts/stage.py alwar_rx

alwar_rx-synth:
	$(ALWAR_RX_STAGED) synth $(ALWAR_RX_RESULTS) $(sort $(wildcard rtl/*.sv)) -- $(ALWAR_RX_ORFS) $(ALWAR_RX_SYNTH)

# Partition views
# By default the top reads what rx_channel-abstract writes. RX_CHANNEL_VIEWS names another folder.
alwar_rx-views:
ifeq ($(RX_CHANNEL_VIEWS),)
	test -f $(RX_VIEWS)/rx_channel.lef || $(MAKE) --no-print-directory rx_channel-abstract
else
	test -f $(RX_CHANNEL_VIEWS)/rx_channel.lef
endif

# Views of a routed partition kept aside (PARTITION_SNAPSHOT holds its 6_final files), written
# by the top's own script while the partition's flow is busy with a newer run.
PARTITION_SNAPSHOT ?= $(CURDIR)/build/rx_channel_route1
SNAPSHOT_VIEWS = $(ALWAR_RX_WORK)/partition_views_$(patsubst rx_channel_%,%,$(notdir $(PARTITION_SNAPSHOT)))

alwar_rx-snapshot-views:
	mkdir -p $(SNAPSHOT_VIEWS)
	for corner in fast typ slow; do \
	  PARTITION=$(PARTITION_SNAPSHOT) CORNER=$$corner VIEWS=$(SNAPSHOT_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads 1 flow/alwar_rx/partition_views.tcl > $(SNAPSHOT_VIEWS)/$$corner.log 2>&1 \
	    || exit 1; \
	done
	cp $(PARTITION_SNAPSHOT)/6_final.gds $(SNAPSHOT_VIEWS)/rx_channel.gds

ALWAR_RX_VIEW_FILES = $(foreach name,rx_channel.lef rx_channel_slow.lib rx_channel_typ.lib \
  rx_channel_fast.lib rx_channel.gds,$(or $(RX_CHANNEL_VIEWS),$(RX_VIEWS))/$(name))

alwar_rx-floorplan: alwar_rx-synth alwar_rx-views
	$(ALWAR_RX_STAGED) floorplan $(ALWAR_RX_RESULTS) $(ALWAR_RX_VIEW_FILES) -- $(ALWAR_RX_ORFS) floorplan

# Timing is reported on the placed database and after the flow's optional post-placement
# repair_timing, which the later stages do not take up.
alwar_rx-place: alwar_rx-floorplan
	$(ALWAR_RX_STAGED) place $(ALWAR_RX_RESULTS) flow/alwar_rx/report_place.tcl flow/alwar_rx/picture.py -- \
	  $(MAKE) --no-print-directory alwar_rx-place-run

.PHONY: alwar_rx-place-run alwar_rx-cts-run alwar_rx-final-run
alwar_rx-place-run:
	$(ALWAR_RX_ORFS) place place_repair_timing
	$(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/report_place.tcl STAGE=3_place
	$(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/report_place.tcl STAGE=3_6_place_repair_timing
	klayout -zz -r flow/alwar_rx/picture.py -rd layout=$(ALWAR_RX_RESULTS)/3_place.def \
	  -rd lefs="$$(cat $(ALWAR_RX_RESULTS)/3_place.lefs)" -rd png=$(ALWAR_RX_REPORTS)/3_place.png

# Clock tree, then clock and port timing at each corner and mode in sessions of their own
alwar_rx-cts: alwar_rx-place
	$(ALWAR_RX_STAGED) cts $(ALWAR_RX_RESULTS) flow/alwar_rx/shift_hold.tcl flow/alwar_rx/report_clock.tcl -- \
	  $(MAKE) --no-print-directory alwar_rx-cts-run

alwar_rx-cts-run:
	$(ALWAR_RX_ORFS) cts
	$(MAKE) --no-print-directory $(ALWAR_RX_LOGS)/4_2_shift_hold.log
	$(MAKE) --no-print-directory alwar_rx-clock-report ALWAR_RX_STAGE=4_cts

# The flow repairs the functional mode only, so shift-mode hold gets a pass of its own, in a
# session with the shift constraints alone. It writes 4_cts.odb again.
$(ALWAR_RX_LOGS)/4_2_shift_hold.log: $(ALWAR_RX_RESULTS)/4_1_cts.odb
	$(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold.tmp
	mv $(ALWAR_RX_LOGS)/4_2_shift_hold.tmp.log $@

# The flow's antenna repair after the detailed route is replaced by drt_antenna.tcl (reason there).
# The detailed route's session first repairs with global-route parasitics (grt_repair.tcl). These
# settings are given here rather than in config.mk, which the floorplan stage reads, so that only
# the route stage is redone.
# The global-route stage's repair_timing removes no buffers (SKIP_BUFFER_REMOVAL): on rel-11's top
# it stopped after removing ten, with GRT-0013 ("Net ... is not present in FastRouteCore
# structures when trying to merge with net ...").
alwar_rx-route: alwar_rx-cts
	$(ALWAR_RX_STAGED) route $(ALWAR_RX_RESULTS) flow/alwar_rx/clock_preroute.tcl flow/alwar_rx/drt_antenna.tcl \
	  flow/alwar_rx/grt_repair.tcl -- \
	  $(ALWAR_RX_ORFS) route SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/alwar_rx/drt_antenna.tcl \
	    PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/alwar_rx/grt_repair.tcl SKIP_BUFFER_REMOVAL=1

# The chip GDS adds the seal ring, Activ and GatPoly fill (chip_gds.py), Metal1 to Metal5 fill
# (metal_fill.py) and the kit's TopMetal fill to the flow's merged GDS.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
ALWAR_RX_CHIP := $(ALWAR_RX_RESULTS)/6_chip.gds

alwar_rx-final: alwar_rx-route
	$(ALWAR_RX_STAGED) final $(ALWAR_RX_RESULTS) flow/alwar_rx/chip_gds.py flow/alwar_rx/metal_fill.py \
	  flow/alwar_rx/report_clock.tcl flow/alwar_rx/route_picture.py flow/alwar_rx/overview_picture.py -- \
	  $(MAKE) --no-print-directory alwar_rx-final-run

alwar_rx-final-run:
	$(ALWAR_RX_ORFS) finish
	$(KIT_KLAYOUT) -r flow/alwar_rx/chip_gds.py -rd input=$(ALWAR_RX_RESULTS)/6_final.gds \
	  -rd output=$(ALWAR_RX_RESULTS)/6_sealed.gds
	$(KIT_KLAYOUT) -r flow/alwar_rx/metal_fill.py -rd input=$(ALWAR_RX_RESULTS)/6_sealed.gds \
	  -rd output=$(ALWAR_RX_RESULTS)/6_metal.gds
	$(KIT_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
	  -rd output_file=$(ALWAR_RX_CHIP) -rd no_activ -rd no_metal $(ALWAR_RX_RESULTS)/6_metal.gds
	$(MAKE) --no-print-directory alwar_rx-clock-report ALWAR_RX_STAGE=6_final
	klayout -zz -r flow/alwar_rx/route_picture.py -rd gds=$(ALWAR_RX_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp -rd png=$(ALWAR_RX_REPORTS)/6_final.png
	klayout -zz -r flow/alwar_rx/overview_picture.py -rd gds=$(ALWAR_RX_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp -rd png=$(ALWAR_RX_REPORTS)/overview.png

# The global-route database timed with global-route parasitics (grt_probe.tcl). It only reads the
# database; GRT_PROBE_WORK points it at a copy of a build folder.
GRT_PROBE_WORK ?= $(ALWAR_RX_WORK)
.PHONY: alwar_rx-grt-probe
alwar_rx-grt-probe:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/alwar_rx/config.mk WORK_HOME=$(GRT_PROBE_WORK) run \
	  RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/grt_probe.tcl RUN_LOG_NAME_STEM=5_1_grt_probe

ALWAR_RX_STAGE ?= 6_final

alwar_rx-clock-report:
	for mode in func shift; do for corner in slow fast; do \
	  $(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/report_clock.tcl \
	    STAGE=$(ALWAR_RX_STAGE) CORNER=$$corner MODE=$$mode \
	    RUN_LOG_NAME_STEM=$(ALWAR_RX_STAGE)_clock_$${mode}_$$corner || exit 1; \
	done; done

alwar_rx-clean:
	rm -rf $(ALWAR_RX_WORK)

# Closing rounds
# The routed top is closed by three ECO rounds, each timed with the parasitics of a sign-off run on
# the layout before it (runs/alwar_rx/route3.rst, runs/alwar_rx/eco.rst). Cells beside the
# memories leave first. The second round adds repeaters on the long nets of failing paths,
# which the first cannot buffer. A failing check in those runs is what the rounds are for, so
# only the parasitics and reports that the rounds read are required.
include flow/alwar_rx/eco.mk

ALWAR_RX_CLOSE_CHECKS = timing,placement,macros,grid,routing,antenna,structure,crossings
ALWAR_RX_CLOSE_RUNS = build/signoff_runs/top_close
ALWAR_RX_CLOSE_READS = parasitics/slow_1p08V_125C.spef parasitics/typ_1p20V_25C.spef \
  parasitics/fast_1p32V_m40C.spef timing/func/typ_1p20V_25C/sta.tsv \
  timing/func/slow_1p08V_125C/max_capacitance.rpt timing/func/slow_1p08V_125C/max_slew.rpt
ALWAR_RX_ROUND_INPUTS = flow/alwar_rx/eco.mk flow/alwar_rx/eco.tcl flow/alwar_rx/chip_gds.py \
  flow/alwar_rx/metal_fill.py constraints/alwar_rx_func.sdc constraints/alwar_rx_shift.sdc
ALWAR_RX_ROUND_WRITES = $(addprefix $(ALWAR_RX_RESULTS)/,6_final.odb 6_final.v 6_final.spef \
  6_final.gds 6_chip.gds)
ALWAR_RX_ROUND_KEEP = 6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds 6_chip.gds
ALWAR_RX_ROUND1_KEPT = $(ALWAR_RX_RESULTS)/round1
ALWAR_RX_ROUND1 = ALWAR_RX_ECO_HOLD_MARGIN=$(ALWAR_RX_ECO_HOLD_MARGIN) ALWAR_RX_ECO_REPEATER_SPACING=
ALWAR_RX_ROUND2 = ALWAR_RX_ECO_HOLD_MARGIN=$(ALWAR_RX_ECO_HOLD_MARGIN) ALWAR_RX_ECO_REPEATER_SPACING=300

.PHONY: alwar_rx-signoff1 alwar_rx-eco1 alwar_rx-signoff2 alwar_rx-eco2 alwar_rx-closed \
  alwar_rx-signoff1-run alwar_rx-eco1-run alwar_rx-signoff2-run alwar_rx-eco2-run

alwar_rx-signoff1: alwar_rx-final
	$(ALWAR_RX_STAGED) signoff1 $(ALWAR_RX_RESULTS) --writes $(addprefix $(ALWAR_RX_CLOSE_RUNS)1/,$(ALWAR_RX_CLOSE_READS)) -- \
	  $(MAKE) --no-print-directory alwar_rx-signoff1-run

# The rounds write over 6_final.odb, which the sign-off run reads. A redo of the final stage
# deletes the rounds' logs, so a round's log here means the final layout is gone.
alwar_rx-signoff1-run:
	@if ls $(ALWAR_RX_LOGS)/6_0_*.log > /dev/null 2>&1; then \
	  echo "closing: FAIL 6_final.odb is a closing round's, delete $(ALWAR_RX_RESULTS)/stamps/final to build it again"; \
	  exit 1; fi
	-$(SIGNOFF) run signoff/alwar_rx.toml --only $(ALWAR_RX_CLOSE_CHECKS) -j 4 --out $(ALWAR_RX_CLOSE_RUNS)1

alwar_rx-eco1: alwar_rx-signoff1
	$(ALWAR_RX_STAGED) eco1 $(ALWAR_RX_RESULTS) $(ALWAR_RX_RESULTS)/5_route.odb flow/alwar_rx/macro_clearance.tcl \
	  $(ALWAR_RX_ROUND_INPUTS) $(addprefix $(ALWAR_RX_CLOSE_RUNS)1/,$(ALWAR_RX_CLOSE_READS)) $(ALWAR_RX_ROUND1) \
	  --writes $(ALWAR_RX_ROUND_WRITES) $(addprefix $(ALWAR_RX_RESULTS)/,6_0_clear.odb 6_eco1.odb) \
	  $(addprefix $(ALWAR_RX_ROUND1_KEPT)/,$(ALWAR_RX_ROUND_KEEP)) -- \
	  $(MAKE) --no-print-directory alwar_rx-eco1-run

alwar_rx-eco1-run:
	$(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/macro_clearance.tcl RUN_LOG_NAME_STEM=6_0_clearance \
	  ECO_SOURCE=$(ALWAR_RX_RESULTS)/5_route.odb ECO_TARGET=$(ALWAR_RX_RESULTS)/6_0_clear.odb
	$(MAKE) --no-print-directory alwar_rx-eco ALWAR_RX_ECO_SOURCE=$(ALWAR_RX_RESULTS)/6_0_clear.odb \
	  ALWAR_RX_ECO_PARASITICS=$(ALWAR_RX_CLOSE_RUNS)1/parasitics $(ALWAR_RX_ROUND1)
	cp $(ALWAR_RX_RESULTS)/6_final.odb $(ALWAR_RX_RESULTS)/6_eco1.odb
	mkdir -p $(ALWAR_RX_ROUND1_KEPT)
	cd $(ALWAR_RX_RESULTS) && cp $(ALWAR_RX_ROUND_KEEP) $(abspath $(ALWAR_RX_ROUND1_KEPT))/

alwar_rx-signoff2: alwar_rx-eco1
	$(ALWAR_RX_STAGED) signoff2 $(ALWAR_RX_RESULTS) --writes $(addprefix $(ALWAR_RX_CLOSE_RUNS)2/,$(ALWAR_RX_CLOSE_READS)) -- \
	  $(MAKE) --no-print-directory alwar_rx-signoff2-run

alwar_rx-signoff2-run:
	@cmp -s $(ALWAR_RX_RESULTS)/6_final.odb $(ALWAR_RX_RESULTS)/6_eco1.odb || { \
	  echo "closing: FAIL 6_final.odb is not the first round's, delete $(ALWAR_RX_RESULTS)/stamps/eco1 to run it again"; \
	  exit 1; }
	-$(SIGNOFF) run signoff/alwar_rx.toml --only timing -j 4 --out $(ALWAR_RX_CLOSE_RUNS)2

alwar_rx-eco2: alwar_rx-signoff2
	$(ALWAR_RX_STAGED) eco2 $(ALWAR_RX_RESULTS) $(ALWAR_RX_RESULTS)/6_eco1.odb $(ALWAR_RX_ROUND_INPUTS) \
	  $(addprefix $(ALWAR_RX_CLOSE_RUNS)2/,$(ALWAR_RX_CLOSE_READS)) $(ALWAR_RX_ROUND2) \
	  --writes $(ALWAR_RX_ROUND_WRITES) -- \
	  $(MAKE) --no-print-directory alwar_rx-eco2-run

# The sixth route's second round left the partition clock's root net open (top-close6-3), and the
# cause is not known yet. Each second round is therefore checked by sign-off's parasitics check, and
# where a net is open or unrouted after it, the first round's layout stands, with a line that says so.
#
# A round runs only where the sign-off timing run before it leaves something to repair
# (scripts/closing_clean.py: slack, clocks and electrical all pass). On a clean layout a round
# only reroutes: rel-8's second round took setup from -0.002 ns on 1 endpoint to -0.246 ns. A
# round not run writes the layout that stands into the results again, as a reverted one does.
.PHONY: alwar_rx-eco2-round alwar_rx-eco3-round
alwar_rx-eco2-run:
	@if python3 scripts/closing_clean.py $(ALWAR_RX_CLOSE_RUNS)2/report.json; then \
	  echo "closing: round 2 not run, sign-off's timing run on round 1's layout leaves nothing to repair"; \
	  cd $(ALWAR_RX_ROUND1_KEPT) && cp $(ALWAR_RX_ROUND_KEEP) $(abspath $(ALWAR_RX_RESULTS))/; \
	else \
	  $(MAKE) --no-print-directory alwar_rx-eco2-round; \
	fi

alwar_rx-eco2-round:
	$(MAKE) --no-print-directory alwar_rx-eco ALWAR_RX_ECO_SOURCE=$(ALWAR_RX_RESULTS)/6_eco1.odb \
	  ALWAR_RX_ECO_PARASITICS=$(ALWAR_RX_CLOSE_RUNS)2/parasitics $(ALWAR_RX_ROUND2)
	-$(SIGNOFF) run signoff/alwar_rx.toml --only parasitics -j 4 --out $(ALWAR_RX_CLOSE_RUNS)3 \
	  > $(ALWAR_RX_LOGS)/6_2_round_check.log 2>&1
	@if grep -q '^PASS  parasitics' $(ALWAR_RX_LOGS)/6_2_round_check.log; then \
	  echo "closing: the second round's layout stands (parasitics pass)"; \
	else \
	  grep -E '^(FAIL|OPEN|PASS|N/A) |^ +fail' $(ALWAR_RX_LOGS)/6_2_round_check.log; \
	  echo "closing: NOTE the second round's layout fails sign-off's parasitics check, so the first round's stands"; \
	  cd $(ALWAR_RX_ROUND1_KEPT) && cp $(ALWAR_RX_ROUND_KEEP) $(abspath $(ALWAR_RX_RESULTS))/; \
	  cp $(abspath $(ALWAR_RX_LOGS))/6_2_round_check.log $(abspath $(ALWAR_RX_LOGS))/6_2_round_reverted.log; \
	fi

# A third round starts from the layout that stands after the second, timed by a sign-off run of
# its own, and stands only where the parasitics check passes after it (runs/alwar_rx/round3.rst).
ALWAR_RX_ROUND2_KEPT = $(ALWAR_RX_RESULTS)/round2
ALWAR_RX_ROUND3 = ALWAR_RX_ECO_HOLD_MARGIN=$(ALWAR_RX_ECO_HOLD_MARGIN) ALWAR_RX_ECO_REPEATER_SPACING=300

.PHONY: alwar_rx-signoff3 alwar_rx-eco3 alwar_rx-signoff3-run alwar_rx-eco3-run

alwar_rx-signoff3: alwar_rx-eco2
	$(ALWAR_RX_STAGED) signoff3 $(ALWAR_RX_RESULTS) --writes $(addprefix $(ALWAR_RX_CLOSE_RUNS)4/,$(ALWAR_RX_CLOSE_READS)) \
	  $(ALWAR_RX_RESULTS)/6_eco2.odb $(addprefix $(ALWAR_RX_ROUND2_KEPT)/,$(ALWAR_RX_ROUND_KEEP)) -- \
	  $(MAKE) --no-print-directory alwar_rx-signoff3-run

alwar_rx-signoff3-run:
	@if [ -f $(ALWAR_RX_RESULTS)/6_eco3.odb ] && cmp -s $(ALWAR_RX_RESULTS)/6_final.odb $(ALWAR_RX_RESULTS)/6_eco3.odb \
	  && ! cmp -s $(ALWAR_RX_RESULTS)/6_eco3.odb $(ALWAR_RX_RESULTS)/6_eco2.odb; then \
	  echo "closing: FAIL 6_final.odb is the third round's, delete $(ALWAR_RX_RESULTS)/stamps/eco2 to run the second again"; \
	  exit 1; fi
	cp $(ALWAR_RX_RESULTS)/6_final.odb $(ALWAR_RX_RESULTS)/6_eco2.odb
	mkdir -p $(ALWAR_RX_ROUND2_KEPT)
	cd $(ALWAR_RX_RESULTS) && cp $(ALWAR_RX_ROUND_KEEP) $(abspath $(ALWAR_RX_ROUND2_KEPT))/
	cp $(ALWAR_RX_LOGS)/6_0_eco_shift.log $(ALWAR_RX_LOGS)/6_0_eco_func.log $(ALWAR_RX_ROUND2_KEPT)/
	@if cmp -s $(ALWAR_RX_RESULTS)/6_final.odb $(ALWAR_RX_RESULTS)/6_eco1.odb \
	  && python3 scripts/closing_clean.py $(ALWAR_RX_CLOSE_RUNS)2/report.json; then \
	  echo "closing: round 1's layout stands unchanged, so its sign-off timing run serves the third round"; \
	  rm -rf $(ALWAR_RX_CLOSE_RUNS)4 && cp -r $(ALWAR_RX_CLOSE_RUNS)2 $(ALWAR_RX_CLOSE_RUNS)4; \
	else \
	  $(SIGNOFF) run signoff/alwar_rx.toml --only timing -j 4 --out $(ALWAR_RX_CLOSE_RUNS)4 || true; \
	fi

alwar_rx-eco3: alwar_rx-signoff3
	$(ALWAR_RX_STAGED) eco3 $(ALWAR_RX_RESULTS) $(ALWAR_RX_RESULTS)/6_eco2.odb $(ALWAR_RX_ROUND_INPUTS) \
	  $(addprefix $(ALWAR_RX_CLOSE_RUNS)4/,$(ALWAR_RX_CLOSE_READS)) $(ALWAR_RX_ROUND3) \
	  --writes $(ALWAR_RX_ROUND_WRITES) $(ALWAR_RX_RESULTS)/6_eco3.odb -- \
	  $(MAKE) --no-print-directory alwar_rx-eco3-run

alwar_rx-eco3-run:
	@if python3 scripts/closing_clean.py $(ALWAR_RX_CLOSE_RUNS)4/report.json; then \
	  echo "closing: round 3 not run, sign-off's timing run on the standing layout leaves nothing to repair"; \
	  cd $(ALWAR_RX_ROUND2_KEPT) && cp $(ALWAR_RX_ROUND_KEEP) $(abspath $(ALWAR_RX_RESULTS))/ \
	    && cp 6_final.odb $(abspath $(ALWAR_RX_RESULTS))/6_eco3.odb; \
	else \
	  $(MAKE) --no-print-directory alwar_rx-eco3-round; \
	fi

alwar_rx-eco3-round:
	$(MAKE) --no-print-directory alwar_rx-eco ALWAR_RX_ECO_SOURCE=$(ALWAR_RX_RESULTS)/6_eco2.odb \
	  ALWAR_RX_ECO_PARASITICS=$(ALWAR_RX_CLOSE_RUNS)4/parasitics $(ALWAR_RX_ROUND3)
	cp $(ALWAR_RX_RESULTS)/6_final.odb $(ALWAR_RX_RESULTS)/6_eco3.odb
	-$(SIGNOFF) run signoff/alwar_rx.toml --only parasitics -j 4 --out $(ALWAR_RX_CLOSE_RUNS)5 \
	  > $(ALWAR_RX_LOGS)/6_3_round_check.log 2>&1
	@if grep -q '^PASS  parasitics' $(ALWAR_RX_LOGS)/6_3_round_check.log; then \
	  echo "closing: the third round's layout stands (parasitics pass)"; \
	else \
	  grep -E '^(FAIL|OPEN|PASS|N/A) |^ +fail' $(ALWAR_RX_LOGS)/6_3_round_check.log; \
	  echo "closing: NOTE the third round's layout fails sign-off's parasitics check, so the second round's stands"; \
	  cd $(ALWAR_RX_ROUND2_KEPT) && cp $(ALWAR_RX_ROUND_KEEP) $(abspath $(ALWAR_RX_RESULTS))/; \
	  cp $(abspath $(ALWAR_RX_LOGS))/6_3_round_check.log $(abspath $(ALWAR_RX_LOGS))/6_3_round_reverted.log; \
	fi

alwar_rx-closed: alwar_rx-eco3
