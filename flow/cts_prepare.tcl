# clock wires on M5: the platform's estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# the tree builder would give the register files' clock pins a tree of their own, clocked
# well ahead of the flops around them; they are joined to the register tree afterwards
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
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

# divider registers and test multiplexers
# They are placed beside the clk_core pin, and the register clock pins and the bypass
# inputs are held off the tree and joined to its root afterwards. As sinks of the tree the
# registers were clocked a full insertion late, and the tree builder, which finds no
# clk_core arrival behind a generated clock, put delay chains ahead of the bypass inputs.
set core_net [[$block findBTerm clk_core] getNet]
set core_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [lindex [$core_pin getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 2000}]
set ::divider_clock_pins {}
set ::divider_cells {}
set column 0
foreach clock {clk_half clk_qtr} {
  set mux_name [get_full_name [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
  set mux [$block findInst $mux_name]
  set path [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq $core_net} {
      lappend ::divider_clock_pins $iterm
      continue
    }
    # back through inverters to the register
    set net [$iterm getNet]
    set cells {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[$cell findITerm CLK] ne "NULL"} {
        lappend ::divider_clock_pins [$cell findITerm CLK]
        lappend path {*}$cells $cell
        break
      }
      if {![string match INV* [[$cell getMaster] getName]]} {
        break
      }
      lappend cells $cell
      set net [[$cell findITerm A] getNet]
    }
  }
  if {[llength $path] < 2} {
    error "clock tree: no divider register behind [$mux getName]"
  }

  # the divider stage is swapped to SLVT, which takes about 25 ps off the divided clocks
  set x [expr {$root_x - 3000 - 3000 * $column}]
  foreach cell $path {
    set fast [[ord::get_db] findMaster [string map {_75t_L _75t_SL} [[$cell getMaster] getName]]]
    if {$fast ne "NULL"} {
      $cell swapMaster $fast
    }
    $cell setLocation $x $root_y
    $cell setPlacementStatus PLACED
    puts "[$cell getName] placed beside the clk_core pin"
    set x [expr {$x - 1500}]
  }
  lappend ::divider_cells {*}$path
  incr column 2

  # a buffer beside the register takes the scan chain wire off the clock path
  set register [lindex $path end]
  set output [[$register findITerm QN] getNet]
  set far {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [lsearch $path [$iterm getInst]] < 0} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$register getName]_scanbuf"]
    set scan_net [odb::dbNet_create $block "[$output getName]_scan"]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $scan_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $scan_net
    }
    $buffer setLocation [expr {$x - 1500}] $root_y
    $buffer setPlacementStatus PLACED
  }
}
foreach iterm $::divider_clock_pins {
  $iterm disconnect
}
puts "[llength $::divider_clock_pins] divider clock pins held off the tree"

# small clock gates beside one of their register clusters (gate_trees.tcl builds their
# trees after the tree builder), in the kit's ICGx5 that drives those trees (an ICGx3 gave
# up to 160 ps of slew on them at the global route's estimate)
source $::env(FLOW_DIR)/gate_clusters.tcl
set ::placed_gates {}
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $inst]
  if {[llength $sinks] == 0 || [llength $sinks] > $::gate_tree_limit} {
    continue
  }
  $inst swapMaster $gate_master
  $inst setLocation {*}[gate_place $sinks [llength $::placed_gates]]
  $inst setPlacementStatus PLACED
  lappend ::placed_gates $inst
}
puts "[llength $::placed_gates] small clock gates placed beside one of their register clusters"

# the tree builder moves the driver of a clock net towards its sinks, so the moved cells
# are held in place until the tree is built
detailed_placement
foreach cell [concat $::divider_cells $::placed_gates] {
  $cell setPlacementStatus FIRM
}

# sh_clk is fed from a clk_half leaf once the tree is built. Until then the port is off the
# clock net, and its generated clock, a second clock on that net (CTS-0114), is deleted.
delete_generated_clock [get_clocks sh_clk]
set port [$block findBTerm sh_clk]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  set buffer [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
    puts "sh_clk port buffer [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    break
  }
}
$port disconnect
odb::dbNet_destroy $port_net
