# Proof that the sum banks' conditional-sum adder gives the carry chain's sums

BANK_ADD_OUT := build/formal/bank_add

# The bad copy drops the block carry into the top four bits of the lower half.
BANK_ADD_BAD := s/result\[4\*k +: 4\] = carry ? block_c1\[3:0\] : block_c0\[3:0\];/result[4*k +: 4] = (carry \&\& k != 3) ? block_c1[3:0] : block_c0[3:0];/

.PHONY: formal-bank-add

formal-bank-add:
	@command -v yosys > /dev/null || { echo "formal: yosys not found" >&2; exit 1; }
	@mkdir -p $(BANK_ADD_OUT)
	@sed -e '$(BANK_ADD_BAD)' rtl/bank_update.sv > $(BANK_ADD_OUT)/bank_update_bad.sv
	@cmp -s rtl/bank_update.sv $(BANK_ADD_OUT)/bank_update_bad.sv && \
	  { echo "formal: bank_add_bad is not a changed copy" >&2; exit 1; } || true
	@status=0; \
	for entry in $(CURDIR)/rtl/bank_update.sv:PASS $(CURDIR)/$(BANK_ADD_OUT)/bank_update_bad.sv:FAIL; do \
	  file=$${entry%%:*}; want=$${entry##*:}; case=$$(basename $$file .sv); \
	  ( cd tests/formal && BANK_UPDATE=$$file timeout 300 yosys -q -l $(CURDIR)/$(BANK_ADD_OUT)/$$case.log \
	      -c bank_add.tcl > /dev/null 2>&1 ); \
	  rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "Equivalence successfully proven" $(BANK_ADD_OUT)/$$case.log; then got=PASS; \
	  elif [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q "ERROR: Found [0-9]* unproven" $(BANK_ADD_OUT)/$$case.log; then got=FAIL; \
	  else got="no verdict (exit $$rc)"; fi; \
	  if [ "$$got" = "$$want" ]; then echo "formal: bank add $$case $$got as expected"; \
	  else echo "formal: bank add $$case gave '$$got', expected $$want" >&2; status=1; fi; \
	done; \
	exit $$status
