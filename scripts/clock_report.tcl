# run through ORFS with one corner loaded (make clock-report CORNER=slow). REPORT_DB names the
# database and REPORT_SPEF its parasitics.

set insertion_max {clk_core 350 clk_half 420 clk_qtr 420 sh_clk 420}
set skew_max 80
set synchronous {clk_core clk_half clk_qtr}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc stop {message} {
  puts "FAIL $message"
  exit 1
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# with several corners loaded a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, so each corner has a session of its own
if {[llength [env_or CORNERS ""]] != 1} {
  stop "one corner must be loaded (CORNERS), not '[env_or CORNERS ""]'"
}
set corner_name $::env(CORNERS)
set db [env_or REPORT_DB ""]
if {![file exists $db]} {
  stop "no database: REPORT_DB '$db'"
}
set spef [env_or REPORT_SPEF ""]
if {$spef ne "" && ![file exists $spef]} {
  stop "no parasitics for the $corner_name corner: $spef"
}
set sdc $::env(PROJECT_DIR)/constraints/func.sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
    return "$spef"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route estimate"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
parasitics $spef

# port budgets count from the built tree. A load set after the parasitics is timed wrongly
# until they are read again, so they are read twice.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set source [parasitics $spef]

# nominal arrivals, since the derates belong to the slack and not to the tree
unset_timing_derate

foreach name [concat $synchronous clk_ring sh_clk] {
  if {[llength [get_clocks -quiet $name]] == 0} {
    stop "$sdc defines no clock $name"
  }
}

# sinks are the register clock pins and every register file pin that a clock reaches, each
# under its own clocks. all_registers -clock would put the divided registers under clk_core too.
set falling [all_registers -clock_pins -fall_clock [all_clocks]]
if {[llength $falling]} {
  fail "[llength $falling] registers take a falling clock edge, which this report does not measure"
}
set pins [all_registers -clock_pins]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
# the divider registers are clocked from the root ahead of the tree and drive only the
# divided clocks and the scan-out port, so they stand outside clk_core's figures, as
# launch, as capture and in the pairs
set dividers {}
foreach name {clk_half clk_qtr} {
  foreach clock_source [get_property [get_clocks $name] sources] {
    foreach start [get_fanin -to $clock_source -flat -startpoints_only] {
      if {[lsearch -exact $pins $start] >= 0} {
        lappend dividers [get_full_name $start]
      }
    }
  }
}
puts "divider registers left out: [join [lsort -unique $dividers] {, }]"

set sinks {}
set unclocked 0
foreach pin $pins {
  if {[lsearch -exact $dividers [get_full_name $pin]] >= 0} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks] && [get_property $pin is_register_clock]} {
    incr unclocked
  }
  foreach clock $clocks {
    dict set sinks [get_name $clock] [get_full_name $pin] $pin
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins are reached by no clock"
}

set arrival {}
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrival $name]} {
    if {[llength [get_property $pin clocks]] != 1} {
      fail "$name is reached by [llength [get_property $pin clocks]] clocks"
    }
    dict set ::arrival $name [get_property $pin arrival_max_rise]
  }
  return [dict get $::arrival $name]
}

puts ""
puts "Clock insertion at the $corner_name corner, func mode, [file tail $db], $source (ps)"
puts [format "%-9s %6s %7s %7s %7s %6s %7s %13s" clock sinks min mean max skew target "largest leaf"]
foreach name [concat $synchronous sh_clk clk_ring] {
  if {$name eq "sh_clk"} {
    # the port carries both clk_half and the clock defined on it, with one arrival
    set times [list [get_property [sta::find_pin sh_clk] arrival_max_rise]]
    set leaf "port"
  } else {
    if {![dict exists $sinks $name]} {
      fail "$name reaches no register"
      continue
    }
    set times {}
    set nets {}
    foreach pin [dict values [dict get $sinks $name]] {
      lappend times [arrival $pin]
      dict incr nets [get_full_name [get_nets -of_objects $pin]]
    }
    set leaf [tcl::mathfunc::max {*}[dict values $nets]]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set target [expr {[dict exists $insertion_max $name] ? [dict get $insertion_max $name] : "-"}]
  puts [format "%-9s %6d %7.1f %7.1f %7.1f %6.1f %7s %13s" $name [llength $times] $low $mean $high $skew $target $leaf]
  if {$target ne "-" && $high > $target} {
    fail [format "%s insertion %.1f ps, above %d" $name $high $target]
  }
  if {$name ne "sh_clk" && $skew > $skew_max} {
    fail [format "%s skew %.1f ps, above %d" $name $skew $skew_max]
  }
}

# each crossing endpoint against every register of the launching clock in its fan-in
puts ""
puts "Skew across the synchronous clocks, capture minus launch, over every register pair that a path joins;"
puts "ports counts the output ports that the capturing clock times, which have no register pair (ps)"
puts [format "%-9s %-9s %6s %6s %7s %7s  %s" launch capture pairs ports min max "largest pair"]
foreach launch $synchronous {
  foreach capture $synchronous {
    if {$launch eq $capture} {
      continue
    }
    # a timing query ends the life of the path objects, so they are read out first
    set ends {}
    set ports 0
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$path is_output_delay]} {
        incr ports
      } elseif {[$path is_check] || [$path is_gated_clock]} {
        lappend ends [get_property $path endpoint] [get_property $path endpoint_clock_pin]
      } else {
        fail "[get_full_name [get_property $path endpoint]] has no capturing clock pin"
      }
    }
    set pairs 0
    set low ""
    set high ""
    foreach {endpoint capture_pin} $ends {
      # the scan hop into a divider register ends at the root, outside the trees
      if {[lsearch -exact $dividers [get_full_name $capture_pin]] >= 0} {
        continue
      }
      set capture_time [arrival $capture_pin]
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        if {![dict exists $sinks $launch [get_full_name $start]]} {
          continue
        }
        set skew [expr {$capture_time - [arrival $start]}]
        set pair "[get_full_name $start] -> [get_full_name $capture_pin]"
        if {$low eq "" || $skew < [lindex $low 0]} {
          set low [list $skew $pair]
        }
        if {$high eq "" || $skew > [lindex $high 0]} {
          set high [list $skew $pair]
        }
        incr pairs
      }
    }
    if {!$pairs} {
      puts [format "%-9s %-9s %6d %6d %7s %7s  %s" $launch $capture 0 $ports - - "no register pair"]
      continue
    }
    set extreme [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
    puts [format "%-9s %-9s %6d %6d %7.1f %7.1f  %s" $launch $capture $pairs $ports [lindex $low 0] [lindex $high 0] [lindex $extreme 1]]
    if {abs([lindex $extreme 0]) > $skew_max} {
      fail [format "skew from %s to %s %.1f ps, beyond %d" $launch $capture [lindex $extreme 0] $skew_max]
    }
  }
}

puts ""
if {[llength $failures]} {
  puts "clock report, $corner_name corner: [llength $failures] checks failed"
  exit 1
}
puts "clock report, $corner_name corner: pass"
