# Wire parasitics for placement, the tree and global routing

# The platform's layer figures come from a correlation on smaller designs. On
# run 33 the extracted routed wires carried 0.21 fF per um (median of the 19,182
# nets of 20 um or more, 0.213), against 0.173 fF per um in the platform's
# figures, and the 40 worst routed paths had 25% more net capacitance than global
# routing had estimated for the same cells. Global routing read +0.04 ps after its
# repair and the extracted route -124.7 ps. The platform's capacitance of every
# signal layer is therefore raised by 22%, and its resistance is kept. With this
# the same global route reads -77.4 ps (TNS -22.4 ns, against -22.1 ns routed).
set layer_capacitance_scale 1.22

source $::env(PLATFORM_DIR)/setRC.tcl
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle

set scaled 0
foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $platform_rc] {
  if {$layer in {M2 M3 M4 M5 M6 M7}} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $layer_capacitance_scale}]
    incr scaled
  }
}
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $platform_rc -> resistance capacitance]} {
  error "layer_rc: no signal wire figures in $::env(PLATFORM_DIR)/setRC.tcl"
}
set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $layer_capacitance_scale}]
if {$scaled != 6} {
  error "layer_rc: $scaled of the six signal layers M2 to M7 found in $::env(PLATFORM_DIR)/setRC.tcl"
}
