# Outline held from RTL freeze

# The die and core come from the Floorplan settings (DIE_AREA and CORE_AREA), the
# figures that 52% starting utilization gave the frozen netlist. They no longer
# follow the netlist, so RTL changes after the freeze cannot move the outline; this
# hook only reports the start utilization that the current netlist gives.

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

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %s" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
