# CORNER FIGURES
# One line a corner and check, which the stage logs and the run records quote.
proc report_corner_figures {stage} {
  foreach corner $::flow_corners {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format slack_only -digits 1
      }
      # One line a path group: the worst of them stands for the corner.
      set slack none
      foreach line [split $text \n] {
        set value [lindex $line end]
        if {[llength $line] < 2 || ![string is double -strict $value]} continue
        if {$slack eq "none" || $value < $slack} { set slack $value }
      }
      puts "$stage $corner $check: worst slack $slack ps"
    }
  }
  with_output_to_variable setup { report_tns -max -digits 1 }
  with_output_to_variable hold { report_tns -min -digits 1 }
  puts "$stage setup: [string trim $setup] ps"
  puts "$stage hold: [string trim $hold] ps"
}

# CLOCK FIGURES
proc report_clock_figures {stage} {
  foreach corner $::flow_corners {
    puts "$stage $corner clock latency and skew:"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at the typical corner. The flow loads only the
# slow and fast corners, so it prints the slowest edges at the slow one.
proc report_clock_slew {corner} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_slews -scenes $corner $pin }
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> late]} { error "clock slew: no rising slew at [get_full_name $pin]" }
    lappend slews [list $late [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  puts "clock pin slew $corner: [llength $slews] pins, worst [join [lrange $slews 0 2] {, }] ps"
}

# LIMITS
proc report_limit_figures {stage} {
  puts "$stage limits:"
  report_check_types -max_slew -max_capacitance -max_fanout -digits 1
}

# MACRO CLOCK ARRIVALS
proc report_macro_clocks {masters pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach corner $::flow_corners {
      puts -nonewline "[$inst getName]/$pin $corner: "
      report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/$pin]
    }
  }
}

# PORT REGISTERS
# Arrivals at the clock pins of the registers on port paths, against the mean arrival that
# the port budgets count from, midway between early and late as the budgets take it. Clock
# gates and macros are no sinks of the tree.
proc port_registers {} {
  set found {}
  foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    with_output_to_variable text {
      report_checks -$side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format summary
    }
    foreach line [split $text \n] {
      if {![regexp {^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+-?[0-9.]+} $line -> start start_kind end end_kind]} continue
      set pin [expr {$side eq "from" ? $end : $start}]
      set kind [expr {$side eq "from" ? $end_kind : $start_kind}]
      if {$kind in {input output}} continue
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set cell [get_cells -of_objects [get_pins $pin]]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
      dict set found $name 1
    }
  }
  if {![dict size $found]} { error "port registers: no register found on a port path" }
  return [dict keys $found]
}

# Registers of other clocks are counted apart, since their arrivals do not compare with this
# clock's mean.
proc report_port_skew {clock} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set own {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    dict set own [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers {}
  set other 0
  foreach name [port_registers] {
    if {![dict exists $clock_pins $name]} { error "port registers: no clock pin found on $name" }
    if {[dict exists $own $name]} { lappend registers $name } else { incr other }
  }
  foreach corner $::flow_corners {
    set mean [mean_clock_arrival $clock $corner]
    set lowest 1e9
    set highest -1e9
    foreach name $registers {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 [dict get $clock_pins $name] }
      if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "port registers: no rising arrival at $name"
      }
      set arrival [expr {($early + $late) / 2.0 - $mean}]
      set lowest [expr {min($lowest, $arrival)}]
      set highest [expr {max($highest, $arrival)}]
    }
    puts [format "port registers %s: %d on %s (%d on other clocks), mean arrival %.1f ps, from %+.1f to %+.1f ps of it" \
      $corner [llength $registers] $clock $other $mean $lowest $highest]
  }
}

# BUFFER TREE
# Levels, cells and loads of the buffers and inverters behind a port, such as scan_en's tree.
proc report_buffer_tree {port} {
  set block [ord::get_db_block]
  set level 0
  set nets [list [[$block findBTerm $port] getNet]]
  set cells 0
  set sinks 0
  set most 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          incr cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          incr sinks
        }
      }
      set most [expr {max($most, $loads)}]
    }
    set nets $next
    if {[llength $nets]} { incr level }
  }
  puts "$port tree: $cells buffers and inverters in $level levels, $sinks sinks, at most $most loads a net"
}
