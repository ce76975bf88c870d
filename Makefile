# Alwar-RX build: flow stages by level, CI and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PLATFORM := ihp-sg13g2
VARIANT ?= base
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# build/ is a link to a cache on the development machines and absent on a fresh clone.
BUILD_READY := $(shell test -e build || test -L build || mkdir build; test -d build && echo yes)
ifneq ($(BUILD_READY),yes)
  $(error build/ is not a usable folder)
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT)

# flow stages of each level
-include flow/*/rules.mk
-include scripts/reports.mk
-include scripts/views.mk
-include scripts/chip_drc.mk
include tests/formal/formal.mk
include tests/formal/bank_add.mk
include tests/depth/depth.mk

# sign-off
SO_OUT := build/signoff_runs

.PHONY: ci ci-models ci-xcheck ci-function-rx_channel ci-function-alwar_rx ci-flow ci-early-rx_channel ci-early-alwar_rx signoff

SIGNOFF_CORES ?= 8

ci-function-rx_channel:
	$(SIGNOFF) run signoff/rx_channel.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SO_OUT)/rx_channel.function

ci-function-alwar_rx:
	$(SIGNOFF) run signoff/alwar_rx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SO_OUT)/alwar_rx.function

# Model self-tests and the four-state reset check, which must also reject its broken copies
ci-models:
	python3 model/rx_channel_model.py
	python3 model/accumulator_model.py
	python3 model/gather_model.py

ci-xcheck:
	tests/xcheck/run.sh --selftest

# The closing rounds' test of a sign-off timing run, on its cases: exit 0 for the clean report
# only, 1 for a failed, open or missing check, 2 for one that cannot be read.
.PHONY: closing-selftest
closing-selftest:
	status=0; for case in tests/cases/closing/*.json; do \
	  name=$$(basename $$case .json); \
	  case $$name in clean) want=0;; broken) want=2;; *) want=1;; esac; \
	  python3 scripts/closing_clean.py $$case; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "closing-selftest: PASS $$name (exit $$got)"; \
	  else echo "closing-selftest: FAIL $$name: exit $$got, wanted $$want"; status=1; fi; \
	done; exit $$status

ci-flow: rx_channel-place rx_channel-flow-checks check-floorplan check-floorplan-bad

ci-early-rx_channel: rx_channel-place
	$(SIGNOFF) run signoff/rx_channel.toml --early $(RX_PLACED) --out $(SO_OUT)/rx_channel.early

ci-early-alwar_rx: alwar_rx-synth
	$(SIGNOFF) run signoff/alwar_rx.toml --early $(ALWAR_RX_SYNTH) --out $(SO_OUT)/alwar_rx.early

# Run with -k, so that one failure doesn't hide the others.
ci: ci-models ci-xcheck closing-selftest chip-drc-selftest formal formal-bank-add ci-function-rx_channel ci-function-alwar_rx bench-depth ci-flow ci-early-rx_channel ci-early-alwar_rx

# The whole flow at both levels, the full sign-off runs, the project's own reports and the
# hand-off views. Takes hours. Every part runs to its end, so that one miss does not hide the
# others. The partition's sign-off runs beside the top's flow and closing rounds, on cores that the
# top's flow leaves (SIGNOFF_RX_JOBS). The top's sign-off starts only after it, since its layout
# and LVS checks read the partition's sign-off report (side by side, rel-6's top run found no such
# report and stopped those two checks with an error). The kit-deck check of the chip GDS runs beside
# the top's sign-off at a lower priority, since most of that sign-off's hour is a DRC on one core.
SIGNOFF_RX_JOBS ?= 4
signoff: rx_channel-abstract
	status=0; flow=0; mkdir -p $(SO_OUT); \
	$(SIGNOFF) run signoff/rx_channel.toml -j $(SIGNOFF_RX_JOBS) --out $(SO_OUT)/rx_channel \
	  > $(SO_OUT)/rx_channel.log 2>&1 & rx=$$!; \
	$(MAKE) --no-print-directory alwar_rx-closed || flow=1; \
	wait $$rx || status=1; \
	cat $(SO_OUT)/rx_channel.log; \
	[ $$flow -eq 0 ] || exit 1; \
	nice -n 10 $(MAKE) --no-print-directory chip-drc > $(SO_OUT)/chip_drc.log 2>&1 & chip=$$!; \
	$(SIGNOFF) run signoff/alwar_rx.toml -j $(NUM_CORES) --out $(SO_OUT)/alwar_rx || status=1; \
	$(MAKE) --no-print-directory reports REPORT_SIGNOFF=$(SO_OUT) \
	  REPORT_RX_SPEF_SLOW=$(SO_OUT)/rx_channel/parasitics/slow_1p08V_125C.spef \
	  REPORT_RX_SPEF_FAST=$(SO_OUT)/rx_channel/parasitics/fast_1p32V_m40C.spef \
	  REPORT_TOP_SPEF_SLOW=$(SO_OUT)/alwar_rx/parasitics/slow_1p08V_125C.spef \
	  REPORT_TOP_SPEF_FAST=$(SO_OUT)/alwar_rx/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory views VIEWS_SIGNOFF=$(SO_OUT) || status=1; \
	$(MAKE) --no-print-directory reports-selftest reports-xcheck || status=1; \
	wait $$chip || status=1; \
	cat $(SO_OUT)/chip_drc.log; \
	exit $$status

.PHONY: help
help:
	@echo "targets: rx_channel-{synth,floorplan,gp,place,cts,route,final,abstract,timing,image}"
	@echo "         check-floorplan check-floorplan-bad ci signoff"
	@echo "options: NUM_CORES=$(NUM_CORES) RX_NUM_CORES=$(RX_NUM_CORES) (the partition's thread count) VARIANT=$(VARIANT)"
