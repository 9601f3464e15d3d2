yosys -import

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root $block setup.tcl]

set out_dir $::env(BUILD_DIR)
file mkdir $out_dir/reports

# LIBRARIES
# Cells are read as black boxes so that wrappers can instantiate them, and
# mapping uses the unzipped copies of the slow corner.
foreach lib [concat $std_libs(SS) $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}

# ELABORATION
set slang_args [list --top $top_module --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module

# GENERIC SYNTHESIS
synth -top $top_module -flatten -run :fine
opt -fast -full
memory_map
opt -full -purge
techmap
opt -fast -purge

# CLOCK GATES
# Synchronous resets are folded into the data and enable first, so that
# every enable register can sit behind an ICG. SE is tied low here and
# moved onto scan_en by the scan step of the floorplan.
dfflegalize -cell {$_DFFE_PP_} x -cell {$_DFF_P_} x -cell {$_DFFSR_PNN_} x
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFSR_PNN_} x
opt -fast -purge

# REGISTER NAMES
# Each flop takes the name of the bit it drives, so that the netlist and the
# RTL compare register by register. The opt above folds synchronous resets
# back into $_SDFF cells, which are named too.
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*}
opt_clean -purge

# MAPPING
dfflibmap -liberty $unzipped_seq_lib -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use DFFL* -dont_use SDF* -dont_use ICG*
opt -fast -purge

set abc_args [list -D $clock_period_ps -constr $out_dir/abc.constr]
foreach lib $unzipped_logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use_cells {
  lappend abc_args -dont_use $pattern
}
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $abc_driver_cell"
puts $constr "set_load $abc_load_ff"
close $constr
abc {*}$abc_args
opt_clean -purge

# TIES AND BUFFERS
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
insbuf -buf {*}$port_buffer
check -assert
set stat_args {}
foreach lib [concat $unzipped_logic_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# A black box keeps the parameters that the frontend saw in its RTL, which
# its abstract does not have.
if {[llength $blackbox_modules]} {
  set file [open $out_dir/1_synth.v]
  set netlist [read $file]
  close $file
  foreach module $blackbox_modules {
    regsub -all "(\\\\?$module)\\s+#\\((\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\)" $netlist {\1} netlist
  }
  set file [open $out_dir/1_synth.v w]
  puts -nonewline $file $netlist
  close $file
}
