# Macro row along the north edge
# Each macro has its pins on its left edge (M4), so macros go in facing pairs,
# MY on the west and R0 on the east, around a shared pin channel. The nine
# buffer macros sit above the boundary between the wdata_ and ltx_ pins, the
# tag macros in the north-east above ltx_ and lrx_.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]

# Macros by kind
set buffers {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend buffers [$inst getName] }
    fakeregfile_64x64  { lappend tags [$inst getName] }
  }
}
set buffers [lsort -dictionary $buffers]
set tags [lsort -dictionary $tags]
if {[llength $buffers] != 9 || [llength $tags] < 3} {
  error "macro row: found [llength $buffers] buffer and [llength $tags] tag macros"
}

# Units of the row, west to east
# The byte-enable macro (last by name) stands alone in the middle, between the
# beat 0 and beat 1 data macros, since every read uses it.
set buffer_units [list [lrange $buffers 0 1] [lrange $buffers 2 3] [lrange $buffers 8 8] \
  [lrange $buffers 4 5] [lrange $buffers 6 7]]
set tag_units {}
for {set index 0} {$index < [llength $tags]} {incr index 2} {
  lappend tag_units [lrange $tags $index [expr {$index + 1}]]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc units_width {units} {
  upvar channel channel gap gap
  set width [expr {-$gap}]
  foreach unit $units {
    foreach name $unit { set width [expr {$width + [macro_width $name]}] }
    set width [expr {$width + $channel + $gap}]
  }
  return $width
}

# Places the units from x = left and returns the pin channels as {x1 x2}.
proc place_units {units left} {
  upvar channel channel gap gap core_top core_top dbu dbu core core
  set channels {}
  set x $left
  foreach unit $units {
    lassign $unit west east
    set inst [[ord::get_db_block] findInst $west]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {double([$core yMin]) / $dbu + floor(($core_top - $height - double([$core yMin]) / $dbu) / 0.27) * 0.27}]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    set x [expr {$x + [macro_width $west]}]
    lappend channels [list $x [expr {$x + $channel}] $y]
    set x [expr {$x + $channel}]
    if {$east ne ""} {
      place_macro -macro_name $east -location [list $x $y] -orientation R0
      set x [expr {$x + [macro_width $east]}]
    }
    set x [expr {$x + $gap}]
  }
  return $channels
}

# Pin segment boundaries on the south edge
proc pin_x {pattern side} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [lindex [$bterm getFirstPinLocation] 1]
    }
  }
  return [expr {double([tcl::mathfunc::$side {*}$found]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set wdata_ltx [expr {([pin_x wdata_* max] + [pin_x ltx_* min]) / 2}]

# Tag macros flush with the east edge, buffer macros centred on the
# wdata_/ltx_ boundary as far as the tag macros and the west edge allow
set tag_left [expr {$core_right - [units_width $tag_units]}]
set buffer_width [units_width $buffer_units]
set buffer_left [expr {$wdata_ltx - $buffer_width / 2}]
set buffer_left [expr {min($buffer_left, $tag_left - $gap - $buffer_width)}]
set buffer_left [expr {max($buffer_left, $core_left)}]
set channels [concat [place_units $buffer_units $buffer_left] [place_units $tag_units $tag_left]]
puts [format "Macro row: buffers from %.2f um, tags from %.2f um, wdata_/ltx_ boundary at %.2f um" \
  $buffer_left $tag_left $wdata_ltx]

# Pin channels
# A soft blockage keeps general logic out of each channel during global
# placement, and the legalizer may still put the pins' buffers and ties there.
foreach channel_box $channels {
  lassign $channel_box x1 x2 y
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [$core yMax]]
  $blockage setSoft
}
