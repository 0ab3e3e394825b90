set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set view $::env(FLOW_VIEW)
if {$view ni {timing constraints}} { error "handoff: view $view is neither timing nor constraints" }
# The constraints pick their reference register over the corners that the final stage times.
set flow_corners [expr {$view eq "timing" ? [list $::env(FLOW_CORNER)] : {slow fast}}]
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
set out $::env(FLOW_HANDOFF)
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1

# TIMING VIEW
# The view leaves the port driver out, since write_timing_model would count it into every arc.
if {$view eq "timing"} {
  set corner $::env(FLOW_CORNER)
  set ::env(HARQ_NO_DRIVERS) 1
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them, port driver included, with the port budgets
# written against the register that the helper picks in this layout. write_sdc names the first
# corner's library in set_driving_cell, so that name is taken out: the driver must bind to the
# library of whichever corner the file is read at.
if {$view eq "constraints"} {
  set mode $::env(FLOW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  set file $out/${design}_$mode.sdc
  write_sdc -digits 4 $file.written
  set stream [open $file.written]
  set text [read $stream]
  close $stream
  set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  if {!$count} { error "handoff: no set_driving_cell with a library in $file.written" }
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  file delete $file.written
  puts "handoff: $file, $count port drivers unbound from their library"
}
