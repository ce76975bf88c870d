# Kit DRC of the chip GDS in windows, with the rules that the sign-off leaves out at the top

CHIP_DRC_OUT := build/chip_drc
CHIP_DRC_JOBS ?= $(NUM_CORES)
CHIP_DRC_TEST := build/chip_drc_selftest
KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py

.PHONY: chip-drc chip-drc-selftest
chip-drc:
	$(PYTHON_EXE) scripts/chip_drc.py $(ALWAR_RX_CHIP) $(CHIP_DRC_OUT) --jobs $(CHIP_DRC_JOBS)

# The check must find each fault of bad.gds, and nothing in a small die that went through the
# chip GDS steps of alwar_rx-final-run.
chip-drc-selftest:
	rm -rf $(CHIP_DRC_TEST) && mkdir -p $(CHIP_DRC_TEST)
	$(PYTHON_EXE) tests/cases/chip_drc/cases.py $(CHIP_DRC_TEST)
	$(KIT_KLAYOUT) -r flow/alwar_rx/chip_gds.py -rd input=$(CHIP_DRC_TEST)/die.gds \
	  -rd output=$(CHIP_DRC_TEST)/sealed.gds
	$(KIT_KLAYOUT) -r flow/alwar_rx/metal_fill.py -rd input=$(CHIP_DRC_TEST)/sealed.gds \
	  -rd output=$(CHIP_DRC_TEST)/metal.gds
	$(KIT_KLAYOUT) -r $(KIT_FILLER) -rd output_file=$(CURDIR)/$(CHIP_DRC_TEST)/chip.gds -rd no_activ -rd no_metal \
	  $(CHIP_DRC_TEST)/metal.gds
	status=0; \
	$(PYTHON_EXE) scripts/chip_drc.py $(CHIP_DRC_TEST)/bad.gds $(CHIP_DRC_TEST)/bad --jobs 1; got=$$?; \
	[ $$got -eq 1 ] || { echo "chip-drc-selftest: FAIL bad.gds gave exit $$got, wanted 1"; status=1; }; \
	$(PYTHON_EXE) scripts/chip_drc.py $(CHIP_DRC_TEST)/bad.gds $(CHIP_DRC_TEST)/bad_small --window 60 --jobs 4; \
	for summary in bad bad_small; do \
	  for rule in GFil.j M1Fil.a1 M2Fil.b TM2.bR; do \
	    grep -q "^rule $$rule: [0-9]* markers" $(CHIP_DRC_TEST)/$$summary/summary.txt \
	      || { echo "chip-drc-selftest: FAIL bad.gds without $$rule in $$summary"; status=1; }; \
	  done; \
	done; \
	$(PYTHON_EXE) scripts/chip_drc.py $(CHIP_DRC_TEST)/chip.gds $(CHIP_DRC_TEST)/chip --window 200 --jobs 4; got=$$?; \
	[ $$got -eq 0 ] || { echo "chip-drc-selftest: FAIL small die gave exit $$got, wanted 0"; status=1; }; \
	[ $$status -eq 0 ] && echo "chip-drc-selftest: PASS"; exit $$status
