# clock wires on M5: the platform's estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# the tree builder would give the register files' clock pins a tree of their own, clocked
# well ahead of the flops around them; they are joined to the register tree afterwards
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock pins of [expr {[llength $::macro_clock_pins] / 4}] register files held off the tree"

# the tree builder skips a clock net that already has a buffer (CTS-0105), so the port
# buffer on sh_clk would leave clk_half without a tree; two clocks on one net stop it
# (CTS-0114), so sh_clk comes back with the constraints after the tree
delete_generated_clock [get_clocks sh_clk]
set port [[ord::get_db_block] findBTerm sh_clk]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  set buffer [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
    set clock_net [[$buffer findITerm A] getNet]
    puts "sh_clk port buffer [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    $port disconnect
    odb::dbNet_destroy $port_net
    $port connect $clock_net
    break
  }
}
