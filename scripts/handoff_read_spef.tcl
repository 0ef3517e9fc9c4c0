# parasitics read back on the netlist, each corner's in turn: every net that drives a
# load must be annotated

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

suppress_message STA 1212
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ecb

foreach spef $::env(HANDOFF_SPEFS) {
  read_spef $spef
  set nets 0
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    }
  }
  close $file
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $report -> found]} {
    stop "no annotation report for [file tail $spef]"
  }
  set loaded 0
  set unannotated 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      stop "unannotated driver $name not in the netlist"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "FAIL $name drives loads without parasitics"
      incr loaded
    }
  }
  if {$unannotated != $found} {
    stop "[file tail $spef]: $found unannotated drivers reported, $unannotated read"
  }
  if {$loaded} {
    stop "[file tail $spef]: $loaded loaded nets unannotated"
  }
  puts "SPEF read back: [file tail $spef], $nets nets, every one in the netlist; $unannotated drivers without parasitics, none with a load"
}
