# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
# Hold is closed here with 6 ps more than the top's 8 ps, because flat
# timing reads the block's inner hold a few ps worse than its own runs.
set_clock_uncertainty -hold 14 [get_clocks clk_core]

# Clock slew: 65 ps at SS keeps every pin of the tree within 60 ps at TT
# (specification, section Clock trees).
set_max_transition -clock_path 65 [get_clocks clk_core]

# MODE
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

# The top ties the report channel's ready high in every mode (its
# instance of the partition), so the channel never stalls and no path
# starts at rpt_ready there; flat timing of both levels reads the same.
set_case_analysis 1 [get_ports rpt_ready]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register file views are typical only, so their arcs carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_64x64}]

# DRIVERS AND LOADS
# Timing views are written without a driving cell, which write_timing_model
# would otherwise fold into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# TRACE STREAMS
set trace_inputs [get_ports {trc*_data[*] trc*_valid}]
set_input_delay {*}$core -max 500 $trace_inputs
set_input_delay {*}$core -min 0 $trace_inputs
set_output_delay {*}$core -max 300 [get_ports trc*_credit]
set_output_delay {*}$core -min 0 [get_ports trc*_credit]

# CONFIGURATION, REPORTS AND STATUS
set west_inputs [get_ports {rst chk_enable chk_park cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rpt_rearm[*]}]
# The top's registers lie in its west strip beside these pins: on run 20's
# routed top they arrive at most 287 ps after the partition's mean
# register arrival at SS (rpt_rearm[5]), so they are budgeted 350 ps.
# chk_enable, the check enable gated by the power sequencer's window,
# arrived 608 ps after it there; it keeps 450 ps here, and the top meets
# the partition's view.
set_input_delay {*}$core -max 350 [get_ports {rst chk_park cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rpt_rearm[*]}]
set_input_delay {*}$core -max 450 [get_ports chk_enable]
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {chk_idle cfg_busy cfg_ack cfg_err cfg_rdata[*] rpt_flag[*] rpt_valid rpt_core[*] rpt_task[*] rpt_cause[*] rpt_source[*]}]
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# TEST
set_input_delay {*}$core -max 450 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 450 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
