read_db $::env(SCAN_DB)

# taps, fillers and decaps have no signal pin and no model
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan netlist: $removed physical cells left out"

# Verilog gives nets and instances one name space; the scan enable buffers share
# their names with their output nets
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "scan netlist: $renamed nets renamed"

write_verilog $::env(SCAN_NETLIST)
