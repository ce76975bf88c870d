# One sum bank synthesized alone with the top's synthesis settings
export DESIGN_NAME = bank_update
export DESIGN_NICKNAME = bank_update
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(RTL)/bank_update.sv $(PROJECT)/tests/formal/sram_256x64_blackbox.sv
export SDC_FILE = $(PROJECT)/runs/alwar_rx/bank_add1/clock.sdc
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_INSBUF = 0
override export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
