# Outline from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flops count at their scan twin's area, because they are swapped in right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die
# Die and core are both 5:2 with the long side south. The margins (4 rows at
# south and north, 50 sites at west and east) keep that ratio, and a core height
# of an even number of rows puts every edge on the site grid.
set row 0.27
set margin_y [expr {4 * $row}]
set margin_x [expr {2.5 * $margin_y}]
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(START_UTILIZATION)}]
set core_height [expr {2 * $row * round(sqrt($core_target / 2.5) / (2 * $row))}]
set core_width [expr {2.5 * $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %s" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
