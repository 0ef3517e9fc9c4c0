# every macro has its pins on its west edge, so the west group is mirrored to face the
# allocator; each macro keeps a channel on its pin side for its registers

set channel_width 8.1
set north_share [expr {13.0 / 37.0}]
set west_group {u_rate u_occ0 u_occ1 u_led1}
set east_group {u_led2 u_occ2 u_led3 u_occ3}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# x on the site grid; y on rows that are also on the M4 track grid
set site_width 0.054
set row_grid 2.16

proc snap {value grid origin rounding} {
  return [expr {$origin + [tcl::mathfunc::$rounding [expr {($value - $origin) / $grid + 1e-6}]] * $grid}]
}

# the macro cell inside each wrapper, found by wrapper name and block class
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [regexp {^(u_[a-z]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
foreach wrapper [concat $west_group $east_group] {
  if {![dict exists $macros $wrapper]} {
    error "macro placement: no register file in $wrapper"
  }
}
if {[dict size $macros] != 8} {
  error "macro placement: [dict size $macros] register files found, eight expected"
}

set tallest 0.0
dict for {wrapper inst} $macros {
  set master [$inst getMaster]
  dict set width $wrapper [expr {double([$master getWidth]) / $dbu}]
  dict set height $wrapper [expr {double([$master getHeight]) / $dbu}]
  set tallest [expr {max($tallest, [dict get $height $wrapper])}]
}

# tops aligned, with 13/37 of the height beside the tallest macro left to the north band
set top [expr {$core_uy - $north_share * ($core_uy - $core_ly - $tallest)}]

# the groups flank a gap at the middle of the core that holds the allocator's transport
# registers, so the farthest macro stays within one transport stage of the allocator
set allocator_gap 40.0
set group_width 0.0
foreach wrapper $west_group {
  set group_width [expr {$group_width + [dict get $width $wrapper] + $channel_width}]
}
set middle [expr {($core_lx + $core_ux) / 2.0}]

# west group ending at the gap, pins east
set placements {}
set x [expr {$middle - $allocator_gap / 2.0 - $group_width}]
foreach wrapper $west_group {
  lappend placements $wrapper $x MY
  set x [expr {$x + [dict get $width $wrapper] + $channel_width}]
}

# east group starting at the gap, pins west
set x [expr {$middle + $allocator_gap / 2.0}]
foreach wrapper $east_group {
  set x [expr {$x + $channel_width}]
  lappend placements $wrapper $x R0
  set x [expr {$x + [dict get $width $wrapper]}]
}

foreach {wrapper x orientation} $placements {
  set inst [dict get $macros $wrapper]
  set x [snap $x $site_width $core_lx floor]
  set y [snap [expr {$top - [dict get $height $wrapper]}] $row_grid 0.0 round]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
