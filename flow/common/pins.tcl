# Each line of a pin-order file is: edge, layers (comma separated, taken in turn), port
# or bus range. Pins go along each edge in the order written, west to east on the south
# and north edges, south to north on the west and east edges.
proc read_pin_order {file} {
  set order {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    lassign $line edge layers port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order $edge [list "$base\[$bit\]" [split $layers ,]]
      }
    } else {
      dict lappend order $edge [list $port [split $layers ,]]
    }
  }
  close $channel
  return $order
}

# Track pattern of a layer across the edge, as the database holds it: origin, step, count.
proc edge_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set pattern [expr {$edge in {south north} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  return [list [expr {$origin / $units}] [expr {$step / $units}] $count]
}

# Nearest free track to a place, outside the keep-away spans of that layer.
proc free_track {tracks place used keep_away} {
  lassign $tracks origin step count
  set center [expr {round(($place - $origin) / $step)}]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach index [list [expr {$center + $offset}] [expr {$center - $offset}]] {
      if {$index < 0 || $index >= $count || [dict exists $used $index]} continue
      set track [expr {$origin + $index * $step}]
      set clear 1
      foreach span $keep_away {
        if {$track > [lindex $span 0] && $track < [lindex $span 1]} { set clear 0; break }
      }
      if {$clear} { return [list $index $track] }
    }
  }
  error "no free track near $place"
}

# Pins of each edge spread evenly over the span [from, to] of that edge (microns), each on
# the nearest free track of its layer. keep_away: {layer {{lo hi} ..}} spans to avoid.
proc place_ordered_pins {file spans depth {keep_away {}}} {
  set die [[ord::get_db_block] getDieArea]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set die_box [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  set groups {}
  dict for {edge pins} [read_pin_order $file] {
    foreach pin $pins { dict lappend groups [list $edge [lindex $pin 1]] $pin }
  }
  # Pins that share an edge and a layer list are spread over the edge's whole span.
  set used {}
  dict for {group pins} $groups {
    set edge [lindex $group 0]
    lassign [dict get $spans $edge] from to
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach pin $pins {
      lassign $pin name layers
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set away [expr {[dict exists $keep_away $layer] ? [dict get $keep_away $layer] : {}}]
      set taken [expr {[dict exists $used "$edge $layer"] ? [dict get $used "$edge $layer"] : {}}]
      lassign [free_track [edge_tracks $layer $edge] [expr {$from + $index * $step}] $taken $away] track place
      dict set used "$edge $layer" $track 1
      set width [[[ord::get_db_tech] findLayer $layer] getWidth]
      set width [expr {$width / $units}]
      switch $edge {
        south { set location [list $place [expr {[lindex $die_box 1] + $depth / 2}]]; set size [list $width $depth] }
        north { set location [list $place [expr {[lindex $die_box 3] - $depth / 2}]]; set size [list $width $depth] }
        west  { set location [list [expr {[lindex $die_box 0] + $depth / 2}] $place]; set size [list $depth $width] }
        east  { set location [list [expr {[lindex $die_box 2] - $depth / 2}] $place]; set size [list $depth $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr index
    }
  }
}
