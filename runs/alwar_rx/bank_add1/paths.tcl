# Read data flops to the memory write pins of one synthesized bank, no wires
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NET)
link_design bank_update
create_clock -name clk -period 7.5 [get_ports clk]
set_load 0.02 [get_nets -hier *wdata*]
report_checks -from [get_cells -hier read_data*] -to [get_pins u_sram/wdata*] -format end -group_path_count 3 -unconstrained
report_checks -from [get_cells -hier read_data*] -to [get_pins u_sram/wdata*] -unconstrained -fields {fanout}
