# run through ORFS (make report-timing); TIMING_DB names another database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(TIMING_DB)] && $::env(TIMING_DB) ne ""} {
  read_db $::env(TIMING_DB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack at the %s corner: %.1f ps" $check $corner [get_property $path slack]]
  }
}
report_tns -digits 1

# worst setup slack for each pair of clocks at the slow corner
set clocks [get_clocks {clk_core clk_half clk_qtr sh_clk clk_ring}]
foreach from $clocks {
  foreach to $clocks {
    set path [find_timing_paths -from $from -to $to -corner slow -path_delay max]
    if {[llength $path]} {
      puts [format "setup %-9s -> %-9s %8.1f ps" [get_name $from] [get_name $to] [get_property [lindex $path 0] slack]]
    }
  }
}

report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1

# functional view: test controls held at 0 as in the func mode of sign-off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts [format "functional: worst %s slack at the %s corner: %.1f ps" $check $corner [get_property $path slack]]
  }
}
report_tns -digits 1
foreach from $clocks {
  foreach to $clocks {
    set path [find_timing_paths -from $from -to $to -corner slow -path_delay max]
    if {[llength $path]} {
      puts [format "functional: setup %-9s -> %-9s %8.1f ps" [get_name $from] [get_name $to] [get_property [lindex $path 0] slack]]
    }
  }
}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
