# Pins in the spine order of flow/spine_order.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Ports of each edge in order
# A bus name stands for all its bits, least significant first.
set buses [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $port -> name index]} {
    dict lappend buses $name [list $index $port]
  } else {
    dict lappend buses $port [list 0 $port]
  }
}
set order [dict create south {} west {}]
set spine [open $::env(SPINE_ORDER)]
while {[gets $spine line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set names [lassign $line edge group]
  foreach name $names {
    if {![dict exists $buses $name]} { error "spine order: no port $name" }
    foreach bit [lsort -integer -index 0 [dict get $buses $name]] { dict lappend order $edge [lindex $bit 1] }
  }
}
close $spine

# South edge
# Pins are spread evenly over the core's width and snapped to their layer's track.
set ports [dict get $order south]
set left [expr {double([$core xMin]) / $dbu + 2.0}]
set right [expr {double([$core xMax]) / $dbu - 2.0}]
set step [expr {($right - $left) / ([llength $ports] - 1)}]
set tracks {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
set index 0
foreach port $ports {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  lassign [dict get $tracks $layer] offset pitch width
  set x [expr {$left + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list $x 0.2] -pin_size [list $width 0.4] -force_to_die_boundary
  incr index
}

# West edge
# Pins are spread over the rows below the macro row, which is as tall as the
# tallest macro.
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight])}] }
}
set ports [dict get $order west]
set bottom [expr {double([$core yMin]) / $dbu + 2.0}]
set top [expr {double([$core yMax] - $macro_height) / $dbu - 4.0}]
set step [expr {($top - $bottom) / ([llength $ports] - 1)}]
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set index 0
foreach port $ports {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  lassign [dict get $tracks $layer] offset pitch width
  set y [expr {$bottom + $index * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list 0.2 $y] -pin_size [list 0.4 $width] -force_to_die_boundary
  incr index
}
