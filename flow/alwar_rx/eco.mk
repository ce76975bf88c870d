# Timing ECO on the routed top, read after rules.mk

# The ECO starts from a routed database (5_route.odb, or a copy of the last ECO's 6_final.odb)
# and the parasitics and reports of a sign-off run on that same layout. Shift-mode hold goes
# first, then capacitance, setup and functional hold, and the last pass routes both.
ALWAR_RX_ECO_SOURCE ?= $(ALWAR_RX_RESULTS)/5_route.odb
ALWAR_RX_ECO_PARASITICS ?= build/signoff_runs/top_route2/parasitics
ALWAR_RX_ECO_HOLD_MARGIN ?= 0.05
ALWAR_RX_ECO_REPEATER_SPACING ?=
ALWAR_RX_ECO_SETTINGS = CORNERS="slow typ fast" ECO_PARASITICS=$(abspath $(ALWAR_RX_ECO_PARASITICS)) \
  ECO_HOLD_MARGIN=$(ALWAR_RX_ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=0.145 \
  ECO_REPEATER_SPACING=$(ALWAR_RX_ECO_REPEATER_SPACING)

.PHONY: alwar_rx-eco

alwar_rx-eco:
	$(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_shift \
	  ECO_MODE=shift ECO_SOURCE=$(abspath $(ALWAR_RX_ECO_SOURCE)) \
	  ECO_TARGET=$(ALWAR_RX_RESULTS)/6_0_eco_shift.odb $(ALWAR_RX_ECO_SETTINGS)
	$(ALWAR_RX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alwar_rx/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_func \
	  ECO_MODE=func ECO_SOURCE=$(ALWAR_RX_RESULTS)/6_0_eco_shift.odb $(ALWAR_RX_ECO_SETTINGS)
	$(ALWAR_RX_ORFS) do-6_report do-gds
	$(KIT_KLAYOUT) -r flow/alwar_rx/chip_gds.py -rd input=$(ALWAR_RX_RESULTS)/6_final.gds \
	  -rd output=$(ALWAR_RX_RESULTS)/6_sealed.gds
	$(KIT_KLAYOUT) -r flow/alwar_rx/metal_fill.py -rd input=$(ALWAR_RX_RESULTS)/6_sealed.gds \
	  -rd output=$(ALWAR_RX_RESULTS)/6_metal.gds
	$(KIT_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
	  -rd output_file=$(ALWAR_RX_CHIP) -rd no_activ -rd no_metal $(ALWAR_RX_RESULTS)/6_metal.gds
