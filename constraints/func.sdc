# ============================================================================
# func.sdc   functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds test_mode low, so every clock mux passes its own
# domain clock and the scan enable stays low.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period   8.695 [get_ports clk]
create_clock -name smp_clk  -period  80.000 [get_ports smp_clk]
create_clock -name ring_clk -period 100.000 [get_ports ring_clk]
create_clock -name tck      -period 100.000 [get_ports tck]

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
# Sample port (smp_clk)
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_frame smp_data*}]

set_input_delay -clock smp_clk -min  2.0 $sample_inputs
set_input_delay -clock smp_clk -max 36.0 $sample_inputs

# ----------------------------------------------------------------------------
# Decision port (smp_clk)
# ----------------------------------------------------------------------------

set decision_outputs [get_ports {dec_score* dec_decision dec_valid dec_irq}]

set_output_delay -clock smp_clk -min  0.0 $decision_outputs
set_output_delay -clock smp_clk -max 68.0 $decision_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

set_input_delay  -clock ring_clk -min  0.0 [get_ports ring_din]
set_input_delay  -clock ring_clk -max 45.0 [get_ports ring_din]

set_output_delay -clock ring_clk -min  0.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -max 50.0 [get_ports ring_dout]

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

# Both reset pads assert reset synchronizers asynchronously. The bound of one
# core clock period also covers the clear arcs of the synchronizers into the
# reset pins behind them.
set reset_inputs [get_ports {rst_n trst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing below is bounded to one core clock period, with clock
# latency ignored and no hold check, because its launch and capture clocks
# are unrelated. Pointers and toggles enter two-stage synchronizers, and a
# held word or FIFO entry is read only after the pointer or toggle that
# covers it has passed one.
set crossing_ns 8.695

# Sample FIFO write pointer, Gray coded, into the core side synchronizers
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_smp_rx.u_fifo.write_gray*] \
  -to   [get_cells u_core.u_smp_rx.u_fifo.g_sync*.u_write_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_smp_rx.u_fifo.write_gray*] \
  -to   [get_cells u_core.u_smp_rx.u_fifo.g_sync*.u_write_sync.u_stage1]

# Sample FIFO read pointer, Gray coded, into the sample side synchronizers
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_smp_rx.u_fifo.read_gray*] \
  -to   [get_cells u_core.u_smp_rx.u_fifo.g_sync*.u_read_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_smp_rx.u_fifo.read_gray*] \
  -to   [get_cells u_core.u_smp_rx.u_fifo.g_sync*.u_read_sync.u_stage1]

# Sample FIFO overflow toggle into its core synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_smp_rx.u_fifo.drop_toggle*] \
  -to   [get_cells u_core.u_smp_rx.u_fifo.u_drop_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_smp_rx.u_fifo.drop_toggle*] \
  -to   [get_cells u_core.u_smp_rx.u_fifo.u_drop_sync.u_stage1]

# Sample FIFO entries, read by the core only after the write pointer that
# covers them has passed its synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_smp_rx.u_fifo.entry*] \
  -to   [get_clocks clk]
set_false_path -hold \
  -from [get_cells u_core.u_smp_rx.u_fifo.entry*] \
  -to   [get_clocks clk]

# Decision handshake request into the port synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_dec_tx.request*] \
  -to   [get_cells u_core.u_dec_tx.u_request_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_dec_tx.request*] \
  -to   [get_cells u_core.u_dec_tx.u_request_sync.u_stage1]

# Decision handshake acknowledge into the core synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_dec_tx.acknowledge*] \
  -to   [get_cells u_core.u_dec_tx.u_acknowledge_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_dec_tx.acknowledge*] \
  -to   [get_cells u_core.u_dec_tx.u_acknowledge_sync.u_stage1]

# Decision word, held stable while the request is up
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_dec_tx.word_hold*] \
  -to   [get_clocks smp_clk]
set_false_path -hold \
  -from [get_cells u_core.u_dec_tx.word_hold*] \
  -to   [get_clocks smp_clk]

# Ring configuration request toggle into its core synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_ring.u_regs.config_request*] \
  -to   [get_cells u_core.u_ring.u_core.u_request_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_ring.u_regs.config_request*] \
  -to   [get_cells u_core.u_ring.u_core.u_request_sync.u_stage1]

# Ring configuration bundle, held from the request toggle until the
# acknowledge returns
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_ring.u_regs.config_bundle*] \
  -to   [get_clocks clk]
set_false_path -hold \
  -from [get_cells u_core.u_ring.u_regs.config_bundle*] \
  -to   [get_clocks clk]

# Ring configuration acknowledge and snapshot flag into the ring
# synchronizers
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells {u_core.u_ring.u_core.config_acknowledge* u_core.u_ring.u_core.snapshot_taken*}] \
  -to   [get_cells {u_core.u_ring.u_regs.u_acknowledge_sync.u_stage1 u_core.u_ring.u_regs.u_taken_sync.u_stage1}]
set_false_path -hold \
  -from [get_cells {u_core.u_ring.u_core.config_acknowledge* u_core.u_ring.u_core.snapshot_taken*}] \
  -to   [get_cells {u_core.u_ring.u_regs.u_acknowledge_sync.u_stage1 u_core.u_ring.u_regs.u_taken_sync.u_stage1}]

# Ring status request toggle into its ring synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_ring.u_core.status_request*] \
  -to   [get_cells u_core.u_ring.u_regs.u_request_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_ring.u_core.status_request*] \
  -to   [get_cells u_core.u_ring.u_regs.u_request_sync.u_stage1]

# Ring status bundle, held from the request toggle until the acknowledge
# returns
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_ring.u_core.status_bundle*] \
  -to   [get_clocks ring_clk]
set_false_path -hold \
  -from [get_cells u_core.u_ring.u_core.status_bundle*] \
  -to   [get_clocks ring_clk]

# Ring status acknowledge into its core synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_ring.u_regs.status_acknowledge*] \
  -to   [get_cells u_core.u_ring.u_core.u_acknowledge_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_ring.u_regs.status_acknowledge*] \
  -to   [get_cells u_core.u_ring.u_core.u_acknowledge_sync.u_stage1]

# Soft resets from the ring control register assert the core and sample
# reset synchronizers, which release them on their own clocks
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_ring.u_regs.control*] \
  -to   [get_pins u_crg.u_*_reset.u_stage*/RESET_B]
set_false_path -hold \
  -from [get_cells u_core.u_ring.u_regs.control*] \
  -to   [get_pins u_crg.u_*_reset.u_stage*/RESET_B]

# TAP stress request into its core synchronizer
set_max_delay $crossing_ns -ignore_clock_latency \
  -from [get_cells u_core.u_tap.test_ctrl*] \
  -to   [get_cells u_core.u_stress_sync.u_stage1]
set_false_path -hold \
  -from [get_cells u_core.u_tap.test_ctrl*] \
  -to   [get_cells u_core.u_stress_sync.u_stage1]

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------

# test_mode is held low above, so scan_en (smp_frame and test_mode) is low at
# the scan enable of every scan flop, which then never captures its scan data
# input. The kit's Liberty puts no scan enable condition on the scan data
# checks, so these check arcs are disabled here; shift mode times them. The
# scan flops exist from the floorplan on, so synthesis finds no such cell.
set_disable_timing -from CLK -to SCD [get_lib_cells sg13g2_sdfrbpq_*]
