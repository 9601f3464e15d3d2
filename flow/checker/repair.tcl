# CLOCK NETS ON THE ROUTER'S ESTIMATE
# The tree stage sizes the gated subtrees on placement estimates at M5's
# resistance, while the router lays the subtree nets on M4 to M7. On run
# 29's route a gated subtree's BUFx4 root over 46 um read 169.5 ps at its
# loads at SS, against 121.2 ps on this stage's estimate and under 50 ps
# on the tree stage's. Every buffer or gate that drives a clock net steps
# up one size a round while a pin it drives reads over 50 ps here.
set clock_slew_ps 50.0
set clock_size_steps {
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

proc next_clock_size {master} {
  foreach sizes $::clock_size_steps {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$index + 1}]]
    }
  }
  return ""
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A net still over the target once its driver is at the largest size is
# split, once: a BUFx12 at the midpoint between the driver and the far
# half of the loads takes that half. In run 37, 27 nets stayed over 50 ps
# here with their drivers at the largest size; once routed, 38 tree pins
# read over 65 ps at SS (worst 96.1 ps), on upper-tree nets of 15 to 18
# leaf buffers and gated-subtree nets over 95 to 126 um with 2 or 3 loads.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_nets [dict create]
proc split_clock_net {net} {
  global split_master split_nets
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [iterm_centre $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_centre $iterm] x y
    lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
  }
  if {[llength $loads] == 0} {
    return 0
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  set far [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set sx 0.0
  set sy 0.0
  foreach load $far {
    set sx [expr {$sx + [lindex $load 2]}]
    set sy [expr {$sy + [lindex $load 3]}]
  }
  set x [expr {int(($dx + $sx / [llength $far]) / 2)}]
  set y [expr {int(($dy + $sy / [llength $far]) / 2)}]
  set index [dict size $split_nets]
  set buffer [odb::dbInst_create $block $split_master clkbuf_split_$index]
  set new_net [odb::dbNet_create $block clknet_split_$index]
  $new_net setSigType CLOCK
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set split_nets [$net getName] $index
  return 1
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
  }
}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -global_routing
  set stepped 0
  set split 0
  set over 0
  set new_nets {}
  foreach net $clock_nets {
    if {[worst_load_slew $net] <= $clock_slew_ps} continue
    incr over
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set instance [$driver getInst]
    set size [next_clock_size [[$instance getMaster] getName]]
    if {$size ne ""} {
      replace_cell [$instance getName] $size
      incr stepped
    } elseif {![dict exists $split_nets [$net getName]] && [split_clock_net $net]} {
      incr split
      lappend new_nets [[ord::get_db_block] findNet clknet_split_[dict get $split_nets [$net getName]]]
    }
  }
  lappend clock_nets {*}$new_nets
  puts "repair: clock sizing round $round, $over nets over $clock_slew_ps ps, $stepped drivers one size up, $split nets split"
  if {$stepped + $split == 0} break
}
legalize

# The sized drivers' nets are routed again before the repair. The
# router's estimate leaves them marked as changed, which the repair
# refuses (EST-0104), and only the placement estimate clears the mark, so
# the router's estimate is taken again after it.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
global_route -start_incremental
est::set_parasitics_src global_routing
estimate_parasitics -global_routing

# HOLD MARGIN BELOW THE CLOCK GATES
# Routed hold is lost where the capture clock runs below a clock gate: in
# run 35 the 39 FF hold misses after the detailed route had read +10 to
# +25 ps on the router's estimate, and the worst one's capture clock
# crossed gated-subtree wires 18% longer than their guides (design review
# row 39); run 37 ended its route with 264 misses, worst -14.7 ps, and
# run 42, with 10 ps more here, with 38 misses, worst -8.3 ps. The
# repair below (flow/lib/repair.tcl) keeps 8 ps of hold margin
# everywhere; a register below a clock gate gets 10 ps more, given as a
# larger hold uncertainty on its clock pin in this session only (the
# SDC's is 14 ps), so that the margin goes where the route takes it.
# 20 ps more stopped the repair at its buffer limit (RSZ-0060 after 6,891
# hold buffers, run 46), as a 20 ps margin everywhere had in run 34.
set sdc_hold_uncertainty_ps 14.0
set gated_hold_extra_ps 10.0
set gated_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![string match *DF* [[$instance getMaster] getName]]} continue
  set clock_in [$instance findITerm CLK]
  if {$clock_in eq "NULL" || [$clock_in getNet] eq "NULL"} continue
  set driver [[$clock_in getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gated_clock_pins [get_pins "[$instance getName]/CLK"]
  }
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty_ps + $gated_hold_extra_ps}] $gated_clock_pins
puts "repair: [llength $gated_clock_pins] register clock pins below clock gates keep $gated_hold_extra_ps ps more hold margin"
