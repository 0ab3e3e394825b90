set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
read_sdc constraints/$design.sdc
estimate_parasitics -placement

# FAILING ENDS
# One line for each end that misses setup, with the worst path to it: where its time goes
# (logic, buffers, wire), how far it runs and the best wire that the router could give it.
set failing $build/${stage}_failing.tsv
report_failing_paths -format tsv -bits -file $failing

# UNITS
# An end belongs to the unit of its register: the first part of its name, or the slice port
# for g_slice[s].u_port. A clock gate that synthesis made has no unit in its name and is given
# that of the registers that it clocks. An output port is its own unit.
set block [ord::get_db_block]
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_slice\[\d+\]\.u_\w+|u_\w+)} $name -> unit]} { return $unit }
  if {[regexp {^clockgate} $name]} {
    set gate [[ord::get_db_block] findInst $name]
    if {$gate ne "NULL"} {
      set units {}
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { dict incr units [unit_of [[$load getInst] getName]] }
      }
      set best ""
      dict for {unit count} $units {
        if {$best eq "" || $count > [dict get $units $best]} { set best $unit }
      }
      return "$best gates"
    }
  }
  return "port [regsub {\[.*$} $name {}]"
}

set input [open $failing]
set columns [split [gets $input] "\t"]
set summary {}
while {[gets $input line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [split $line "\t"] {list $column $value}]]]
  set end [dict get $row end]
  set unit [unit_of [regsub {/[^/]*$} $end {}]]
  set slack [dict get $row slack]
  dict update summary $unit entry {
    if {![info exists entry]} { set entry [dict create ends 0 tns 0.0 worst $row] }
    dict incr entry ends
    dict set entry tns [expr {[dict get $entry tns] + $slack}]
    if {$slack < [dict get $entry worst slack]} { dict set entry worst $row }
  }
}
close $input

set output [open $build/${stage}_units.txt w]
puts $output [format "%-24s %9s %7s %10s  %s" unit "worst ps" ends "TNS ns" "worst path: start, end, logic/buffer/wire ps, distance um"]
set order [lsort -real -index 0 [lmap unit [dict keys $summary] {list [dict get $summary $unit worst slack] $unit}]]
foreach item $order {
  set unit [lindex $item 1]
  set entry [dict get $summary $unit]
  set worst [dict get $entry worst]
  puts $output [format "%-24s %9.1f %7d %10.1f  %s -> %s, %s/%s/%s, %s" $unit [dict get $worst slack] \
    [dict get $entry ends] [expr {[dict get $entry tns] / 1000.0}] [dict get $worst start] [dict get $worst end] \
    [dict get $worst logic] [dict get $worst buffer] [dict get $worst wire] [dict get $worst distance]]
}
close $output
