# Arcs of the block at its ports, measured on the loaded design as write_timing_model
# defines them: at an input, setup = data delay - capture clock latency + setup time and
# hold = capture clock latency - data delay + hold time, the data delay counted from the
# port; at an output, the latest arrival from the launching clock edge. Every clock is
# related to the input port that it comes from, so an arc of a divided clock is measured
# from the clk_core edge at which the divided clock rises or falls.

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# clock name to its source port, through the masters of the generated clocks
proc clock_ports {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set ports {}
  foreach {- name port} [regexp -all -inline {create_clock -name (\S+) -period \S+ \[get_ports (\S+)\]} $text] {
    dict set ports $name $port
  }
  set masters {}
  foreach line [split $text "\n"] {
    if {![regexp {^create_generated_clock -name (\S+)} $line -> name]} {
      continue
    }
    if {[regexp {\-master_clock (\S+)} $line -> master]} {
      dict set masters $name $master
    } elseif {[regexp {\-source \[get_ports (\S+)\]} $line -> port]} {
      dict for {clock source} $ports {
        if {$source eq $port} {
          dict set masters $name $clock
        }
      }
    }
  }
  dict for {name master} $masters {
    while {![dict exists $ports $master] && [dict exists $masters $master]} {
      set master [dict get $masters $master]
    }
    if {![dict exists $ports $master]} {
      stop "generated clock $name has no source port in $sdc"
    }
    dict set ports $name [dict get $ports $master]
  }
  return $ports
}

# the edge of the source port's clock at the time of an edge of a derived clock
proc port_edge {clock time} {
  global clock_port
  set master [get_clocks [dict get $clock_port [get_name $clock]]]
  set period [$master period]
  set phase [expr {fmod($time, $period)}]
  return [expr {abs($phase) < 1e-15 || abs($phase - $period) < 1e-15 ? "rising" : "falling"}]
}

proc edge_time {clock mark} {
  set waveform [$clock waveform]
  return [expr {$mark eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
}

proc keep_worst {name key rf value} {
  upvar #0 $name arcs
  if {![dict exists $arcs $key $rf] || $value > [dict get $arcs $key $rf]} {
    dict set arcs $key $rf $value
  }
}

# {port kind related} -> {rise ps fall ps}
proc measure_arcs {} {
  global clock_port
  set ::arcs {}
  set ::earliest {}
  set clock_sources [dict values $clock_port]

  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
      continue
    }
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
            -group_path_count 1000 -endpoint_path_count 1] {
          if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
            continue
          }
          set path [$end path]
          set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$check eq "setup"} {
            set value [expr {$data - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $data + [$end margin]}]
          }
          set capture [$end target_clk_edge]
          set clock [$capture clock]
          set key [list $name ${check}_[port_edge $clock [$capture time]] [dict get $clock_port [get_name $clock]]]
          keep_worst ::arcs $key $rf [ps $value]
        }
      }
    }
  }

  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} {
            continue
          }
          set clock [get_clocks $clock]
          set time [edge_time $clock $mark]
          set key [list $name [port_edge $clock $time]_edge [dict get $clock_port [get_name $clock]]]
          set value [ps [expr {[$path arrival] - $time}]]
          if {$side eq "max"} {
            keep_worst ::arcs $key $rf $value
          } elseif {![dict exists $::earliest $key $rf] || $value < [dict get $::earliest $key $rf]} {
            dict set ::earliest $key $rf $value
          }
        }
        $paths finish
      }
    }
  }
  return $::arcs
}

# pin -> {capacitance C groups {{type T related R tables {NAME {index I values V}}} ...}}
proc read_liberty_arcs {file_name} {
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin capacitance 0
      dict set pins $pin groups {}
      set group ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value] && $group eq ""} {
      dict set pins $pin capacitance $value
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set group [dict create type "" related "" tables {}]
    } elseif {$group ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> value]} {
      dict set group related $value
    } elseif {$group ne "" && [regexp {^\s*timing_type : (\S+);} $line -> value]} {
      dict set group type $value
    } elseif {$group ne "" && [regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]} {
      dict set group tables $table [dict create template $template index_1 {} values {}]
    } elseif {$group ne "" && [regexp {^\s*(index_1|values)\("([^"]*)"\);} $line -> field numbers]} {
      dict set group tables $table $field [lmap number [split $numbers ,] {string trim $number}]
    } elseif {$group ne "" && [regexp {^      \}} $line]} {
      dict with pins $pin {
        lappend groups $group
      }
      set group ""
    } elseif {[regexp {^    \}} $line]} {
      set pin ""
    }
  }
  return $pins
}

# a table's value at a load (fF), linear between its points and beyond its ends
proc table_value {table load} {
  set values [dict get $table values]
  set index [dict get $table index_1]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# {port kind related} -> {rise ps fall ps}, read from a written model
proc model_arcs {pins} {
  set arcs {}
  dict for {pin data} $pins {
    set load [expr {[dict get $data capacitance] + [external_load $pin]}]
    foreach group [dict get $data groups] {
      set type [dict get $group type]
      if {[string match *clock_tree_path $type]} {
        continue
      }
      set key [list $pin $type [dict get $group related]]
      foreach {rf table} {rise rise_constraint fall fall_constraint rise cell_rise fall cell_fall} {
        if {[dict exists $group tables $table]} {
          dict set arcs $key $rf [table_value [dict get $group tables $table] $load]
        }
      }
    }
  }
  return $arcs
}

proc external_load {pin} {
  set port [get_ports -quiet $pin]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    return 0
  }
  return [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}
