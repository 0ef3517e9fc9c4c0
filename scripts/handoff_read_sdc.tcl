# integrator's constraints read back on the netlist: the block's five clocks, every port
# constrained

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
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$names ne [lsort {clk_core clk_half clk_qtr clk_ring sh_clk}]} {
  stop "clocks $names"
}
# check_setup counts a forwarded clock's port and an endpoint bounded by set_max_delay
# alone as unconstrained; anything else fails
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set accepted {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set clocks [get_clocks -quiet $name]
  set ends [find_timing_paths -to [concat [get_ports -quiet $name] [get_pins -quiet $name]] -group_path_count 1]
  if {[llength $clocks] || ([llength $ends] && [[lindex $ends 0] is_path_delay])} {
    lappend accepted $name
  } else {
    stop "unconstrained endpoint $name"
  }
}
puts "SDC read back: clocks $names, every endpoint constrained ([llength $accepted] by a forwarded clock or a max delay alone: $accepted)"
