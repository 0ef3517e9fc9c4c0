set block [ord::get_db_block]
set tree_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# a new buffer drives every input on the net
proc drive_loads {net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# whether a clock net hangs from a root net through tree buffers alone
proc on_tree {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc nearest_leaf {root x y} {
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] flop_x flop_y
      lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
    }
  }
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {$net ne "NULL" && [on_tree $net $root]} {
      return $net
    }
  }
  error "no flop on the tree of [$root getName] near $x $y"
}

proc mux_of {clock} {
  set name [get_full_name [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
  return [[ord::get_db_block] findInst $name]
}

# buffers below a net in breadth-first order
proc buffers_below {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $cell
          lappend nets $output
        }
      }
    }
  }
  return $buffers
}

# tree builder's delay chains
# They balance against arrivals that the tree builder cannot see behind the divided clocks,
# and overshoot where one chain drives several gates, so they are taken out; the latency
# is balanced by measurement further down.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "clock tree: $removed delay buffers of the tree builder removed"

# root buffer at the clk_core pin, also clocking the dividers and the bypass inputs
set core_net [[$block findBTerm clk_core] getNet]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 1000}]
set root_net [drive_loads $core_net $tree_buffer clkbuf_root_clk_core $root_x $root_y]
foreach iterm $::divider_clock_pins {
  $iterm connect $root_net
}
foreach cell [concat $::divider_cells $::placed_gates] {
  $cell setPlacementStatus PLACED
}

# a buffer beside each test multiplexer drives its divided tree
# The divided registers are few and spread along the south band, and some of their leaves
# had 180 ps of slew at the slow corner, so tree buffers with a long wire are upsized.
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach clock {clk_half clk_qtr} {
  set mux [mux_of $clock]
  lassign [$mux getLocation] x y
  set divided_root [drive_loads [[$mux findITerm Y] getNet] $tree_buffer clkbuf_root_$clock $x [expr {$y - 1000}]]
  set upsized 0
  foreach inst [buffers_below $divided_root] {
    set box [[[$inst findITerm Y] getNet] getTermBBox]
    if {[string match clkbuf_* [$inst getName]] && [$box dx] + [$box dy] > 40 * [$block getDbUnitsPerMicron]} {
      $inst swapMaster $strong
      incr upsized
    }
  }
  puts "clock tree: $upsized buffers of the $clock tree upsized"
}

# register file clock pins: each register file has a buffer of its own beside its clock
# pins, a sibling of the nearest leaf of its tree. Hung on that leaf itself, the two pins
# of 25 fF each gave the leaf 361 ps of slew at the slow corner (placement parasitics).
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set macro_nets [dict create]
foreach {iterm root} $::macro_clock_pins {
  if {$root eq $core_net} {
    set root $root_net
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set macro [$iterm getInst]
  set key "[$macro getName] [$root getName]"
  if {![dict exists $macro_nets $key]} {
    set leaf [[[nearest_leaf $root $x $y] getFirstOutput] getInst]
    set name clkbuf_macro_[dict size $macro_nets]
    set buffer [odb::dbInst_create $block $macro_master $name]
    $buffer setSourceType TIMING
    $buffer setLocation [expr {[[$macro getBBox] xMin] - 2000}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    dict set macro_nets $key $net
  }
  $iterm connect [dict get $macro_nets $key]
}
puts "clock tree: [dict size $macro_nets] register file clock buffers"

# sh_clk port buffer on the nearest clk_half leaf
set port [$block findBTerm sh_clk]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + 1000}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_port_sh_clk]
$buffer setSourceType TIMING
$buffer setLocation $port_x $port_y
$buffer setPlacementStatus PLACED
set port_net [odb::dbNet_create $block sh_clk]
$port_net setSigType CLOCK
[$buffer findITerm A] connect [nearest_leaf [[[mux_of clk_half] findITerm Y] getNet] $port_x $port_y]
[$buffer findITerm Y] connect $port_net
$port connect $port_net

# own trees below the small clock gates
if {[catch {source $::env(FLOW_DIR)/gate_trees.tcl} message]} {
  puts $::errorInfo
  error $message
}

# Long nets inside the tree (between buffers, clock gates and the tree builder's dummy
# loads) get a buffer for each part of about 60 um. The tree builder
# drove twelve leaves of the gate tree over 128 x 60 um from one buffer, with 215 ps of
# slew at the slow corner (placement parasitics) and 480 ps on the first routed layout.
set split_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set split 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [input_loads $net]
  set inner 1
  foreach iterm $loads {
    if {![regexp {^(BUF|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {!$inner || [llength $loads] < 4 || $span <= 100.0} {
    continue
  }
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y]
  }
  lassign [cluster_points $points [expr {int(ceil($span / 60.0))}]] assign centres
  set outputs {}
  foreach centre $centres {
    if {$centre eq ""} {
      lappend outputs ""
      continue
    }
    set name clkbuf_split_$split
    incr split
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setSourceType TIMING
    $buffer setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend outputs [list $buffer $output]
  }
  foreach iterm $loads a $assign {
    $iterm disconnect
    $iterm connect [lindex [lindex $outputs $a] 1]
  }
  foreach entry $outputs {
    if {$entry ne ""} {
      [[lindex $entry 0] findITerm A] connect $net
    }
  }
  puts "clock tree: [$net getName] ([llength $loads] loads over [format %.0f $span] um) split in [llength $centres]"
}
detailed_placement

# a clock gate far from the root of its own tree is moved beside it and upsized
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [[lindex $loads 0] getLocation] root_x root_y
  if {abs($gate_x - $root_x) + abs($gate_y - $root_y) > 20 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $root_x [expr {$root_y + 270}]
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    incr moved
  }
}
puts "clock tree: $moved clock gates moved beside the root of their tree"

# latency balancing
# Every group of registers below one clock gate, one leaf of a register tree or one divided
# root gets a chain of small buffers at its top, until its latest arrival at the slow
# corner meets the latest group without a chain. Each chain changes the load on the tree
# above it, so the chains are legalized, measured and corrected over a few passes.
estimate_parasitics -placement
source $::env(FLOW_DIR)/tree_balance.tcl

source $::env(FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -placement

# hold is repaired in sessions of one corner each: with both corners loaded, a divided
# clock takes the slow corner's latency up to its divider at the fast corner too, and
# repair chased hold that no single corner has
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
