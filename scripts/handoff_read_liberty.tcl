# timing models read back: each one library with the block's cell, its clock inputs and
# its arcs, the same pins at every corner

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# the bits of the ports, without the buses that hold them
proc bits {names} {
  set buses [lmap name $names {expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : [continue]}}]
  return [lsort [lmap name $names {expr {$name in $buses ? [continue] : $name}}]]
}

set first {}
foreach model $::env(HANDOFF_MODELS) {
  read_liberty $model
  set file [open $model]
  regexp {library \((\S+)\)} [gets $file] -> library
  close $file
  set name $library
  set cell [get_lib_cells -quiet $name/ecb]
  if {$cell eq ""} {
    stop "no cell ecb in $model"
  }
  set pins {}
  set clocks {}
  foreach pin [get_lib_pins $name/ecb/*] {
    lappend pins [get_name $pin]
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  set pins [bits $pins]
  set arcs [llength [$cell timing_arc_sets]]
  if {![llength $clocks] || !$arcs} {
    stop "$model: [llength $clocks] clock pins, $arcs arcs"
  }
  if {$first eq ""} {
    set first $pins
  } elseif {$pins ne $first} {
    stop "$model has other pins than the first model"
  }
  puts "Liberty read back: $name, cell ecb, [llength $pins] pins, clocks [lsort $clocks], $arcs arcs"
}
