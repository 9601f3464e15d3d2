source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root $block setup.tcl]
source [file join $flow_root die.tcl]

set_thread_count $threads
file mkdir $build_dir/reports

# LIBRARIES
proc read_libraries {corner} {
  global tech_lef std_lefs macro_lefs std_libs macro_libs block build_root platform
  source $platform/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $std_lefs {
    read_lef $lef
  }
  foreach lib $std_libs($corner) {
    read_liberty $lib
  }
  if {$block eq "checker"} {
    foreach lef $macro_lefs {
      read_lef $lef
    }
    foreach lib $macro_libs {
      read_liberty $lib
    }
  } else {
    read_lef $build_root/checker/checker.lef
    read_liberty $build_root/checker/checker_$corner.lib
  }
}

# Several corners in one session, for repair after the clock tree: setup
# is judged at SS and hold at FF. Views and reports keep one corner.
proc read_corner_libraries {corners} {
  global tech_lef std_lefs macro_lefs std_libs macro_libs block build_root platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $std_lefs {
    read_lef $lef
  }
  if {$block eq "checker"} {
    foreach lef $macro_lefs {
      read_lef $lef
    }
  } else {
    read_lef $build_root/checker/checker.lef
  }
  foreach corner $corners {
    foreach lib $std_libs($corner) {
      read_liberty -corner $corner $lib
    }
    if {$block eq "checker"} {
      foreach lib $macro_libs {
        read_liberty -corner $corner $lib
      }
    } else {
      read_liberty -corner $corner $build_root/checker/checker_$corner.lib
    }
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # M8 and M9 carry only supply straps here; the platform gives them no
  # resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # Clock nets are estimated on M5 rather than the platform's average.
  set_wire_rc -clock -layer M5
}

# LEGALIZATION
# The partition's legalizer pads every cell by one site on each side,
# as global placement pads it, so that neighbouring cells' pins are not all
# reached over the same M2 and M3 tracks: run 16's detailed route left
# 4,481 end-of-line keep-out and 1,457 short violations on M2 in the engine
# band, where cells covered 60 to 94% of the rows. The top is sparse and
# keeps no padding.
proc legalize {args} {
  global block
  set pad [dict get {checker 1 dungloe 0} $block]
  set_placement_padding -global -left $pad -right $pad
  if {$block eq "checker"} {
    clock_cells_off_row_ends
  }
  detailed_placement {*}$args
}

# ROW ENDS
# A row beside a macro's keep-out is fed only from the first M5 strap in
# from its end, up to 5 um of M1 and M2 rail away. A clock buffer there gave
# signoff's worst static drop in run 48 (clkbuf_macro_15, 0.89%), so every
# placed clock cell in such an end moves in past the strap before each
# legalization. Fixed and locked cells stay where they are.
proc clock_cells_off_row_ends {} {
  set chip [ord::get_db_block]
  set straps {}
  foreach swire [[$chip findNet VDD_CHK] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set ends [dict create]
  foreach row [$chip getRows] {
    set box [$row getBBox]
    set centres {}
    foreach strap $straps {
      lassign $strap x low high
      if {$x > [$box xMin] && $x < [$box xMax] && $low <= [$box yMin] && $high >= [$box yMax]} {
        lappend centres $x
      }
    }
    if {[llength $centres]} {
      dict lappend ends [$box yMin] [list [$box xMin] [$box xMax] \
        [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
    }
  }
  set slack [um 1.0]
  set inside [um 0.6]
  set moved 0
  foreach instance [$chip getInsts] {
    if {[$instance getPlacementStatus] ne "PLACED" || [[$instance getMaster] isBlock]} continue
    set clock 0
    foreach iterm [$instance getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} continue
    set box [$instance getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $ends [$box yMin]]} continue
    foreach segment [dict get $ends [$box yMin]] {
      lassign $segment left right first last
      if {$centre < $left || $centre > $right} continue
      if {$centre < $first - $slack} {
        $instance setLocation [expr {$first + $inside - $width / 2}] [$box yMin]
        incr moved
      } elseif {$centre > $last + $slack} {
        $instance setLocation [expr {$last - $inside - $width / 2}] [$box yMin]
        incr moved
      }
    }
  }
  puts "legalize: $moved clock cells moved in from the ends of their rows"
}

# SETUP REPAIR
# Only setup repair may use SLVT cells, so that they stay on the paths it
# repairs and the share stays well under the specification's 25%.
proc repair_setup {args} {
  set slvt [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use $slvt
  repair_timing -setup {*}$args
  set_dont_use $slvt
}

# CONSTRAINTS
# A pattern in the SDC that matches nothing is an error here, not a warning.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set found [uplevel 1 [list ::flow_loose::$command {*}$args]]
  if {"-quiet" ni $args && [llength $found] == 0} {
    error "SDC: $command [join $args] matches nothing"
  }
  return $found
}

# The flow leaves scan_en free, which the sign-off modes hold: the enable
# net then gets a buffer tree and the shift paths are timed and repaired.
# Shift runs at scan_clk, nine clk_core periods or four and a half clk_cfg
# periods, so scan_en gets nine clk_core or four clk_cfg cycles for setup
# here and keeps its hold check at the launch edge. Both counts are in the
# capturing clock's periods (-end): a hold count in the launching clock's
# periods, the default, left clk_cfg's registers a hold requirement of
# eight clk_core periods.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]

  # The checker's rpt_ready is held high by case analysis, which hides the
  # slew of its net from repair. Sign-off still counts that slew (575.6 ps
  # at SS on a 138 um net in run 54), so the flow leaves the port free. It
  # has no input delay, so no path starts there.
  set ready [get_ports -quiet rpt_ready]
  if {[llength $ready]} {
    unset_case_analysis $ready
  }
  foreach {clock cycles} {clk_core 9 clk_cfg 4} {
    set capture [get_clocks -quiet $clock]
    if {[llength $capture] == 0} continue
    set_multicycle_path $cycles -setup -end -from [get_ports scan_en] -to $capture
    set_multicycle_path [expr {$cycles - 1}] -hold -end -from [get_ports scan_en] -to $capture
  }
}

proc read_constraints {mode} {
  global project_root block strict_queries
  namespace eval ::flow_loose {}
  foreach command $strict_queries {
    rename ::$command ::flow_loose::$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $project_root/constraints/$block/$mode.sdc} message]
  foreach command $strict_queries {
    interp alias {} ::$command {}
    rename ::flow_loose::$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Unconstrained endpoints, unclocked registers and loops that no
# set_disable_timing cuts stop the flow.
proc check_constraints {stage} {
  global build_dir
  set report $build_dir/reports/${stage}_check_setup.txt
  sta::redirect_file_begin $report
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -generated_clocks
  sta::redirect_file_end
  set file [open $report]
  set problems [string trim [read $file]]
  close $file

  sta::redirect_string_begin
  check_setup -verbose -loops
  set loops [sta::redirect_string_end]
  sta::redirect_string_begin
  report_disabled_edges
  set disabled [sta::redirect_string_end]
  foreach loop [regexp -all -inline {loop cut point\s+\S+} $loops] {
    set instance [file dirname [lindex $loop end]]
    if {![regexp -line "^[string map {[ \\[ ] \\] . \\.} $instance]\\s.*constraint" $disabled]} {
      append problems "\nloop through $instance is not cut by set_disable_timing"
    }
  }

  if {$problems ne ""} {
    puts $problems
    error "check_setup: constraint problems, see $report"
  }
}

# TIMING REPORTS
proc path_levels {path} {
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set cells [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  return [expr {max([dict size $cells] - 1, 0)}]
}

proc report_stage_timing {stage {parasitics placement}} {
  global build_dir
  set prefix $build_dir/reports/$stage
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > ${prefix}_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> ${prefix}_paths.txt

  set summary [open ${prefix}_timing.txt w]
  puts $summary "stage $stage, slow corner, setup"
  puts $summary [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set wns 0.0
    set tns 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
    }
    puts $summary [format "%-10s %10.1f %12.1f %10d" $name $wns $tns [llength $paths]]
  }
  puts $summary "\nworst setup paths by clock"
  puts $summary [format "%-8s %8s %6s  %-50s %s" clock slack levels start end]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 20 -endpoint_path_count 1] {
      puts $summary [format "%-8s %8.1f %6d  %-50s %s" $name [get_property $path slack] [path_levels $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $summary
  report_wns -digits 1 > ${prefix}_wns.txt
  report_tns -digits 1 >> ${prefix}_wns.txt
  report_worst_slack -min -digits 1 >> ${prefix}_wns.txt
  puts [exec cat ${prefix}_timing.txt]
}

# CHECKS
# Every supply pin of every instance must sit on a net.
proc check_supplies {} {
  set missing 0
  foreach instance [[ord::get_db_block] getInsts] {
    foreach iterm [$instance getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr missing
        if {$missing <= 10} {
          puts "unconnected supply pin [$instance getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$missing > 0} {
    error "$missing supply pins unconnected"
  }
}

proc check_grid {nets} {
  foreach net $nets {
    if {![check_power_grid -net $net]} {
      error "power grid: $net is not fully connected"
    }
  }
}

# Macros must sit inside the core on the manufacturing grid, in an allowed
# orientation, without overlap.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors {}
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set name [$instance getName]
    set box [$instance getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {$x1 % $grid || $y1 % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[$instance getOrient] ni {R0 MX MY R180}} {
      lappend errors "$name is in [$instance getOrient]"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      lassign $other_box u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x1 $y1 $x2 $y2]
  }
  if {[llength $errors]} {
    error "illegal macro placement:\n[join $errors \n]"
  }
}

# Instances of a master, in dictionary order of their hierarchical names.
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq $master_name && [string match $pattern [$instance getName]]} {
      lappend found [list [$instance getName] $instance]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
