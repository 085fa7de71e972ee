# Power grid: M1/M2 rails, M5/M6 straps, M7 to M9 mesh with the block's supply pins

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Via stacks on the M3 tracks
# Each M5 strap lands a via stack from M2 to M5 on the rails of its net. Its M3
# pads are 90 nm wide around the strap's centre, with three V2 cuts 36 nm apart,
# the M3 track pitch. With the centre on an M3 track the cuts sit on tracks and
# a wire on the second track beside the pad is 18 nm from it, the kit's
# spacing. Off the tracks, one side comes closer: the channel strap at x =
# 235.836 um (9 nm off) left 9 nm between its pad and a wire on the next track
# but one, where run 37's router left an M3 spacing to VSS and the GDS broke
# M3.S.1, and the straps at the regular offsets (3 nm off) left 15 nm on one
# side, so that track was lost beside every stack. Every M5 strap centre is
# therefore moved to the nearest M3 track. pdngen's -offset is the distance
# from the core's left edge to the strap's centre.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m3_x [$m3_grid getGridX]
set m3_origin [lindex $m3_x 0]
set m3_pitch [expr {[lindex $m3_x 1] - [lindex $m3_x 0]}]
proc on_m3_track {offset} {
  set x [expr {round(($::core_left + $offset) * $::dbu)}]
  set track [expr {$::m3_origin + round(double($x - $::m3_origin) / $::m3_pitch) * $::m3_pitch}]
  return [format %.4f [expr {double($track) / $::dbu - $::core_left}]]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 straps alternate VDD and VSS every 5.4 um, so each net has a strap every
# 10.8 um. Each M5 strap lands a via stack from M2 to M5 on every rail of its net,
# and with the kit's pairs every 5.4 um those stacks held 37% of run 21's router
# violations in 17% of the core (M2 shorts and end-of-line keep-outs, M3 spacing,
# V3 cut spacing). Single straps halve the stacks and leave routing room on both
# sides of each. M6 keeps the kit's pairs, which feed the macros: with single M6
# straps every 10.8 um as well, the drop at the macros doubled (24.6 mV on VDD).
# Rebuilt on run 21's routed database and solved as sign-off solves it, this grid
# with the channel straps below drops 2.09% on VDD and 1.88% on VSS, against 1.63%
# and 1.76% with the kit's pairs.
# The pitch of 10.8 um is 300 M3 tracks, so every strap of a net keeps its track.
add_pdn_stripe -grid core -layer M5 -nets VDD -width 0.12 -pitch 10.8 -offset [on_m3_track 0.3]
add_pdn_stripe -grid core -layer M5 -nets VSS -width 0.12 -pitch 10.8 -offset [on_m3_track 5.7]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 straps at 9.6 um, twice as many as M9's. With both at 19.2 um the macro row read
# up to 21.0 mV on VSS (3.005%, run 13). M8 carries no signals, and M7 straps at half
# the pitch took 12% of M7's routing resources and overflowed global routing (run 17).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0

# Straps in the macro channels
# A channel between macros (a pin channel or the gap between the buffer and tag
# macros) can fall between two straps of one net, and its cells are then fed only
# along their rails: 5.9% of drop on VDD in the gap at x = 230 um without these
# straps (and with single M6 straps). Each channel gets one strap of each net at
# its thirds.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set spans [lsort -real -index 0 $spans]
set channel_straps 0
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  set x0 [expr {[lindex $west 1] + 1.0}]
  set x1 [expr {[lindex $east 0] - 1.0}]
  puts [format "Power grid: channel from %.2f to %.2f um" $x0 $x1]
  if {$x1 - $x0 < 3.0} continue
  foreach net {VDD VSS} third {1 2} {
    set offset [expr {$x0 + $third * ($x1 - $x0) / 3.0 - $core_left}]
    add_pdn_stripe -grid core -layer M5 -nets $net -width 0.12 -pitch 10.8 -number_of_straps 1 -offset [on_m3_track $offset]
  }
  incr channel_straps
}
puts "Power grid: straps of each net in $channel_straps macro channels"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing above M6, so these get a cut pitch.
# The V6.S.1-2-3 markers of runs 13 and 19 all lie on signal vias, none at these
# arrays, and a pitch of 0.34 by 0.08 um (run 19) only took cuts out of the grid.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros' supply pins are M4 stripes across their width. M5 straps at a
# finer pitch cross every stripe and join the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
