source /opt/signoff/sdc.tcl

# SAMPLE PERIOD
# One figure per speed grade: 8.51 ns in the 117.5 MHz bin and 8.0 ns in the
# 125 MHz bin. Each sign-off configuration's modes set SAMPLE_PERIOD_NS, and
# the Makefile sets it for the flow. The sample clock and the crossing bound
# below both take it.
if {![info exists ::env(SAMPLE_PERIOD_NS)]} {
  error "constraints/func.sdc: SAMPLE_PERIOD_NS is not set"
}
set sample_period $::env(SAMPLE_PERIOD_NS)

# SAMPLE CLOCK
create_clock -name clk -period $sample_period [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# BANK READS
# The compact derivative's 1024x32 banks read in 7.25 ns at the slow corner,
# so each bank output register loads two cycles after the read
# (SRAM_READ_CYCLES=2 in that configuration's modes). The bank_rule
# assertions, run in the bench and proved in tests/bank_rule, show that a
# bank is never accessed in the cycle after its read and that the register
# loads exactly two cycles after it. The hold check stays on the launch edge.
if {[info exists ::env(SRAM_READ_CYCLES)] && $::env(SRAM_READ_CYCLES) == 2} {
  set bank_outputs [get_pins -hierarchical *u_macro/A_DOUT*]
  set_multicycle_path -setup 2 -through $bank_outputs
  set_multicycle_path -hold 1 -through $bank_outputs
} elseif {[info exists ::env(SRAM_READ_CYCLES)] && $::env(SRAM_READ_CYCLES) != 1} {
  error "constraints/func.sdc: SRAM_READ_CYCLES must be 1 or 2"
}

# BOUNDARY DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {trig_out ring_out* scan_out*}]
set_load 0.020 [get_ports {evt_valid evt_data* rd_valid rd_last rd_data*}]

# SAMPLE DOMAIN PORTS
set sample_clock [at_mean_arrival clk]

set_input_delay {*}$sample_clock -max 3.0 [get_ports {iq_i* iq_q* iq_valid iq_ovr}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {iq_i* iq_q* iq_valid iq_ovr}]

set_output_delay {*}$sample_clock -max 3.8 [get_ports trig_out]
set_output_delay {*}$sample_clock -min 0.0 [get_ports trig_out]

set_output_delay {*}$sample_clock -max 4.3 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$sample_clock -max 4.3 [get_ports evt_ready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports evt_ready]

set_output_delay {*}$sample_clock -max 4.3 [get_ports {rd_valid rd_last rd_data*}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {rd_valid rd_last rd_data*}]
set_input_delay {*}$sample_clock -max 4.3 [get_ports rd_ready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports rd_ready]

# The chip releases rst_n from a register on clk, so its recovery and removal
# checks are timed like any other input.
set_input_delay {*}$sample_clock -max 3.0 [get_ports rst_n]
set_input_delay {*}$sample_clock -min 0.0 [get_ports rst_n]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. In this mode the scan
# inputs reach only hold checks and the outputs follow functional registers.
set_input_delay {*}$sample_clock -max 4.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$sample_clock -max 4.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]

set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in* ring_in_frame}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in* ring_in_frame}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out* ring_out_frame}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out* ring_out_frame}]

set_input_delay {*}$ring_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS BETWEEN CLK AND RING_CLK
set crossing_bound $sample_period

# ring_rst_n is asserted and released with no relation to clk and reaches only
# reset synchronizers (and their test bypass). It is launched at the ring clock
# edge with no outside delay, bounded to one sample period and has no hold check.
set_input_delay {*}$ring_clock -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# rst_n also enters the ring domain, through a reset synchronizer of its own
# there. That path is a crossing: bounded to one sample period, no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks ring_clk]

# Toggles and resets enter the other domain only through two-stage
# synchronizers, so the path into each first stage is bounded to one sample
# period and has no hold check.
# The reset copies (u_*rst_copy) sample resets of their own clock domain,
# so they are left out and keep the single-cycle checks.
set synchronizer_inputs [get_pins -hierarchical *_sync.sync_meta_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# COMMIT copy: cfg_xfer registers hold still while the synchronized toggle
# loads them into the shadow registers, so the data path is bounded to one
# sample period and has no hold check.
set commit_sources [get_pins -hierarchical *cfg_xfer*_q*/CLK]
set commit_loads [get_pins -hierarchical *shadow*_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $commit_sources -to $commit_loads
set_false_path -hold -from $commit_sources -to $commit_loads

# SNAPSHOT copy: status_xfer registers hold still while the synchronized
# toggle loads them into the ring side's status copy, bounded the same way.
set snapshot_sources [get_pins -hierarchical *status_xfer*_q*/CLK]
set snapshot_loads [get_pins -hierarchical *status_ring*_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_sources -to $snapshot_loads
set_false_path -hold -from $snapshot_sources -to $snapshot_loads
