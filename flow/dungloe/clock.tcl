# TREE
# The tree is estimated on M5, whose resistance is well below the
# platform's average for clock wires.
set_wire_rc -clock -layer M5

# The partition's insertion delay is not balanced by the tree builder: it
# strings thousands of delay buffers at the leaves and cannot legalize them
# in the always-on strips. The offset is made below by one chain instead.
# Buffers are characterized to 60 ps at SS rather than Liberty's 320 ps,
# under the SDC's 65 ps clock-path limit, and the leaves are held to 30
# registers within 15 um on BUFx8, as in the partition.
configure_cts_characterization -max_slew 60e-12
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 15 \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L -repair_clock_nets -apply_ndr none -no_insertion_delay

# ROOT WIRES
# The wire from a clock mux to its root buffer runs along the west and south
# strips. Long-wire repair buffers it on a path across the partition, and
# legalization then moves those buffers out to the nearest strip, which can
# leave one part far over the limit. The wire is cut here along the strips
# instead, into equal parts of at most 60 um.
set wire_length 60.0
set chip [ord::get_db_block]
set micron [$chip getDbUnitsPerMicron]
set partition [[$chip findInst u_checker] getBBox]
lassign [lmap edge {xMin yMin xMax yMax} {expr {[$partition $edge] / double($micron)}}] left bottom right top
foreach root {core_clk cfg_clk} {
  set net [$chip findNet $root]
  lassign [[$net getFirstOutput] getAvgXY] -> x0 y0
  set x0 [expr {double($x0) / $micron}]
  set y0 [expr {double($y0) / $micron}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    lassign [$load getAvgXY] -> x1 y1
    set x1 [expr {double($x1) / $micron}]
    set y1 [expr {double($y1) / $micron}]
    set corner_x $x0
    set corner_y $y1
    if {$corner_x > $left && $corner_x < $right && $corner_y > $bottom && $corner_y < $top} {
      set corner_x $x1
      set corner_y $y0
    }
    set first [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
    set length [expr {$first + abs($x1 - $corner_x) + abs($y1 - $corner_y)}]
    set parts [expr {int(ceil($length / $wire_length))}]
    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    for {set part 1} {$part < $parts} {incr part} {
      set distance [expr {$length * $part / $parts}]
      if {$distance <= $first} {
        set fraction [expr {$distance / $first}]
        set x [expr {$x0 + ($corner_x - $x0) * $fraction}]
        set y [expr {$y0 + ($corner_y - $y0) * $fraction}]
      } else {
        set fraction [expr {($distance - $first) / ($length - $first)}]
        set x [expr {$corner_x + ($x1 - $corner_x) * $fraction}]
        set y [expr {$corner_y + ($y1 - $corner_y) * $fraction}]
      }
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pin -location [list $x $y] \
        -buffer_name ${root}_root_buffer_$part -net_name ${root}_root_$part
    }
    puts [format "clock: %s to %s, %.1f um in %d parts" $root $load_pin $length $parts]
  }
}

# LONG WIRES
# The strips are up to 260 um long, and the builder leaves some branch
# wires along them unbuffered. Every tree wire over 60 um is split.
repair_clock_nets -max_wire_length $wire_length

# PARTITION OFFSET
# Port budgets at both levels count from the mean clock arrival of the
# registers, and the partition's mean lies its mean latency after its clock
# pin (written beside its SS view). The top's registers on both clocks are
# delayed to that point: the partition's clock gate moves onto the root net
# of clk_core, and a chain of buffers goes between each root net and the
# rest of its tree.
set latency_file $build_root/checker/checker_SS.latency
if {![file exists $latency_file]} {
  error "clock: no $latency_file"
}
set file [open $latency_file]
set latency_text [read $file]
close $file
if {![regexp -line {^clk_core\s+([0-9.]+)\s*$} $latency_text -> partition_latency]} {
  error "clock: no clk_core latency in $latency_file"
}

proc root_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $skip} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

proc mean_flop_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match u_checker/* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock: no registers on $clock"
  }
  return [expr {$total / $count}]
}

# The offset compares arrivals midway between early and late at SS, as the
# SDC's port budgets and the partition's latency file take them.
proc pin_arrival {name clock} {
  set pin [get_pins $name]
  # The property brings the arrivals up to date first.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock SS]]
}

set gate [$chip findInst u_checker_clock_gate.u_icg]
if {$gate eq "NULL"} {
  error "clock: no instance u_checker_clock_gate.u_icg"
}
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect [$chip findNet core_clk]

# The partition's clock pin is 40 fF in its view, more than any clock gate
# of the kit drives within the limit at SS, so a BUFx16f beside the gate
# drives it.
lassign [$gate getLocation] x y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins u_checker/clk \
  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
  -buffer_name checker_clock_buffer -net_name checker_clock_pin

set ::clock_tree_built 1
read_constraints $flow_mode
free_scan_enable
set_propagated_clock [all_clocks]

# LEAF SLEW
# A leaf of clock gates loads its buffer about three times as much as a
# leaf of registers (16 ICGx1 on one BUFx8 reached 68 ps at SS). Every
# tree buffer over 60 ps at its output takes the next size, before the
# balance below measures the tree.
set larger_buffer {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
set resized 0
foreach instance [$chip getInsts] {
  set master [[$instance getMaster] getName]
  if {![dict exists $larger_buffer $master]} continue
  set output [get_pins [$instance getName]/Y]
  if {![sta::is_clock $output]} continue
  if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) > 60.0} {
    $instance swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
    incr resized
  }
}
puts "clock: $resized tree buffers sized up for slew"

# LEAF BALANCE
# The tree builder leaves the clock gates' subtrees out of its balance, and
# the root lands in the south strip, so ungated registers there and low in
# the west strip were clocked up to 100 ps before the gated fault log, which
# sets the mean. Each pass adds one buffer beside the driver of every highest
# clock net whose registers all arrive before the mean, some of them more
# than the tolerance before it. On a net that also feeds late registers,
# only its early clock pins move.
set balance_tolerance 25.0
set balance_buffers 0

proc register_spans {clock} {
  set spans [dict create]
  set parents [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match u_checker/* [get_full_name $pin]]} continue
    set time [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set child ""
    while {$net ne "NULL"} {
      set name [$net getName]
      if {[dict exists $spans $name]} {
        lassign [dict get $spans $name] low high
        dict set spans $name [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
      } else {
        dict set spans $name [list $time $time]
      }
      if {$child ne ""} {
        dict set parents $child $name
      }
      set child $name
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master]} {
        set net [[$cell findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$cell findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  return [list $spans $parents]
}

foreach clock {clk_core clk_cfg} {
  for {set pass 0} {$pass < 10} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_flop_arrival $clock]
    lassign [register_spans $clock] spans parents

    set early {}
    dict for {name span} $spans {
      lassign $span low high
      if {$low < $mean - $balance_tolerance && $high < $mean} {
        lappend early $name
      }
    }
    set groups [dict create]
    foreach name $early {
      if {![dict exists $parents $name] || [dict get $parents $name] ni $early} {
        dict set groups $name [get_pins -of_objects [get_nets $name] -filter "direction == input"]
      }
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match u_checker/* [get_full_name $pin]]} continue
      set name [[[sta::sta_to_db_pin $pin] getNet] getName]
      if {$name ni $early && [get_property $pin arrival_max_rise] < $mean - $balance_tolerance} {
        dict lappend groups $name $pin
      }
    }
    if {[dict size $groups] == 0} break

    dict for {name loads} $groups {
      set cell [[[$chip findNet $name] getFirstOutput] getInst]
      set master [[$cell getMaster] getName]
      if {![string match BUF* $master] || [llength $loads] < 4} {
        set master BUFx4_ASAP7_75t_L
      }
      lassign [$cell getLocation] x y
      insert_buffer -buffer_cell $master -load_pins $loads \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name ${clock}_balance_buffer_$balance_buffers -net_name ${clock}_balance_$balance_buffers
      incr balance_buffers
    }
    puts [format "clock: %s balance pass %d, mean %.1f ps, %d nets delayed" $clock $pass $mean [dict size $groups]]
  }
}
puts "clock: $balance_buffers balance buffers"

# The chain stands beside the clock mux, which then drives a short wire,
# and ends at the length that brings the mean nearest the target.
foreach {root clock} {core_clk clk_core cfg_clk clk_cfg} {
  set net $root
  set stage 0
  lassign [[[[$chip findNet $root] getFirstOutput] getInst] getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  estimate_parasitics -placement
  set target [expr {[pin_arrival u_checker/clk clk_core] + $partition_latency}]
  set mean [mean_clock_arrival $clock SS]
  set step 0.0
  while {$stage < 60 && $mean + $step / 2 < $target} {
    set loads [root_loads [$chip findNet $net] $gate_clock]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name ${root}_offset_buffer_$stage -net_name ${root}_offset_$stage
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
    incr stage
    estimate_parasitics -placement
    set later [mean_clock_arrival $clock SS]
    set step [expr {$later - $mean}]
    set mean $later
  }
  puts [format "clock: %s delayed by %d buffers, registers at %.1f ps, partition pin %.1f ps plus %.1f ps at SS" \
    $clock $stage $mean [pin_arrival u_checker/clk clk_core] $partition_latency]
}
