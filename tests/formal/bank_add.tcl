# Sequential equivalence of a bank_update copy (BANK_UPDATE) with the carry-chain reference
yosys read_slang bank_update_reference.sv $::env(BANK_UPDATE) sram_256x64_blackbox.sv \
  --top bank_update_reference --top bank_update
yosys proc
yosys async2sync
yosys opt_clean

# Registers and memory pins pair by name, so each proved $equiv is one register or pin bit.
yosys equiv_make bank_update_reference bank_update equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_status -assert
