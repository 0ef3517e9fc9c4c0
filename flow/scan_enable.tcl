# Placement order and the scan enable tree, shared by the scan stitch (global placement
# without pins) and the rebuild of the enable tree after global placement.

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: strips of strip_width from west to east, alternately up and down
proc serpentine {insts strip dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {int($x / ($strip * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Scan enable tree: buffering for slew alone strings the 15,000 SE pins on one chain of
# buffers 40 deep, so each level of buffers serves compact runs of the serpentine order.
# A plan is a list of {loads master strip} for each level, from the leaves up.
#
# The scan stitch builds the tree from the positions before global placement, which then
# moves the registers: on the fourth routed layout a first-level buffer's 32 loads spread
# over a median of 51.5 um and up to 134.8 um (half perimeter of the placed database), and
# sign-off found 35 SE pins up to 385.7 ps at SS (320 ps allowed). The tree is therefore
# built again after global placement, from the placed positions, with 16 loads a buffer.
set scan_enable_placement_plan {{32 BUFx4_ASAP7_75t_L 5.0} {24 BUFx8_ASAP7_75t_L 40.0}}
set scan_enable_placed_plan {{16 BUFx4_ASAP7_75t_L 5.0} {24 BUFx8_ASAP7_75t_L 40.0}}

proc scan_enable_net {block} {
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "scan enable tree: no port scan_en"
  }
  return [$bterm getNet]
}

# a buffer for a group of loads, at their mean position
proc add_buffer {block master name loads} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# builds the tree under the loads of net and returns the number of buffers on each level
proc scan_enable_tree_build {block net plan} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loads [$iterm getInst] $iterm
    }
  }
  if {[dict size $loads] == 0} {
    error "scan enable tree: net [$net getName] has no loads"
  }
  set level 0
  set counts {}
  foreach step $plan {
    lassign $step group_size master_name strip
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "scan enable tree: no cell $master_name"
    }
    incr level
    set inputs {}
    set ordered [serpentine [dict keys $loads] $strip $dbu]
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
      set group {}
      foreach inst [lrange $ordered $first [expr {$first + $group_size - 1}]] {
        lappend group [dict get $loads $inst]
      }
      lappend inputs [add_buffer $block $master "scan_enable_${level}_[llength $inputs]" $group]
    }
    set loads {}
    foreach iterm $inputs {
      dict set loads [$iterm getInst] $iterm
    }
    puts "scan enable level $level: [llength $inputs] buffers of $master_name, up to $group_size loads"
    lappend counts [llength $inputs]
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
  return $counts
}

# removes the tree's buffers and nets, puts their loads back on the net that fed the
# tree's top level, and returns that net
proc scan_enable_tree_remove {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_enable_[0-9]+_[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 0} {
    error "scan enable tree: no buffers scan_enable_* to rebuild"
  }
  set top ""
  set loads {}
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    if {![regexp {^scan_enable_[0-9]+_[0-9]+$} [$input getName]]} {
      if {$top ne "" && $top ne $input} {
        error "scan enable tree: top buffers on two nets, [$top getName] and [$input getName]"
      }
      set top $input
    }
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^scan_enable_[0-9]+_[0-9]+$} [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
  }
  if {$top eq ""} {
    error "scan enable tree: no top buffer"
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect $top
  }
  puts "scan enable tree: [llength $buffers] buffers removed, [llength $loads] loads back on [$top getName]"
  return $top
}

# half perimeter of each net of the first level, in um: median and largest
proc scan_enable_spread {block} {
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![string match scan_enable_1_* [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend spans [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  }
  set spans [lsort -real $spans]
  return [list [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]
}
