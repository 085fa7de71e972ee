# Clock gate arcs without their scan condition

# The kit makes each clock gate's falling CLK to GCLK arc conditional on
# (ENA) + (!ENA * SE). With scan_en held at 1 that condition is constant, and
# OpenSTA then disables the gate's unconditional rising arc as well, so no
# register behind a gate is clocked in shift. This writes a copy of a Liberty
# file with the condition taken off the GCLK timing groups of every ICG cell and
# returns the number of groups changed.
proc gate_arcs_unconditional {source target} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set removed 0
  set depth 0
  set cell ""
  set gclk_depth -1
  set timing_depth -1
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set cell $name
    }
    if {[string match ICG* $cell] && [regexp {^\s*pin\s*\(\s*"?GCLK"?\s*\)} $line]} {
      set gclk_depth $depth
    }
    if {$gclk_depth >= 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
    }
    if {$timing_depth >= 0 && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
      continue
    }
    lappend kept $line
    incr depth [expr {[regexp -all "\\{" $line] - [regexp -all "\\}" $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
    if {$gclk_depth >= 0 && $depth <= $gclk_depth} {
      set gclk_depth -1
    }
  }
  if {$removed == 0} {
    error "no conditional clock gate arc found in [file tail $source]"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  return $removed
}

# The same for the sequential libraries of every corner in CORNERS, whose lists
# (SLOW_LIB_FILES and so on) then name the copies in folder
proc gate_arcs_in_corner_libraries {folder} {
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    set libraries {}
    foreach library $::env($key) {
      if {[string match *_SEQ_* [file tail $library]]} {
        set derived $folder/gate_arcs_[file tail $library]
        puts "[gate_arcs_unconditional $library $derived] clock gate arcs made unconditional in [file tail $library]"
        set library $derived
      }
      lappend libraries $library
    }
    set ::env($key) $libraries
  }
}
