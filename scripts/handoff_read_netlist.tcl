# netlist read back and linked with the kit's cells and the macros' Liberty; then the
# timing models of every corner, whose ports must be the netlist's

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# the bits of the ports, without the buses that hold them
proc bits {names} {
  set buses [lmap name $names {expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : [continue]}}]
  return [lsort [lmap name $names {expr {$name in $buses ? [continue] : $name}}]]
}

suppress_message STA 1212
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ecb
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set cells [llength [get_cells *]]
if {!$cells} {
  stop "no instances in $::env(HANDOFF_NETLIST)"
}
puts "netlist read back: ecb linked, $cells instances, [llength $ports] ports, [llength [get_cells -filter {ref_name =~ fakeregfile*}]] macros"

foreach model $::env(HANDOFF_MODELS) {
  read_liberty $model
  set file [open $model]
  regexp {library \((\S+)\)} [gets $file] -> library
  close $file
  set cell [get_lib_cells -quiet $library/ecb]
  if {$cell eq ""} {
    stop "no cell ecb in $model"
  }
  set pins [bits [lmap pin [get_lib_pins -quiet $library/ecb/*] {get_name $pin}]]
  if {$pins ne $ports} {
    stop "the ports of ecb in $model differ from the netlist's ([llength $pins] against [llength $ports])"
  }
  puts "model [file tail $model]: ports agree with the netlist"
}
