# MACRO CLOCK PINS
# Each macro is clocked ahead of its registers by a planned offset, so the
# 21 macro clock pins leave the net for the build and join the tree after it.
set chip [ord::get_db_block]
set macro_clock_pins {}
foreach instance [$chip getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
# Placement leaves the clock gates up to 180 um from the registers they
# feed, and a gate's registers may spread over the whole width (an input
# register's bits lie over their pins, across every byte lane), which puts
# long leaf wires along the congested queue band. A gate whose registers
# span more than 40 um is copied, and each gate moves to the centre of its
# registers, where its subtree starts. Along the longer side a new copy
# starts every 40 um and at every gap over 15 um between registers, so
# that no copy clocks registers on both sides of a bank: on run 51's tree
# seven configuration write registers on both sides of bank 1 arrived 86
# ps after the port registers' mean, against a limit of 55.6 ps.
set gate_span_um 40.0
set gate_gap_um 15.0
set gate_copies 0
foreach instance [$chip getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]]} continue
  set net [[$instance findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list {*}[iterm_centre $iterm] $iterm]
  }
  if {![llength $sinks]} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  if {max($width, $height) <= [um $gate_span_um]} {
    set groups [list $sinks]
  } else {
    set groups {}
    set group {}
    foreach sink [lsort -integer -index $axis $sinks] {
      set position [lindex $sink $axis]
      if {[llength $group] && ($position - $start > [um $gate_span_um] || $position - $previous > [um $gate_gap_um])} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start $position
      }
      lappend group $sink
      set previous $position
    }
    lappend groups $group
  }
  for {set part 0} {$part < [llength $groups]} {incr part} {
    set group [lindex $groups $part]
    set gate $instance
    if {$part > 0} {
      set gate [odb::dbInst_create $chip [$instance getMaster] "[$instance getName]_part$part"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$instance findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $chip "[$net getName]_part$part"]
      $part_net setSigType [$net getSigType]
      [$gate findITerm GCLK] connect $part_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr gate_copies
    }
    set gx [lmap sink $group {lindex $sink 0}]
    set gy [lmap sink $group {lindex $sink 1}]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$gx] / double([llength $gx]))}] \
      [expr {round([tcl::mathop::+ {*}$gy] / double([llength $gy]))}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock: $gate_copies clock gate copies for registers spread over more than $gate_span_um um"
legalize

# SCAN ORDER
# Placement stitched the chains in bands regardless of clock gates, and a
# shift path from one gate's registers to another's crosses two subtrees.
# Such hops were 3,802 of the 4,013 shift paths that missed hold at FF
# before repair on this tree, so the chains are stitched again with each
# gate's registers together: groups in bands by their centre, and the
# registers of a group in bands as well.
source [file join $flow_root lib scan.tcl]

proc band_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / [um $band])}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 2]]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set scan_band 10.0
set groups [dict create]
foreach flop [scan_flops] {
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set group_items {}
dict for {name flops} $groups {
  set members [band_order [lmap flop $flops {list {*}[$flop getLocation] $flop}] $scan_band]
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  lappend group_items [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
}
set ordered [concat {*}[band_order $group_items $scan_band]]
set chain_count 6
set total [llength $ordered]
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [chain_input_net "scan_in\[$k\]"]
  foreach flop [lrange $ordered [expr {$total * $k / $chain_count}] [expr {$total * ($k + 1) / $chain_count - 1}]] {
    set shift [$flop findITerm SI]
    set old [$shift getNet]
    $shift disconnect
    $shift connect $previous
    remove_dangling $old
    set previous [[$flop findITerm QN] getNet]
  }
  set output [chain_output_term "scan_out\[$k\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  remove_dangling $old
}
puts "clock: chains 0 to [expr {$chain_count - 1}] stitched again over [dict size $groups] clock groups, $total registers"

# TREE
set_wire_rc -clock -layer M5

# The builder characterizes its buffers up to Liberty's 320 ps unless told
# otherwise, so it is held to 50 ps. At 60 ps the routed tree of run 54
# reached 69.3 ps at SS on trunk inputs, over the SDC's 65 ps clock-path
# limit, and 60.6 ps at TT on seven register clock pins.
# Leaves of 30 registers within 15 um on BUFx8 keep the branch loads small.
# Without non-default rules on the tree: on a congested block the global
# router otherwise drops them one net at a time, with a full round of
# rip-up each.
configure_cts_characterization -max_slew 50e-12
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 15 \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none

# PORT BUFFER
# The clk port lies on the west edge beside bank 0, about 36 um from the
# nearest row. A buffer there keeps the port's driver off the long wire
# to the root.
set port [$chip findBTerm clk]
set port_net [$port getNet]
set root_net [odb::dbNet_create $chip clknet_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set clock_port_buffer [odb::dbInst_create $chip [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_port]
[$clock_port_buffer findITerm A] connect $port_net
[$clock_port_buffer findITerm Y] connect $root_net
set port_box [$port getBBox]
set core [$chip getCoreArea]
$clock_port_buffer setLocation [expr {max([$core xMin], min([$port_box xMin], [$core xMax] - [um 2]))}] \
  [expr {max([$core yMin], min([$port_box yMin], [$core yMax] - [um 2]))}]
$clock_port_buffer setPlacementStatus PLACED

# LONG WIRES
# Small gated groups spread over up to 150 um get no buffers of their own
# from the builder. Every unbuffered tree wire over 60 um is split.
repair_clock_nets -max_wire_length 60

# GATED SUBTREES
# The builder builds the subtree under each clock gate as a small H-tree
# of its root buffer: a gate of 12 registers gets a BUFx16f that drives
# two more BUFx16f of six registers each, placed at the centre of the
# registers they drive. A register file gated by words lays each word's
# bits across the datapath, so the words' subtrees share one centre: in run
# 26's tree stage one 10 um bin above the second queue pair held 61 clock
# gates and 83 tree buffers, and run 24b's route ended with all but 42 of
# its 3,227 violations in such bins. Each cell of a gated subtree (the gate
# and its buffers, the deepest first) therefore moves to the place of one
# of the registers it clocks, near the centre of what it drives but away
# from the clock cells already moved there. Then each buffer takes the
# smallest size, and sizes step up where a pin it drives reads over the
# target slew at SS (placement estimates); the gate steps up the same way.
set subtree_slew_ps 50.0
set subtree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set spread_bin_um 5.0
set spread_cost_um 4.0                  ;# distance that 1 um2 of clock cells in a bin weighs

proc driven_loads {instance output} {
  set loads {}
  set net [[$instance findITerm $output] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_tree_buffer {instance} {
  return [string match BUFx* [[$instance getMaster] getName]]
}

# Buffers below a net, parents ahead of their children.
proc subtree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    if {![is_tree_buffer $instance]} continue
    set output [[$instance findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend buffers $instance {*}[subtree_buffers $output]
  }
  return $buffers
}

# Registers (and other sinks) below a cell of the subtree.
proc subtree_sinks {instance output} {
  set sinks {}
  foreach load [driven_loads $instance $output] {
    if {[is_tree_buffer $load]} {
      lappend sinks {*}[subtree_sinks $load Y]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc instance_centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spread_bin {x y} {
  set size [um $::spread_bin_um]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc spread_cell {instance output} {
  set loads [driven_loads $instance $output]
  set sinks [subtree_sinks $instance $output]
  if {![llength $loads] || ![llength $sinks]} return
  set cx 0.0
  set cy 0.0
  foreach load $loads {
    lassign [instance_centre $load] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]
  set master [$instance getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / [um 1] / [um 1]}]
  set best ""
  set best_cost 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set key [spread_bin $x $y]
    set load [expr {[dict exists $::spread_load $key] ? [dict get $::spread_load $key] : 0.0}]
    set cost [expr {(abs($x - $cx) + abs($y - $cy)) / double([um 1]) + $::spread_cost_um * $load}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $x $y $key]
      set best_cost $cost
    }
  }
  lassign $best x y key
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  dict set ::spread_load $key [expr {([dict exists $::spread_load $key] ? [dict get $::spread_load $key] : 0.0) + $area}]
}

set subtree_gates {}
set subtree_buffer_list {}
set spread_load [dict create]
foreach instance [$chip getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]]} continue
  set net [[$instance findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lappend subtree_gates $instance
  set buffers [subtree_buffers $net]
  lappend subtree_buffer_list {*}$buffers
}
# Deepest buffers first over the whole block, so that every gate's leaves
# settle before any root or gate.
proc buffer_depth {instance} {
  set depth 0
  while {1} {
    set driver [[[$instance findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set instance [$driver getInst]
    if {![is_tree_buffer $instance]} break
    incr depth
  }
  return $depth
}
set by_depth {}
foreach buffer $subtree_buffer_list {
  lappend by_depth [list [buffer_depth $buffer] $buffer]
}
foreach item [lsort -integer -decreasing -index 0 $by_depth] {
  spread_cell [lindex $item 1] Y
}
foreach gate $subtree_gates {
  spread_cell $gate GCLK
}
set spread_worst 0.0
dict for {key load} $spread_load {
  set spread_worst [expr {max($spread_worst, $load)}]
}
puts [format "clock: %d gates and %d subtree buffers moved onto their registers, at most %.1f um2 in a %.0f um bin" \
  [llength $subtree_gates] [llength $subtree_buffer_list] $spread_worst $spread_bin_um]

proc load_slew {instance output} {
  set worst 0.0
  foreach iterm [[[$instance findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc step_up {instance sizes} {
  set index [lsearch -exact $sizes [[$instance getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return 0
  }
  replace_cell [$instance getName] [lindex $sizes [expr {$index + 1}]]
  return 1
}

set subtree_area_before 0
foreach buffer $subtree_buffer_list {
  set master [$buffer getMaster]
  set subtree_area_before [expr {$subtree_area_before + [$master getWidth] * [$master getHeight]}]
  replace_cell [$buffer getName] [lindex $subtree_sizes 0]
}
set_propagated_clock [all_clocks]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set stepped 0
  foreach buffer $subtree_buffer_list {
    if {[load_slew $buffer Y] > $subtree_slew_ps} {
      incr stepped [step_up $buffer $subtree_sizes]
    }
  }
  foreach gate $subtree_gates {
    if {[load_slew $gate GCLK] > $subtree_slew_ps} {
      incr stepped [step_up $gate $gate_sizes]
    }
  }
  puts "clock: subtree sizing round $round, $stepped cells one size up"
  if {$stepped == 0} break
}
set subtree_area_after 0
set subtree_counts [dict create]
foreach buffer $subtree_buffer_list {
  set master [$buffer getMaster]
  set subtree_area_after [expr {$subtree_area_after + [$master getWidth] * [$master getHeight]}]
  dict incr subtree_counts [$master getName]
}
puts [format "clock: %d buffers under %d gates, %.1f um2 -> %.1f um2: %s" [llength $subtree_buffer_list] \
  [llength $subtree_gates] [expr {$subtree_area_before / double([um 1]) / [um 1]}] \
  [expr {$subtree_area_after / double([um 1]) / [um 1]}] $subtree_counts]
legalize

# MACROS AHEAD OF THEIR REGISTERS
# A macro input needs 50 ps of hold. The earliest register output comes
# 29 ps after its clock at FF, so each macro clock pin gets its own BUFx8,
# fed from the ungated tree where it puts the pin 50 ps ahead of the mean
# register arrival at FF (about 90 ps at SS).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_offset_ps 50.0
set macro_buffer_ps 30.0                ;# BUFx8 into one macro clock pin at FF
set tap_radius_um 60.0

proc tree_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set instance [$iterm getInst]
      if {![string match BUFx* [[$instance getMaster] getName]]} continue
      set output [[$instance findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend taps [list $instance $output]
    }
  }
  return $taps
}

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[sta::is_clock $pin] && [string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_min_rise]
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set target [expr {$register_arrival - $macro_offset_ps - $macro_buffer_ps}]
puts [format "clock: mean register arrival %.1f ps at FF" $register_arrival]

set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set taps_by_root [dict create]
set index 0
foreach pin $macro_clock_pins {
  lassign $pin iterm root
  set root_name [$root getName]
  if {![dict exists $taps_by_root $root_name]} {
    dict set taps_by_root $root_name [tree_taps $root]
  }
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_cost 0
  foreach tap [dict get $taps_by_root $root_name] {
    set box [[lindex $tap 0] getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([um 1])}]
    if {$distance > $tap_radius_um} continue
    set arrival [get_property [get_pins [[lindex $tap 0] getName]/Y] arrival_min_rise]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "clock: no tree buffer within $tap_radius_um um of [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $chip $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $chip clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
legalize

estimate_parasitics -placement
foreach pin $macro_clock_pins {
  set iterm [lindex $pin 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "clock: %s %.1f ps ahead at FF" $name [expr {$register_arrival - [get_property [get_pins $name] arrival_min_rise]}]]
}

# PORT REGISTERS
# The trace inputs' minimum delay of zero counts from the mean register
# arrival, so their registers must be clocked no later than that mean. The
# south edge lies far from the root, and in run 18 the tree put them up to
# 120 ps late, which cost about 2,000 hold buffers at the tree stage. The
# clock gate of each group of input registers moves up the tree, one
# buffer at a time, until the group's mean arrival at FF is no later than
# the registers' mean.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers fed by a trace input, through buffers only.
proc port_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[string match BUF* $master]} {
      lappend registers {*}[port_registers [[$instance findITerm Y] getNet]]
    } elseif {[string match *DF* $master]} {
      lappend registers $instance
    }
  }
  return $registers
}

set port_groups [dict create]
foreach bterm [$chip getBTerms] {
  if {![regexp {^trc[0-7]_(data\[[0-9]+\]|valid)$} [$bterm getName]]} continue
  foreach register [port_registers [$bterm getNet]] {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set clock_pin [get_pins "[$register getName]/CLK"]
    dict set port_groups [[$driver getInst] getName] [get_full_name $clock_pin] $clock_pin
  }
}
puts "clock: [dict size $port_groups] clock gates of trace input registers"

# A gate that moves up hangs on a net of the upper tree, up to 80 um from
# its driver, and that branch took the net's far pins to 87 ps of slew at
# SS (run 25's tree stage, two gates at the south edge). A gate that lands
# more than 20 um from its new driver is therefore fed by a BUFx12 of its
# own beside that driver, and that buffer moves up in later rounds.
set feed_distance_um 20.0
set feed_buffers [dict create]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set worst 0.0
  dict for {gate_name pins} $port_groups {
    set late [expr {[mean_arrival [dict values $pins]] - $register_arrival}]
    set worst [expr {max($worst, $late)}]
    if {$late <= 0.0} continue
    set gate [$chip findInst $gate_name]
    if {[dict exists $feed_buffers $gate_name]} {
      set feed [dict get $feed_buffers $gate_name]
      set clock_in [$feed findITerm A]
    } else {
      set feed ""
      set clock_in [$gate findITerm CLK]
    }
    set driver [[$clock_in getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [$parent getBTerms]]} continue
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL"} continue
    lassign [iterm_centre $parent_driver] px py
    $clock_in disconnect
    $clock_in connect $parent
    if {$feed ne ""} {
      $feed setLocation $px $py
    } else {
      lassign [iterm_centre [$gate findITerm CLK]] gx gy
      if {(abs($gx - $px) + abs($gy - $py)) > [um $feed_distance_um]} {
        set feed [odb::dbInst_create $chip $feed_master "clkbuf_feed_[dict size $feed_buffers]"]
        set feed_net [odb::dbNet_create $chip "clknet_feed_[dict size $feed_buffers]"]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $parent
        [$feed findITerm Y] connect $feed_net
        set gate_clock [$gate findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $feed_net
        $feed setLocation $px $py
        $feed setPlacementStatus PLACED
        dict set feed_buffers $gate_name $feed
      }
    }
    incr moved
  }
  puts [format "clock: input-register gates up to %.1f ps late at FF, %d moved up one buffer, %d fed by their own buffer" \
    $worst $moved [dict size $feed_buffers]]
  if {$moved == 0} break
}
legalize

# PORT REGISTER SKEW
# Signoff holds every register on a port path within 55.6 ps of those
# registers' mean clock arrival at SS. Leaves of the ungated tree in the
# far south-east corner came 53 to 62 ps late on the trees of runs 51 and
# 52 (the engines' wait counters), and with the RTL of 2adcb83 the engines'
# state registers came 59 ps early. A leaf buffer whose port registers
# arrive more than 30 ps after the mean therefore hangs one level up, and
# one whose port registers arrive more than 30 ps before it gets a BUFx4
# of its own in front, each at most twice, over up to four rounds. The registers
# are found as signoff finds them: endpoints of paths from the inputs but
# the clock and scan ports, and startpoints of paths to the outputs.
proc port_path_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $registers {
    if {![string match *DF* [[[sta::sta_to_db_inst $cell] getMaster] getName]]} continue
    lappend pins [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  }
  return $pins
}

# The routed tree spreads further than this estimate: run 54 went from
# -34.9..+46.6 ps here to 60.5 ps early at sign-off (the trace credit
# registers), so the step aims 25 ps inside sign-off's limit.
set port_skew_limit_ps 30.0
proc port_offsets {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $pins]}]
  return [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
}

proc register_leaf {pin} {
  set driver [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
  set driver [$driver getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  return [$driver getInst]
}

estimate_parasitics -placement
set port_clock_pins [port_path_clock_pins]
set adjusted [dict create]
set lifted 0
set delayed 0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set round 0} {$round < 4} {incr round} {
  set late_leaves [dict create]
  set early_leaves [dict create]
  foreach pin $port_clock_pins offset [port_offsets $port_clock_pins] {
    set leaf [register_leaf $pin]
    if {$leaf eq "NULL" || ([dict exists $adjusted [$leaf getName]] && [dict get $adjusted [$leaf getName]] >= 2)} continue
    if {$offset > $port_skew_limit_ps} {
      dict set late_leaves [$leaf getName] $leaf
    } elseif {$offset < -$port_skew_limit_ps} {
      dict set early_leaves [$leaf getName] $leaf
    }
  }
  set changed 0
  dict for {name leaf} $late_leaves {
    if {[dict exists $early_leaves $name]} continue
    set input [$leaf findITerm A]
    set parent_driver [[$input getNet] getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} continue
    set grandparent [[[$parent_driver getInst] findITerm A] getNet]
    if {[llength [$grandparent getBTerms]]} continue
    $input disconnect
    $input connect $grandparent
    dict incr adjusted $name
    incr lifted
    incr changed
  }
  dict for {name leaf} $early_leaves {
    if {[dict exists $late_leaves $name]} continue
    set input [$leaf findITerm A]
    set parent [$input getNet]
    set delay [odb::dbInst_create $chip $delay_master "clkbuf_skew_$delayed"]
    set delay_net [odb::dbNet_create $chip "clknet_skew_$delayed"]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $parent
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    lassign [$leaf getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    dict incr adjusted $name
    incr delayed
    incr changed
  }
  estimate_parasitics -placement
  set offsets [port_offsets $port_clock_pins]
  puts [format "clock: port registers round %d, %d late leaves hung one level up, %d early leaves delayed, now %+.1f to %+.1f ps from their mean at SS" \
    $round [dict size $late_leaves] [dict size $early_leaves] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  if {$changed == 0} break
}
puts "clock: [llength $port_clock_pins] port registers, $lifted leaves hung one level up, $delayed delayed"
