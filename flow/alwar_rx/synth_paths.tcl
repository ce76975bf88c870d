# Logic depth of the top's netlist after synthesis: the slow corner's cell delays without wires and
# with an ideal clock, to the endpoints of the classes that lead the routed top's setup paths.
# Used to compare synthesis settings before a run (runs/alwar_rx/synth_timed.rst).
#   NETLIST=<1_2_yosys.v> VIEWS=<partition views folder> sta -exit flow/alwar_rx/synth_paths.tcl
foreach name {NETLIST VIEWS} {
  if {![info exists ::env($name)]} {
    puts "synth_paths: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {256x16 256x64 64x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(VIEWS)/rx_channel_slow.lib
read_verilog $::env(NETLIST)
link_design alwar_rx
create_clock -name core_clk -period 7.5 [get_ports core_clk]

# class name, then the endpoint pins (glob)
set classes {
  bank_write_data    {u_accumulator.u_bank*.u_sram.u_sram/A_DIN*}
  correction_product {u_correction.u_multiplier_*.*/D}
  rotation_product   {u_gather.u_rotation.u_multiplier.*/D}
  cordic_stage       {u_gather.g_cordic*.u_cordic.*/D}
  gather_angle       {u_gather.product_*_q*/D u_gather.angle_q*/D}
  map_address        {u_accumulator.u_map_table.u_map.u_sram/A_ADDR*}
  correction_first   {u_correction.first_*/D u_correction.second_*/D}
}
puts [format "%-20s %10s %8s  %s" class arrival slack endpoint]
foreach {class patterns} $classes {
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    puts "synth_paths: no pin matches $patterns"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts "synth_paths: no path to $class"
    exit 1
  }
  puts [format "%-20s %10.3f %8.3f  %s" $class [expr {[$path data_arrival_time] * 1e9}] [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
