# ASAP7's scan flops have only QN, so a chain inverts at every stage, which the shift test
# allows for. Flops with an asynchronous reset have no scan twin and stay plain.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# Cells that drive nothing once a net was cut off, and the cells behind them.
proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend work [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Plain flops become scan flops; those whose names match keep_off (synchronizers) stay.
proc swap_scan_flops {enable_port keep_off} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[regexp $keep_off [$inst getName]]} continue
    # The twin has two more pins, which swapMaster refuses: the flop is made anew under
    # its own name, on its own nets.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Chains of equal length by location: columns of flops from west to east, each walked in
# bands of rows from south to north, turning at each band, so that a chain stays inside its
# column and each wire joins neighbours.
# Chains take the port bits from first on; with a list of members only those flops join.
proc stitch_scan_chains {chains first scan_in scan_out {members {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} continue
    if {[llength $members] && ![dict exists $members [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  # Bands of 20 rows: a chain crosses an empty stretch, such as a slice, once.
  set band_height [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start_flop [expr {$chain * $total / $chains}]
    set last_flop [expr {($chain + 1) * $total / $chains - 1}]
    set column [lsort -integer -index 2 [lrange $flops $start_flop $last_flop]]
    set bands {}
    foreach flop $column {
      dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set ordered {}
    set turn 0
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$turn % 2} { set row [lreverse $row] }
      lappend ordered {*}$row
      incr turn
    }
    set bit [expr {$first + $chain}]

    set previous [[$block findBTerm "$scan_in\[$bit\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in\[$bit\]"]
      [$block findBTerm "$scan_in\[$bit\]"] connect $previous
    }
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
    }
    set port [$block findBTerm "$scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { remove_dead_drivers $old }
    $port connect $previous
    lappend lengths [llength $ordered]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}

# Names of the registers that a clock drives, for chains of one domain.
proc clock_members {clock} {
  set members {}
  foreach register [all_registers -clock $clock -cells] {
    dict set members [[sta::sta_to_db_inst $register] getName] 1
  }
  return $members
}
