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

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
  }
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -global_routing
  set stepped 0
  set over 0
  foreach net $clock_nets {
    if {[worst_load_slew $net] <= $clock_slew_ps} continue
    incr over
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set instance [$driver getInst]
    set size [next_clock_size [[$instance getMaster] getName]]
    if {$size eq ""} continue
    replace_cell [$instance getName] $size
    incr stepped
  }
  puts "repair: clock sizing round $round, $over nets over $clock_slew_ps ps, $stepped drivers one size up"
  if {$stepped == 0} break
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
