set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

proc span {from to width} {
  return [format "%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

proc bus {prefix width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "${prefix}\[$bit\]"
  }
  return $names
}

# north
set_io_pin_constraint -region top:[span 0.05 0.45 $die_width] -group -order \
  -pin_names [concat nq_occ_valid nq_occ_ready [bus nq_occ_data 128]]
set_io_pin_constraint -region top:[span 0.480 0.494 $die_width] -pin_names rst_core_n
set_io_pin_constraint -region top:[span 0.497 0.503 $die_width] -pin_names clk_core
set_io_pin_constraint -region top:[span 0.506 0.520 $die_width] -pin_names nc_qtr_phase
set_io_pin_constraint -region top:[span 0.53 0.73 $die_width] -group -order \
  -pin_names [concat nc_pause_valid nc_pause_ready [bus nc_pause_data 64]]
set_io_pin_constraint -region top:[span 0.75 0.95 $die_width] -group -order \
  -pin_names [concat nc_gnt_valid nc_gnt_ready [bus nc_gnt_data 32]]

# south
set_io_pin_constraint -region bottom:[span 0.03 0.47 $die_width] -group -order \
  -pin_names [concat sh_rx_valid sh_rx_ready [bus sh_rx_flit 256]]
set_io_pin_constraint -region bottom:[span 0.497 0.503 $die_width] -pin_names sh_clk
set_io_pin_constraint -region bottom:[span 0.53 0.97 $die_width] -group -order \
  -pin_names [concat sh_tx_valid sh_tx_ready [bus sh_tx_flit 256]]

# ring, test controls and scan chains; each chain's ports go to the side edge nearer
# to its first and last flop
set west [concat rw_valid rw_ready [bus rw_data 16] clk_ring rst_ring_n scan_en scan_mode]
set east [concat re_valid re_ready [bus re_data 16]]
for {set chain 0} {$chain < 9} {incr chain} {
  set x 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 - $middle}]
    }
  }
  if {$x < 0} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
