# SDFH has two pins more than DFFHQN, so odb cannot swap the master in place: each flop
# is recreated under its own name with its nets. SI is wired by the stitch after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# no other storage may stay outside the scan chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}
