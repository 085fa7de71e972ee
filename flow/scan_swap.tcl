# Every flop becomes a scan flop
# SDFH keeps the flop's QN and adds SI and SE. SE goes to scan_en at once, and
# SI is stitched after global placement (flow/scan_stitch.tcl).

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Any other sequential cell would escape the chains.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "Scan swap: $swapped flops"
