# the block at one corner: netlist, sign-off's parasitics of that corner, constraints and
# propagated clocks, as sign-off times it

foreach name {HANDOFF_LEF HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  foreach file_name $::env($name) {
    if {![file exists $file_name]} {
      puts "FAIL $name: no file $file_name"
      exit 1
    }
  }
}

suppress_message STA 1212
# clk_ring and clk_core share no period; the constraints bound their crossings
suppress_message STA 1010
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ecb

# a load set after the parasitics is timed wrongly until they are read again
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
