source /opt/signoff/sdc.tcl

# SAMPLE PERIOD
# The speed grade's sample period, set as in the functional mode's SDC. Shift
# clocks do not use it; the crossing bound below does.
if {![info exists ::env(SAMPLE_PERIOD_NS)]} {
  error "constraints/shift.sdc: SAMPLE_PERIOD_NS is not set"
}
set sample_period $::env(SAMPLE_PERIOD_NS)

# SHIFT CLOCKS
# The tester shifts both domains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {trig_out ring_out* scan_out*}]
set_load 0.020 [get_ports {evt_valid evt_data* rd_valid rd_last rd_data*}]

# SAMPLE DOMAIN PORTS
set sample_clock [at_mean_arrival clk]

set_input_delay {*}$sample_clock -max 3.0 [get_ports {iq_i* iq_q* iq_valid iq_ovr rst_n}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {iq_i* iq_q* iq_valid iq_ovr rst_n}]
set_input_delay {*}$sample_clock -max 4.3 [get_ports {evt_ready rd_ready}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {evt_ready rd_ready}]
set_output_delay {*}$sample_clock -max 3.8 [get_ports trig_out]
set_output_delay {*}$sample_clock -min 0.0 [get_ports trig_out]
set_output_delay {*}$sample_clock -max 4.3 [get_ports {evt_valid evt_data* rd_valid rd_last rd_data*}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {evt_valid evt_data* rd_valid rd_last rd_data*}]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. The tester drives and
# samples them with 16 ns on each side of the 40 ns shift cycle.
set_input_delay {*}$sample_clock -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$sample_clock -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]

set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in* ring_in_frame scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in* ring_in_frame scan_in[7]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out* ring_out_frame scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out* ring_out_frame scan_out[7]}]

# CROSSINGS BETWEEN CLK AND RING_CLK
# Shift paths never cross domains, but the functional crossings still carry
# hold checks on their data pins, so they keep the functional mode's bounds.
set crossing_bound $sample_period

# In shift the reset synchronizers are bypassed, so each reset port drives its
# whole reset tree and the logic behind it, and the tester holds both resets
# still while it shifts. Their crossings are bounded to one 40 ns shift cycle
# and have no hold check.
set reset_bound 40.0

set_input_delay {*}$ring_clock -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
# ring_rst_n is held still by the tester through the shift cycle
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports ring_rst_n]

# rst_n into the ring domain is held still through the shift cycle
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# rst_n has no hold relation to ring_clk
set_false_path -hold -from [get_ports rst_n] -to [get_clocks ring_clk]

# Paths into each synchronizer first stage cross domains by design, bounded to
# one sample period with no hold check.
# The reset copies (u_*rst_copy) sample resets of their own clock domain,
# so they are left out and keep the single-cycle checks.
set synchronizer_inputs [get_pins -hierarchical *_sync.sync_meta_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# COMMIT copy: held cfg_xfer data into the shadow registers, bounded the same way.
set commit_sources [get_pins -hierarchical *cfg_xfer*_q*/CLK]
set commit_loads [get_pins -hierarchical *shadow*_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $commit_sources -to $commit_loads
set_false_path -hold -from $commit_sources -to $commit_loads

# SNAPSHOT copy: held status_xfer data into the ring side's status copy, bounded the same way.
set snapshot_sources [get_pins -hierarchical *status_xfer*_q*/CLK]
set snapshot_loads [get_pins -hierarchical *status_ring*_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_sources -to $snapshot_loads
set_false_path -hold -from $snapshot_sources -to $snapshot_loads
