# Synthesis of the top: the flow's own script (synth.tcl of OpenROAD-flow-scripts), run with one change.
#
# ABC maps each module as one network. The flow's area script (ABC_AREA = 1) has no delay target,
# so the mapper meets the network's longest path and then recovers area on every shorter path up
# to that length. Mapped flat, the whole top is one network led by the CORDIC stages (5.73 ns at
# slow without wires), and paths that the layout makes long were mapped slow: each bank's add from
# its registered read data to its memory's write pins took 4.80 ns, against 3.13 ns when the bank
# is mapped as a module of its own (runs/alwar_rx/synth_timed.rst). The modules named in
# SYNTH_TIMED_MODULES are therefore kept as modules through technology mapping, so that ABC meets
# each one's own longest path, and the design is flattened right after, which gives every cell the
# name that it has in a flat synthesis.
set ::alwar_rx_timed_modules [expr {[info exists ::env(SYNTH_TIMED_MODULES)] ? $::env(SYNTH_TIMED_MODULES) : ""}]

proc ::alwar_rx_after_source {command code result operation} {
  set script [file tail [lindex $command end]]
  if {$script ne "synth_preamble.tcl" || [llength [info commands ::alwar_rx_flow_abc]]} {
    return
  }
  # synth_preamble.tcl has imported the Yosys commands: wrap two of them from here on.
  rename ::read_checkpoint ::alwar_rx_flow_read_checkpoint
  proc ::read_checkpoint {args} {
    ::alwar_rx_flow_read_checkpoint {*}$args
    foreach pattern $::alwar_rx_timed_modules {
      # slang names each instance's module "<module>$<instance path>"
      set listing $::env(OBJECTS_DIR)/timed_modules.txt
      tee -q -o $listing select -list-mod "${pattern}\$*"
      set file [open $listing]
      set matched [llength [lsearch -all -regexp [split [read $file] "\n"] "^[string map {. \\.} $pattern]\\$"]]
      close $file
      if {$matched == 0} {
        error "synth.tcl: no module matches $pattern"
      }
      setattr -mod -set keep_hierarchy 1 "${pattern}\$*"
      puts "synth.tcl: $pattern kept through technology mapping ($matched modules)"
    }
  }
  rename ::abc ::alwar_rx_flow_abc
  proc ::abc {args} {
    ::alwar_rx_flow_abc {*}$args
    foreach pattern $::alwar_rx_timed_modules {
      setattr -mod -unset keep_hierarchy "${pattern}\$*"
    }
    flatten
    opt_clean -purge
    puts "synth.tcl: flattened after technology mapping"
  }
}
trace add execution source leave ::alwar_rx_after_source
source $::env(SCRIPTS_DIR)/synth.tcl
if {![llength [info commands ::alwar_rx_flow_abc]]} {
  error "synth.tcl: the flow's synth_preamble.tcl was not seen, so nothing was kept or flattened"
}
