# ============================================================================
# shift.sdc   scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds test_mode high, so the clock muxes put the smp_clk and
# ring_clk domains on clk, and the domain resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# smp_frame is the scan enable in test mode and is held high while the
# chains shift.
set_case_analysis 1 [get_ports smp_frame]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period  40.000 [get_ports clk]
create_clock -name tck -period 100.000 [get_ports tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sample, decision and ring ports (clk)
# ----------------------------------------------------------------------------

# The chains enter on smp_data and leave on dec_score. The other ports of
# these interfaces follow the flops that shift mode puts on clk.
set clk_inputs [get_ports {smp_data* ring_din}]

set_input_delay -clock clk -min  0.0 $clk_inputs
set_input_delay -clock clk -max 16.0 $clk_inputs

set clk_outputs [get_ports {dec_score* dec_decision dec_valid dec_irq ring_dout}]

set_output_delay -clock clk -min  0.0 $clk_outputs
set_output_delay -clock clk -max 16.0 $clk_outputs

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------

set_input_delay  -clock tck -min  0.0 [get_ports {tms tdi}]
set_input_delay  -clock tck -max 40.0 [get_ports {tms tdi}]

set_output_delay -clock tck -min  0.0 [get_ports tdo]
set_output_delay -clock tck -max 40.0 [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n reaches every scanned flop directly in test mode, and trst_n asserts
# the TAP reset synchronizer. Both are bounded to 40% of the shift period.
set reset_inputs [get_ports {rst_n trst_n}]
set_max_delay 16.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The TAP stays on tck in test mode. Its stress request is bounded to one
# functional core clock period, as in functional mode, and its hold is not
# checked because the two clocks are unrelated.
set_max_delay 8.695 -ignore_clock_latency \
  -from [get_cells u_core.u_tap.test_ctrl*] \
  -to   [get_cells u_core.u_stress_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_tap.test_ctrl*] \
  -to   [get_cells u_core.u_stress_sync.u_stage1]
