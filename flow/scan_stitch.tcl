set chain_count 8
set strip_width 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scan_enable.tcl

# the clock tree of a flop: follow its clock net back through clock gates to a port or a
# divider multiplexer
proc clock_tree {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {u_half_mux[./]u_mux$} [$inst getName]]} {
      return clk_half
    } elseif {[regexp {u_qtr_mux[./]u_mux$} [$inst getName]]} {
      return clk_qtr
    } elseif {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] comes from [$inst getName] ($master_name)"
    }
  }
}

# the flop that the QN net of a flop feeds directly or through one inverter or buffer
proc next_flops {inst} {
  set found {}
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master_name [[$load getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $load
    } elseif {[regexp {^(BUF|INV)} $master_name] && [$iterm isInputSignal]} {
      set through [[$load findITerm Y] getNet]
      foreach far [$through getITerms] {
        if {[string match SDFH* [[[$far getInst] getMaster] getName]] && [[$far getMTerm] getName] eq "D"} {
          lappend found [$far getInst]
        }
      }
    }
  }
  return $found
}

# clock gate clones
# A gate's registers lie where their data paths pull them, over a median of 114 um for the
# 128 local counts and up to 250 um for the window's gates, so one gate's tree spanned
# that distance. Each gate whose registers spread over more than gate_clone_span is cloned
# for every cluster of about gate_clone_size of them; a clone shares the gate's clock,
# enable and test enable, so its enable is timed as data to each clone. The chains below
# then visit each clone's registers in a run, so that a scan hop stays under one gate.
source $::env(FLOW_DIR)/gate_clusters.tcl
set gate_clone_size 8
set gate_clone_span 30.0
set clones 0
set cloned_gates 0
set gate_list {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gate_list $inst
  }
}
foreach gate $gate_list {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  # registers only; a register file's clock pin stays on the gate
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
      lappend points [center [$iterm getInst]]
    }
  }
  set n [llength $sinks]
  if {$n <= $gate_clone_size} {
    continue
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= $gate_clone_span} {
    continue
  }
  set k [expr {int(ceil($n / double($gate_clone_size)))}]
  lassign [cluster_points $points $k] assign centres
  # the gate keeps the first cluster that has members; every other cluster gets a clone
  set nets {}
  set kept 0
  for {set i 0} {$i < [llength $centres]} {incr i} {
    set centre [lindex $centres $i]
    if {$centre eq ""} {
      lappend nets ""
      continue
    }
    if {!$kept} {
      lappend nets $gated
      set kept 1
      continue
    }
    set name "[$gate getName]_clone$i"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$i"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    $clone setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $clone setPlacementStatus PLACED
    lappend nets $net
    incr clones
  }
  foreach iterm $sinks a $assign {
    set net [lindex $nets $a]
    if {$net ne $gated} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr cloned_gates
}
puts "clock gates cloned: $cloned_gates gates, $clones clones"

# scan flops by clock tree
set flops {clk_core {} clk_half {} clk_qtr {} clk_ring {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set tree [clock_tree [$inst findITerm CLK]]
    if {![dict exists $flops $tree]} {
      error "scan stitch: [$inst getName] is clocked from $tree"
    }
    dict lappend flops $tree $inst
  }
}

# a synchronizer's first stage is always followed by its second stage, so that it feeds
# nothing but the next flop and no chain ends on it
set second_stage {}
foreach tree [dict keys $flops] {
  foreach inst [dict get $flops $tree] {
    if {[regexp {[./]meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]} {
      set next [next_flops $inst]
      if {[llength $next] != 1} {
        error "scan stitch: synchronizer stage [$inst getName] feeds [llength $next] flops"
      }
      dict set second_stage $inst [lindex $next 0]
    }
  }
}

# the same order over runs of registers under one clock gate: runs by the serpentine
# order of their centres, and registers within a run in serpentine order
proc serpentine_runs {insts strip dbu} {
  set runs [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend runs [$net getName] $inst
    } else {
      dict lappend runs [$inst getName] $inst
    }
  }
  set keyed {}
  dict for {key members} $runs {
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set column [expr {int($x / ($strip * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[serpentine [lindex $item 2] $strip $dbu]
  }
  return $ordered
}

proc with_second_stages {insts second_stage} {
  set followers [dict values $second_stage]
  set sequence {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    lappend sequence $inst
    if {[dict exists $second_stage $inst]} {
      lappend sequence [dict get $second_stage $inst]
    }
  }
  return $sequence
}

# chains 0 to 7: clk_core flops first, then clk_half, then clk_qtr; a hop from clk_core
# into a divided tree is hold-safe in shift, where the divided trees are clocked early
# the divider registers are clocked from the root, ahead of every tree, and sign-off holds
# every register on a port path to the mean clock arrival, so neither may start or end a
# chain: they stand in the middle of chain 7, where the hop out of them into a tree's flop
# gets the insertion delay as hold delay from the shift-mode hold repair
set dividers {}
set core_flops {}
foreach inst [dict get $flops clk_core] {
  if {[regexp {^u_clocks[./](half|qtr)_div} [$inst getName]]} {
    lappend dividers $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $dividers] != 2} {
  error "scan stitch: [llength $dividers] divider registers found, 2 expected"
}
dict set flops clk_core $core_flops
set synchronous {}
foreach tree {clk_core clk_half clk_qtr} {
  lappend synchronous {*}[with_second_stages [serpentine_runs [dict get $flops $tree] $strip_width $dbu] $second_stage]
}
set ring [with_second_stages [serpentine [dict get $flops clk_ring] $strip_width $dbu] $second_stage]

# the two divider registers join chain 7 below, so the shares count them
set chains {}
set total [llength $synchronous]
set shared [expr {$total + [llength $dividers]}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {min($total, ($chain + 1) * $shared / $chain_count)}]
  while {$end < $total && [dict exists $second_stage [lindex $synchronous [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $synchronous $start [expr {$end - 1}]]
  set start $end
}

# the dividers go into the middle of chain 7, never between a synchronizer's two stages
set last [lindex $chains end]
set middle [expr {[llength $last] / 2}]
while {$middle > 0 && [dict exists $second_stage [lindex $last [expr {$middle - 1}]]]} {
  incr middle
}
if {$middle < 1 || $middle >= [llength $last]} {
  error "scan stitch: no place for the divider registers in chain [expr {$chain_count - 1}]"
}
set last [linsert $last $middle {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $dividers]]
lset chains end $last
lappend chains $ring

# SI from the previous flop's QN, so every hop inverts; chain 8 holds the clk_ring flops
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

set index 0
foreach chain $chains {
  set bterm [find_port $block "scan_in\[$index\]"]
  set previous [$bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
      $qn connect $previous
    }
  }

  set bterm [find_port $block "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $index: [llength $chain] flops"
  incr index
}

# scan enable tree for global placement; it is built again from the placed positions
# after global placement (scan_enable_tree.tcl)
scan_enable_tree_build $block [scan_enable_net $block] $scan_enable_placement_plan
