# Hold buffers at the failing pins
# The resizer's hold repair can stop on an endpoint that one buffer in front of
# its own pin would mend. On run 37's global route it spent 430 iterations and
# 390 buffers on a scan link (retry QN to beats_wait[0] SI, -8.4 ps at FF, 45 ps
# of skew between two leaves) without moving its slack, where one HB1xp67 at the
# SI pin gives +8.7 ps. Each endpoint still under the margin here gets up to
# three HB1xp67 in front of its pin, as long as the pin keeps the given setup
# slack. The caller gives the command that sets the new wires' parasitics and
# legalizes the new cells afterwards.

proc hold_buffers_at_pins {margin setup_floor parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }

  set count 0
  set mended 0
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    for {set added 0} {$added < 3} {incr added} {
      set hold [get_property [find_timing_paths -path_delay min -to $pin] slack]
      set setup [get_property [find_timing_paths -path_delay max -to $pin] slack]
      if {$hold >= $margin || $setup < $setup_floor} {
        break
      }
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $master hold_pin_buffer_$count]
      set new_net [odb::dbNet_create $block hold_pin_net_$count]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm connect $new_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
      {*}$parasitics
    }
    set hold [get_property [find_timing_paths -path_delay min -to $pin] slack]
    if {$hold >= $margin} {
      incr mended
    }
    puts [format "Hold buffers: %s at %.1f ps after %d" $name $hold $added]
  }
  puts "Hold buffers: $count HB1xp67 in front of [llength $pins] pins under $margin ps, $mended of them mended"
  return $count
}
