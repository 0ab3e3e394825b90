source flow/top/settings.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set slice $::env(FLOW_SLICE)
set out $::env(FLOW_FLAT)
set flat [info exists ::env(FLOW_TOP_NETLIST)]
set estimate [expr {[info exists ::env(FLOW_TOP_ESTIMATE)] && $::env(FLOW_TOP_ESTIMATE)}]
set ideal [expr {[info exists ::env(FLOW_IDEAL_CLOCKS)] && $::env(FLOW_IDEAL_CLOCKS)}]
set tag [expr {$flat ? "flat" : "alone"}][expr {$estimate ? "_estimate" : ""}][expr {$ideal ? "_ideal" : ""}]_$mode

# INPUTS
set files [list $slice/final.v $slice/final.spef]
if {$flat} { lappend files $::env(FLOW_TOP_NETLIST) $::env(FLOW_TOP_SPEF) }
set missing {}
foreach file $files {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { error "flat timing: missing [join $missing {, }]" }
if {$estimate} {
  puts "$tag: ESTIMATE, the top's parasitics are estimated from its layout before extraction ($::env(FLOW_TOP_SPEF))"
}
if {$ideal} {
  puts "$tag: IDEAL CLOCKS, the top has no clock tree yet, so no clock is propagated"
}

# LIBRARIES
# Liberty alone, without LEF, so that the slice's netlist links in place of its abstract.
set lib_dir $::env(FLOW_PLATFORM_DIR)/lib/NLDM
set lib_tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${lib_tag}_nldm_211120.lib.gz INVBUF_${vt}_${lib_tag}_nldm_220122.lib.gz \
    OA_${vt}_${lib_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${lib_tag}_nldm_211120.lib.gz SEQ_${vt}_${lib_tag}_nldm_220123.lib] {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
read_liberty -corner $corner $lib_dir/fakeram_256x64.lib

# NETLISTS AND PARASITICS
# Each copy of the slice takes the slice's own SPEF under its instance name.
read_verilog $slice/final.v
if {$flat} {
  read_verilog $::env(FLOW_TOP_NETLIST)
  link_design $design
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $slice_master} { lappend copies [get_full_name $cell] }
  }
  if {[llength $copies] != $slice_count} {
    error "flat timing: $slice_count copies of $slice_master expected, [llength $copies] found"
  }
  foreach copy $copies {
    read_spef -path $copy $slice/final.spef
  }
  read_spef $::env(FLOW_TOP_SPEF)
} else {
  set design $slice_master
  link_design $design
  set copies {""}
  read_spef $slice/final.spef
}

# PARASITICS
# Every driver that has loads and can switch must have parasitics, on both sides of a slice
# pin. Unused ports, unloaded outputs and tie cells have none, and do not count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially} $text -> partial]} {
  error "flat timing: no parasitic annotation report"
}
set lacking {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]} continue
    set net [get_nets -quiet -of_objects $pin]
    set least 2
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set least 1
  } else {
    lappend lacking $name
    continue
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < $least} continue
  lappend lacking $name
}
puts "$tag $corner parasitics: $bare drivers without, $partial in part, [llength $lacking] of them with switching loads"
if {[llength $lacking]} {
  error "flat timing: [llength $lacking] loaded drivers lack parasitics, such as [join [lrange $lacking 0 4] {, }]"
}

# CONSTRAINTS
# The mode's own constraints, as sign-off reads them. In the flat design the slice's derates
# on its typical-only macros are added, since only the top's constraints are read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/$design.sdc
if {!$ideal} { set_propagated_clock [all_clocks] }
if {$flat} {
  set derates 0
  set file [open constraints/$slice_master.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
      eval $line
      incr derates
    }
  }
  close $file
  if {!$derates} { error "flat timing: no macro derate found in the slice's constraints" }
}

# FIGURES
# In the flat design the port budgets count from the mean arrival over every register, the
# slices' included, where the top's own timing counts the top's registers alone.
set flow_corners [list $corner]
source flow/common/report.tcl
report_corner_figures $tag
if {!$ideal} {
  puts [format "%s %s clk mean arrival: %.1f ps" $tag $corner [mean_clock_arrival clk $corner]]
}

# SLICE PATHS
# Register-to-register hold with both ends in one copy of the slice compares with the slice
# timed alone. Paths through a copy's pins are those that its abstract stands for at the top.
proc worst_slack {args} {
  with_output_to_variable text { report_checks {*}$args -group_path_count 1 -format slack_only -digits 1 }
  set slack none
  foreach line [split $text \n] {
    set value [lindex $line end]
    if {[llength $line] < 2 || ![string is double -strict $value]} continue
    if {$slack eq "none" || $value < $slack} { set slack $value }
  }
  return $slack
}

set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
foreach copy $copies {
  set name [expr {$copy eq "" ? $design : $copy}]
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  set from {}
  set to {}
  foreach pin $clock_pins {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} { lappend from $pin }
  }
  foreach pin $data_pins {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} { lappend to $pin }
  }
  set slack [worst_slack -path_delay min -from $from -to $to]
  if {$slack eq "none"} { error "flat timing: no hold path inside $name" }
  puts "$tag $corner hold inside $name: worst slack $slack ps"
  report_checks -path_delay min -from $from -to $to -format full_clock_expanded -digits 1 \
    > $out/${tag}_${corner}_inside_[regsub -all {\W+} $name _].rpt
  if {$copy eq ""} continue
  set pins [get_pins [string map {[ \\[ ] \\]} $copy]/*]
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack -path_delay $delay -through $pins]
    if {$slack eq "none"} { error "flat timing: no $check path through the pins of $name" }
    puts "$tag $corner $check through $name pins: worst slack $slack ps"
  }
}

# PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/${tag}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/${tag}_${corner}_hold.rpt
