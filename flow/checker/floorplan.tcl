# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list $partition_core_x $partition_core_y \
    [expr {$partition_width - $partition_core_x}] [expr {$partition_height - $partition_core_y}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# MACROS
# A macro's x goes on the 0.054 um site, and its y puts its M4 pins on the
# M4 tracks (0.012 um offset, 0.048 um pitch) in the chosen orientation.
proc place_on_grid {instance x y orient} {
  set master [$instance getMaster]
  set pin_box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set x [expr {round([um $x] / 54.0) * 54}]
  set y [expr {round(([um $y] + $pin_y - 12) / 48.0) * 48 + 12 - $pin_y}]
  place_macro -macro_name [$instance getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -orientation $orient
}

set keep_out 2.16
set bank_width 33.25
set bank_height 84.0
set banks [find_macros fakeram7_256x256]
set context_store [find_macros fakeram7_64x256]
set queues [find_macros fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $context_store] != 1 || [llength $queues] != 8} {
  error "floorplan: expected 4 banks, 1 context store and 8 queues"
}

# Banks along the north edge, the west pair with pins east (R180) and the
# east pair with pins west (MX), so that banks 1 and 2 face one wide middle
# channel and banks 0 and 3 face a side channel each. The read data of a
# far bank then crosses one bank on M6 instead of two, which halves the
# horizontal demand over the inner banks. Address, enable and clock pins
# stay at the south end in both orientations.
set middle_channel 44.0
set side_channel [expr {($core_right - $core_left - 4 * $bank_width - $middle_channel) / 2}]
set bank_y [expr {$core_top - $bank_height}]
set bank_x [list $core_left [expr {$core_left + $bank_width + $side_channel}] \
  [expr {$core_right - 2 * $bank_width - $side_channel}] [expr {$core_right - $bank_width}]]
foreach bank $banks x $bank_x orient {R180 R180 MX MX} {
  place_on_grid $bank $x $bank_y $orient
}

# DENSITY LIMITS
# Global placement fills a bin to its target density (place_density, 0.6)
# times a partial blockage's limit, counting each cell with its padding. When
# the rows left free cannot hold the cells at that target, it raises the
# target for every bin (GPL-0302): to 0.77 in run 21d, whose channel and
# queue-band limits of 30% and 40% left too little room, so that the engine
# band filled to 77% of its padded rows (60 to 94% of the rows in cells at
# global route) while the channels and the queue band held 23% and 31%.
# Its detailed route stalled above 30,000 violations on M2 to M5. The limits
# below leave the free rows able to hold the cells at 0.6 (about 58% with
# padding), so that no bin is filled beyond 60%, the channels to 36% and the
# queue band to 48%.
#
# The placer would fill the channels with the crossbar's bank side, whose
# buses then cross the banks on M6, the only free horizontal layer there.
# A partial blockage keeps the channels lighter than the engine band and
# moves the rest into it, where every layer is free.
set channel_density 60
foreach {left right} [list [expr {$core_left + $bank_width}] [lindex $bank_x 1] \
    [expr {[lindex $bank_x 1] + $bank_width}] [lindex $bank_x 2] \
    [expr {[lindex $bank_x 2] + $bank_width}] [lindex $bank_x 3]] {
  create_blockage -region [list $left [expr {$bank_y + 6.0}] $right $core_top] -max_density $channel_density
}

# Context store at the west end of the engine band, pins east toward the engines.
set context_height 46.8
place_on_grid [lindex $context_store 0] $core_left [expr {$bank_y - $keep_out - $context_height}] MY

# Queues in pairs above the input registers, spread across the width so
# that the engine band between them stays open for the crossbar. Engine e
# serves streams e and e + 4; the pins face outward to the gather registers
# on either side. The west pair's keep-out meets the context store's, which
# leaves no sliver of rows between them. A band of 12 um under the queues
# instead of 8 um gave 3,638 overflows where 8 um gave 1,486 (runs 18 and
# 17), because the third pair's crowding then spread under it too.
set queue_width 8.36
set queue_y [expr {$core_bottom + 8.1}]
set core_middle [expr {($core_left + $core_right) / 2}]
foreach engine {0 1 2 3} shift {-78.0 -29.0 29.0 78.0} {
  set centre [expr {$core_middle + $shift}]
  place_on_grid [lindex $queues $engine] [expr {$centre - $queue_width}] $queue_y R0
  place_on_grid [lindex $queues [expr {$engine + 4}]] [expr {$centre + 0.2}] $queue_y MY
}

foreach instance [concat $banks $context_store $queues] {
  $instance setPlacementStatus FIRM
}

set queue_top [expr {$queue_y + 28.0}]

# TASK STATE
# Placement puts the task state's registers low in the queue band, where
# the gather wires cross the queue pairs, while the engines that read it lie
# higher. The band is held to 40% from x 60 to 205 um so that they move up
# into the engine band. With the band from x 105 um the crowding moved just
# west of it and setup at global route was -158.2 ps (run 21a); from x 60 um
# it was -74.8 ps with 17 overflows (run 21b). A placement region for them
# made global placement diverge (GPL-0305: the region's free area counted
# every macro).
create_blockage -region [list 60.0 $core_bottom 205.0 [expr {$queue_top + 1.4}]] -max_density 80

# Above the third queue pair the task state's registers, their read
# multiplexers and their gated subtrees meet the crossbar's east-west
# traffic: after ten passes run 27's route held 2,056 of its 2,153
# violations in x 150-170, y 40-60 um, where the global route's horizontal
# overflow also lies. The rows there are held to 70%.
create_blockage -region [list 145.0 [expr {$queue_top + 1.4}] 175.0 65.0] -max_density 70

# KEEP-OUTS
# A hard blockage round each macro leaves room for pin access and taps.
set chip [ord::get_db_block]
foreach instance [concat $banks $context_store $queues] {
  set box [$instance getBBox]
  set halo [um $keep_out]
  odb::dbBlockage_create $chip [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
suppress_message PPL 70
# Trace pins on the south edge in the fabric's order, under the top's pins.
proc place_pin_row {pins layer x y pitch size} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_pin_column {pins layer x y pitch size} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

place_pin_row [trace_pin_order] $trace_pin_layer $trace_pin_first 0 $trace_pin_pitch {0.024 0.192}

# Configuration, reports, status and scan on the west edge, with the clock
# and reset at its middle.
proc bus_bits {pattern} {
  return [lsort -dictionary [lmap bterm [get_ports $pattern] {get_full_name $bterm}]]
}
set south_group [concat [bus_bits scan_*] [bus_bits chk_*] [bus_bits rpt_*]]
set north_group [bus_bits cfg_*]
set pitch 0.384
set middle [expr {round(($partition_height / 2) / 0.048) * 0.048 + 0.012}]
place_pin_column [list clk rst] M4 0 $middle $pitch {0.192 0.024}
place_pin_column $south_group M4 0 [expr {$middle - $pitch * (1 + [llength $south_group])}] $pitch {0.192 0.024}
place_pin_column $north_group M4 0 [expr {$middle + 3 * $pitch}] $pitch {0.192 0.024}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $keep_out -halo_width_y $keep_out

# POWER GRID
# The partition is one domain on VDD_CHK. Its M7 straps are its supply pins.
add_global_connection -net VDD_CHK -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD_CHK -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um over the rows. At 2.7 um their M2 to M5 via stacks
# took an M3 track every 1.35 um: run 16's detailed route left 2,579 metal
# spacing violations to VSS on M3 beside them, and with the straps at
# 5.4 um the first pass of run 24 left 2,416 on M3 where the same flow with
# 2.7 um left 4,378 (57,264 violations in all against 66,544).
# Each M2 to M5 stack leaves a 0.09 um M3 pad under the strap's centre. The
# kit sizes M3 shapes to whole tracks (0.09 um covers three), so a pad
# centred on an M3 track (0.009 um offset, 0.036 um pitch) leaves the next
# track free at the minimum spacing of 0.018 um. With the centres off the
# tracks (VSS 3 nm, VDD_CHK 15 nm; spacing 0.072 um is not whole tracks),
# the next track lies 3 to 15 nm from a pad: the detailed route's last
# violations were there (run 41: one metal spacing from pass 20 to pass 42
# to a VDD_CHK pad at x 201.2 um; run 37's last at pass 30, a short to
# another). Both straps' centres now sit on M3 tracks, six tracks apart;
# pdngen's offset places the first strap's centre from the core's left
# edge, and the check after pdngen below fails on any pad off its track.
set m5_centre [expr {0.009 + round(($core_left + 0.3 - 0.009) / 0.036) * 0.036}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 \
  -offset [format %.3f [expr {$m5_centre - $core_left}]]
# M6 covers the banks too, because their M5 straps alone drop far too much
# over 84 um, but sparsely: the rest of M6 over the bank row carries the
# crossbar.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# The core's M5 straps stop at the banks' keep-out, 6.5 um above the last M6
# row, and the tree's buffers by the banks' clock pins sit on the rails
# there. One more M6 pair just under the keep-out feeds them: the drop
# estimate at signoff's power fell from 2.75 to 1.84 mV at those buffers
# on run 51's tree.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$bank_y - $keep_out - 1.1 - $core_bottom}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# QUEUE STRAPS
# Signoff's drop analysis draws a queue's whole current from the middle of
# its M4 rails, so every queue gets an M7 strap of each net beside that
# middle, full height like the other pins. Where a regular strap already
# covers the middle, the added pair goes on the side that puts its other
# net next to it. A pair's offset is the centre of its VSS strap.
set strap_width 0.544
set strap_step [expr {$strap_width + 0.192}]
set first_vss [expr {$core_left + 2.0}]
set dbu [$chip getDbUnitsPerMicron]
set index 0
foreach queue $queues {
  set box [$queue getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set vss [expr {$first_vss + round(($middle - $first_vss) / 10.8) * 10.8}]
  set vdd [expr {$vss + $strap_step}]
  if {abs($middle - $vdd) <= $strap_width / 2} {
    set vss [expr {$vdd + $strap_step}]
    set pair $vss
  } elseif {abs($middle - $vss) <= $strap_width / 2} {
    set vdd [expr {$vss - $strap_step}]
    set pair [expr {$vdd - $strap_step}]
  } else {
    set vss [expr {$middle - $strap_step / 2}]
    set vdd [expr {$vss + $strap_step}]
    set pair $vss
  }
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing 0.192 -pitch 10.8 -number_of_straps 1 \
    -offset [expr {$pair - $core_left}]

  # The queue's own grid has M5 under those two straps and every 1.5 um,
  # and M6 only every 5.4 um, because the wires that cross a queue pair
  # have no other horizontal layer. pdngen keeps each M6 strap between its
  # outer vias. The grid stops at the macro's sides, because the two queues
  # of a pair are 0.17 um apart.
  # pdngen takes -instances as regular expressions.
  set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} [$queue getName]]
  # Below the queue the halo is shorter than the keep-out: with the full
  # keep-out pdngen ended the core's M5 straps half a micron short of the
  # last rail, which was then fed only from beside the pair (3.4 mV on VSS
  # in the estimate, 2.8 mV with the straps reaching it).
  define_pdn_grid -name queue$index -macro -instances [list ^$pattern\$] -voltage_domains Core \
    -halo [list 0 1.0 0 $keep_out]
  add_pdn_stripe -grid queue$index -layer M5 -width 0.312 -spacing [expr {$strap_step - 0.312}] -pitch 1.5 \
    -offset [expr {fmod(min($vss, $vdd) - $left, 1.5)}] -starts_with [expr {$vss < $vdd ? "GROUND" : "POWER"}]
  add_pdn_stripe -grid queue$index -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.364
  # A queue's M4 rails are 96 nm high, and a full array of five cuts under
  # a 0.312 um strap leaves an M4 pad of 0.312 x 0.096 um. Where the
  # macro's own pin is not drawn, as in the top's GDS, that pad breaks
  # M4.W.3 (run 32t, 459 markers over the queues). Two cuts leave the
  # 0.104 x 0.024 um pad of the banks' vias.
  add_pdn_connect -grid queue$index -layers {M4 M5} -max_columns 2
  add_pdn_connect -grid queue$index -layers {M5 M6}
  add_pdn_connect -grid queue$index -layers {M6 M7} -cut_pitch {0.078 0.078}
  incr index
}

# The banks' and the context store's M4 rails join the M5 straps over them.
define_pdn_grid -name macros -macro -cells [list fakeram7_256x256 fakeram7_64x256] \
  -voltage_domains Core -halo [list $keep_out $keep_out $keep_out $keep_out]
add_pdn_connect -grid macros -layers {M4 M5}
# The banks and the context store keep M5 straps every 2.7 um of their own:
# their M4 rails reach the grid only through the M5 straps over them, and
# with the core's at 5.4 um the drop estimate rose from 0.30% to 0.44% on
# VDD_CHK, worst in the banks (run 24b's placement, make ir-checker); with
# these 0.35% (VSS 0.45%, worst beside the east side of queue 7).
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every M3 pad of the core grid's stacks is centred on an M3 track.
set pads 0
foreach net_name {VDD_CHK VSS} {
  foreach swire [[$chip findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M3"} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {([$wire xMax] - [$wire xMin]) % 2 || ($centre - 9) % 36} {
        error "floorplan: $net_name M3 pad at x [expr {$centre / 1000.0}] um is off the M3 tracks"
      }
      incr pads
    }
  }
}
if {$pads == 0} {
  error "floorplan: no M3 pads found under the M5 straps"
}
puts "floorplan: $pads M3 pads, all on M3 tracks"
