source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries SS
read_db $build_dir/2_floorplan.odb
set_parasitics
read_constraints $flow_mode
free_scan_enable
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# PORT BUFFERS
# Repair at placement removed rpt_ready's port buffer in run 37, and the
# port then drove the wire to its only load itself: 428.6 ps of slew at
# the port and 597.3 ps at the load at SS, both over the 320 ps limit in
# sign-off. Leaving buffer removal out of setup repair did not keep them
# (rpt_rearm[1]'s went in a trial), and marking them dont_touch stopped
# timing-driven placement with RSZ-3006 (no buffer could go between a
# port and its buffer). So each port buffer that repair removes is put
# back at its port after the repair, and the stage fails if one is still
# missing.
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^(input|output)[0-9]+$} $name]} {
      return $name
    }
  }
  return ""
}
# A port buffer goes beside its port, in front of whatever the port drives
# (its net's loads for an input, its driver for an output).
proc restore_port_buffer {bterm name} {
  global port_buffer
  set block [ord::get_db_block]
  lassign $port_buffer master_name in_pin out_pin
  set master [[ord::get_db] findMaster $master_name]
  set port_net [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm $in_pin] connect $port_net
    [$buffer findITerm $out_pin] connect $inner
  } else {
    [$buffer findITerm $in_pin] connect $inner
    [$buffer findITerm $out_pin] connect $port_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
set port_buffer_names [dict create]
if {[llength $port_buffers]} {
  buffer_ports {*}$port_buffers -buffer_cell [lindex $port_buffer 0]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [port_buffer_of $bterm]
    if {$name ne ""} {
      dict set port_buffer_names [$bterm getName] $name
    }
  }
  # buffer_ports passes over ports that the mode's SDC leaves without a
  # delay or holds constant, such as rpt_ready (set_case_analysis 1, the
  # run 37 slew above). Each such signal port with a load gets its buffer
  # here; the scan ports are left to the scan chains, which are stitched
  # after placement.
  set number 0
  foreach name [dict values $port_buffer_names] {
    regexp {[0-9]+$} $name index
    set number [expr {max($number, $index)}]
  }
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0
        || [dict exists $port_buffer_names [$bterm getName]] || [string match scan_* [$bterm getName]]} {
      continue
    }
    set name [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}][incr number]
    restore_port_buffer $bterm $name
    dict set port_buffer_names [$bterm getName] $name
    incr added
  }
  puts "place: [dict size $port_buffer_names] port buffers, $added of them added beside ports that buffer_ports passed over"
}

# GLOBAL PLACEMENT
# Routability-driven: the crossbar and the hot state crowd the engine band.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
source [file join $flow_root $block scan.tcl]

# Partial blockages steer global placement only: the detailed placer would
# treat them as hard and move every cell out of them.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement
# A fanout limit makes repair build trees for the enables (scan_en reaches
# every flop) instead of one long chain of slew buffers.
set_max_fanout 16 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# Setup repair on the placed netlist, ahead of legalization, so that sizing
# and buffering see the wire of the designed floorplan.
repair_setup -setup_margin 50 -repair_tns 100

set restored 0
dict for {port name} $port_buffer_names {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    # put back under its old name
    restore_port_buffer [[ord::get_db_block] findBTerm $port] $name
    incr restored
  }
}
puts "place: $restored port buffers put back after repair"

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
check_constraints 3_place

# Every port buffer inserted above is there (repair may have put wire
# buffers between it and its port).
dict for {port name} $port_buffer_names {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "place: port $port lost its port buffer $name"
  }
}

report_design_area > $build_dir/reports/3_place_area.txt
report_stage_timing 3_place
write_db $build_dir/3_place.odb
