# run through ORFS with one corner loaded (make slack-table CORNER=slow MODE=func). REPORT_DB
# names the database and REPORT_SPEF its parasitics.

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
set mode [env_or REPORT_MODE ""]
set sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
if {$mode ni {func shift} || ![file exists $sdc]} {
  stop "no constraints for mode '$mode'"
}
set db [env_or REPORT_DB ""]
if {![file exists $db]} {
  stop "no database: REPORT_DB '$db'"
}
set spef [env_or REPORT_SPEF ""]
if {$spef ne "" && ![file exists $spef]} {
  stop "no parasitics for the $corner_name corner: $spef"
}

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

# in shift the multiplexers pass clk_core to the divided trees. A copy of clk_core at each
# multiplexer output, with the same uncertainty, names its tree in the table.
if {$mode eq "shift"} {
  # OpenSTA reads no uncertainty back, so clk_core's comes from the written constraints
  close [file tempfile written .sdc]
  write_sdc -no_timestamp $written
  set file [open $written]
  set constraints [read $file]
  close $file
  file delete $written
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) clk_core\n" $constraints -> uncertainty($side)]} {
      stop "no $side uncertainty on clk_core in $sdc"
    }
  }
  foreach {name multiplexer} {clk_half u_half_mux clk_qtr u_qtr_mux} {
    set root [get_pins -quiet u_clocks?${multiplexer}?u_mux/Y]
    if {[llength $root] != 1} {
      stop "no clock multiplexer $multiplexer"
    }
    create_generated_clock -name $name -source [get_ports clk_core] -master_clock clk_core \
      -combinational $root
    set_propagated_clock [get_clocks $name]
    set_clock_uncertainty -setup $uncertainty(setup) [get_clocks $name]
    set_clock_uncertainty -hold $uncertainty(hold) [get_clocks $name]
  }
}

foreach name $synchronous {
  if {[llength [get_clocks -quiet $name]] == 0} {
    stop "no clock $name in $mode mode"
  }
}

# worst path of each pair, read out at once because the next query ends its life
set worst {}
foreach {check side} {setup max hold min} {
  foreach launch $synchronous {
    foreach capture $synchronous {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        dict set worst $check $launch $capture {}
        continue
      }
      set path [lindex $paths 0]
      dict set worst $check $launch $capture [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts ""
puts "Paths from and to ports count under the clock of their input or output delay."
if {$mode eq "shift"} {
  puts "In shift, clk_half and clk_qtr name the divided trees, which carry clk_core through the bypass."
}
set rule [string repeat "[string repeat = 10]  " 4]
foreach check {setup hold} {
  puts ""
  puts "Worst $check slack (ps), $mode mode, $corner_name corner, [file tail $db], $source:"
  puts ""
  puts [string trimright $rule]
  puts [format "%-10s  %10s  %10s  %10s" launch {*}$synchronous]
  puts [string trimright $rule]
  foreach launch $synchronous {
    set row [format "%-10s" $launch]
    foreach capture $synchronous {
      set found [dict get $worst $check $launch $capture]
      append row [format "  %10s" [expr {[llength $found] ? [format %.1f [lindex $found 0]] : "none"}]]
    }
    puts $row
  }
  puts [string trimright $rule]
}

puts ""
foreach check {setup hold} {
  foreach launch $synchronous {
    foreach capture $synchronous {
      set found [dict get $worst $check $launch $capture]
      if {![llength $found]} {
        puts [format "%-5s %-8s -> %-8s no path" $check $launch $capture]
        continue
      }
      lassign $found slack start end
      puts [format "%-5s %-8s -> %-8s %8.1f  %s -> %s" $check $launch $capture $slack $start $end]
      if {$slack < 0} {
        fail [format "%s slack from %s to %s is %.1f ps" $check $launch $capture $slack]
      }
    }
  }
}

puts ""
if {[llength $failures]} {
  puts "slack table, $mode mode, $corner_name corner: [llength $failures] checks failed"
  exit 1
}
puts "slack table, $mode mode, $corner_name corner: pass"
