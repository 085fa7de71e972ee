# Three hold cells in a row on a func path, a bad input for the ECO prune round

# Run as an ORFS script (RUN_SCRIPT) on the shift round's output. The cells go on
# the D net of the passing endpoint with the least func setup slack in the func
# round's record, and none of them is a buffer of the shift round, so the prune
# round must stop with that endpoint worse than after the func round.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set handle [open $::env(OBJECTS_DIR)/eco_func_record.tcl]
set record [read $handle]
close $handle
set chosen ""
foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $record setup]] {
  if {$slack >= 0 && [string match */D $name] && [sta::find_pin $name] ne "NULL"} {
    set chosen $name
    break
  }
}
if {$chosen eq ""} {
  error "eco_func_slowed: no passing D pin in the func round's record"
}

set net [get_nets -of_objects [sta::find_pin $chosen]]
puts "Three hold cells on [get_full_name $net] into $chosen (func setup slack $slack ps)"
foreach index {1 2 3} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net -load_pins [list [sta::find_pin $chosen]] -buffer_name func_slowed_$index
  set net [get_nets -of_objects [sta::find_pin $chosen]]
}
detailed_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
