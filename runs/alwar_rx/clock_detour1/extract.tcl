# Extraction of a routed top with the platform's rules, and its netlist, for the clock report
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(OUT).spef
write_verilog $::env(OUT).v
