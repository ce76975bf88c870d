# Top testbench at other scatter queue depths

# DEPTH_RTL can point at another RTL folder, such as a branch's files unpacked under build/.
DEPTH_RTL ?= rtl
DEPTH_OUT ?= build/depth
DEPTHS ?= 2 4 8
DEPTH_THREADS ?= 1
DEPTH_JOBS ?= 1
DEPTH_TOOLS := verilator perl timeout diff $(PYTHON_EXE)

# runs at each depth
DEPTH_TESTS_2 ?= map_limit start_reset
DEPTH_TESTS_4 ?= map_limit start_reset workload phases
DEPTH_TESTS_8 ?= map_limit start_reset workload phases lanes long

DEPTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DEPTH_MODELS = $(DEPTH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(DEPTH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(DEPTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(DEPTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(DEPTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(DEPTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

DEPTH_JOIN = if (/^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/) { $$_ .= join("", map { (my $$pin = $$_) =~ s/^delayed_//; "\tassign $$_ = $$pin;\n" } split /\s*,\s*/, $$1) }
DEPTH_FILES = import json, sys; design = json.load(open("designs/alwar_rx.json")); print("\n".join([sys.argv[1] + "/" + name.split("/")[-1] for name in design["files"]] + design["bench"]["files"]))

.PHONY: bench-depth $(addprefix bench-depth-,$(DEPTHS))

# CI has its four cores to itself, so there the three depths build side by side.
ci: DEPTH_JOBS = 3

# Every depth runs to its end, so that one failure does not hide the others.
bench-depth:
	$(MAKE) --no-print-directory -k -j $(DEPTH_JOBS) --output-sync=target $(addprefix bench-depth-,$(DEPTHS))

$(addprefix bench-depth-,$(DEPTHS)): bench-depth-%:
	@for tool in $(DEPTH_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "bench-depth: $$tool not found" >&2; exit 1; }; \
	done
	@[ -n "$(PDK_ROOT)" ] || { echo "bench-depth: PDK_ROOT is not set" >&2; exit 1; }
	@for model in $(DEPTH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(DEPTH_MODELS); do \
	  [ -s $$model ] || { echo "bench-depth: missing kit model $$model" >&2; exit 1; }; \
	done
	@[ -n "$(DEPTH_TESTS_$*)" ] || { echo "bench-depth: no runs listed for depth $* (DEPTH_TESTS_$*)" >&2; exit 1; }

# The bench may not override a parameter, so each depth builds from a copy of the RTL in which
# only the default of QUEUE_DEPTH differs. The runs learn the depth from +queue_depth.
	rm -rf $(DEPTH_OUT)/$*
	mkdir -p $(DEPTH_OUT)/$*/rtl
	cp $(DEPTH_RTL)/*.sv $(DEPTH_OUT)/$*/rtl/
	sed -i 's/^\(  parameter int QUEUE_DEPTH = \)[0-9][0-9]*$$/\1$*/' $(DEPTH_OUT)/$*/rtl/alwar_rx.sv
	@grep -q '^  parameter int QUEUE_DEPTH = $*$$' $(DEPTH_OUT)/$*/rtl/alwar_rx.sv \
	  || { echo "bench-depth: no QUEUE_DEPTH default set to $* in the copy of alwar_rx.sv" >&2; exit 1; }
	@[ $$(diff $(DEPTH_RTL)/alwar_rx.sv $(DEPTH_OUT)/$*/rtl/alwar_rx.sv | grep -c '^>') -le 1 ] \
	  || { echo "bench-depth: the copy of alwar_rx.sv differs in more than one line" >&2; exit 1; }

# The kit's cells read their pins through nets that only their timing checks drive, and
# Verilator skips those checks, so a copy of the models joins each such net to its pin.
	perl -pe '$(DEPTH_JOIN)' $(DEPTH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(DEPTH_OUT)/$*/sg13g2_stdcell_joined.v
	@grep -q 'assign delayed_' $(DEPTH_OUT)/$*/sg13g2_stdcell_joined.v \
	  || { echo "bench-depth: no delayed nets joined in the cell models" >&2; exit 1; }

# bench, with the design's and the bench's files in the order of the design file
	$(PYTHON_EXE) -c '$(DEPTH_FILES)' $(DEPTH_OUT)/$*/rtl > $(DEPTH_OUT)/$*/files.f
	timeout 3600 verilator --cc --exe --main --timing -j $(DEPTH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-ASSIGNIN \
	  --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000 \
	  --top-module alwar_rx_tb --prefix Vbench --Mdir $(DEPTH_OUT)/$*/obj -o bench \
	  $(DEPTH_OUT)/$*/sg13g2_stdcell_joined.v $(DEPTH_MODELS) -f $(DEPTH_OUT)/$*/files.f \
	  > $(DEPTH_OUT)/$*/build.log 2>&1 \
	  || { tail -n 20 $(DEPTH_OUT)/$*/build.log; echo "bench-depth: Verilator failed at depth $*" >&2; exit 1; }

# The bench's main process becomes one C++ function of some 600,000 lines in the largest file, which
# gcc was still optimizing after 20 minutes. That file moves to the classes built without optimization.
	largest=$$(basename $$(ls -S $(DEPTH_OUT)/$*/obj/*.cpp | head -n 1) .cpp); \
	if grep -q "^  $$largest \\\\$$" $(DEPTH_OUT)/$*/obj/Vbench_classes.mk; then \
	  sed -i "/^  $$largest \\\\$$/d" $(DEPTH_OUT)/$*/obj/Vbench_classes.mk; \
	  echo "VM_CLASSES_SLOW += $$largest" >> $(DEPTH_OUT)/$*/obj/Vbench_classes.mk; \
	fi
	timeout 3600 $(MAKE) --no-print-directory -C $(DEPTH_OUT)/$*/obj -f Vbench.mk -j $(DEPTH_THREADS) \
	  OPT_FAST=-O1 OPT_GLOBAL=-O1 bench >> $(DEPTH_OUT)/$*/build.log 2>&1 \
	  || { tail -n 20 $(DEPTH_OUT)/$*/build.log; echo "bench-depth: compile failed at depth $*" >&2; exit 1; }

# runs
	@status=0; \
	for test in $(DEPTH_TESTS_$*); do \
	  log=$(DEPTH_OUT)/$*/$$test.log; \
	  start=$$(date +%s); \
	  timeout 1800 $(DEPTH_OUT)/$*/obj/bench +test=$$test +queue_depth=$* +period_ns=7.5 > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench-depth: depth $* $$test PASS ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; \
	    echo "bench-depth: depth $* $$test FAIL, exit $$code ($$(( $$(date +%s) - start )) s, log $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
