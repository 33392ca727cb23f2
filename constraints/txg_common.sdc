# ----------------------------------------------------------------------
# txg_common.sdc : ports, derates and crossings of every mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and regfile macros have a typical view only, so their delays get 10%.
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# host read completions
set completion_inputs [get_ports {cpl_tvalid cpl_tdata[*] cpl_tkeep[*] cpl_tuser[*] cpl_tlast}]
set_input_delay  {*}$outside -max 355 $completion_inputs
set_input_delay  {*}$outside -min 0   $completion_inputs
set_output_delay {*}$outside -max 355 [get_ports cpl_tready]
set_output_delay {*}$outside -min 0   [get_ports cpl_tready]

# fragment requests
set request_inputs [get_ports {req_valid req_queue[*] req_addr[*] req_len[*] req_first req_last req_pkt_len[*]}]
set_input_delay  {*}$outside -max 285 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 320 [get_ports req_ready]
set_output_delay {*}$outside -min 0   [get_ports req_ready]

# tags and free tags
set tag_outputs [get_ports {tag_valid tag_id[*] tag_free_valid tag_free_id[*]}]
set_output_delay {*}$outside -max 320 $tag_outputs
set_output_delay {*}$outside -min 0   $tag_outputs

# packets
set packet_outputs [get_ports {pkt_tvalid pkt_tdata[*] pkt_tkeep[*] pkt_tlast pkt_tuser[*]}]
set_input_delay  {*}$outside -max 285 [get_ports pkt_tready]
set_input_delay  {*}$outside -min 0   [get_ports pkt_tready]
set_output_delay {*}$outside -max 285 $packet_outputs
set_output_delay {*}$outside -min 0   $packet_outputs

# core scan chains
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$outside -max $scan_input_delay  $core_scan_inputs
set_input_delay  {*}$outside -min 0                  $core_scan_inputs
set_output_delay {*}$outside -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$outside -min 0                  $core_scan_outputs

# ----------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# register ring frames
set ring_inputs  [get_ports {ring_in_valid ring_in_hop[*] ring_in_write ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_hop[*] ring_out_write ring_out_addr[*] ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Chain 15 holds the ring clock's flops, so its ports time against ring_clk.
set_input_delay  {*}$ring_outside -max $scan_input_delay  [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0                  [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $scan_output_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0                  [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------

# Every crossing ends on the first flop of a two-flop synchronizer, or on a
# register that a synchronized handshake enables. One core period bounds
# each, so a handshake takes the cycles that the specification counts.
set crossing_bound 711.1

set core_first_stages [get_pins {u_ring.u_flush_req_sync.stage1*/D u_ring.u_snap_req_sync.stage1*/D}]
set ring_first_stages [get_pins {u_ring.u_flush_ack_sync.stage1*/D u_ring.u_snap_ack_sync.stage1*/D}]
set ring_mirrors      [get_pins {u_ring.dropped_mirror*/D u_ring.len_error_mirror*/D u_ring.status_mirror*/D}]

# flush and snapshot requests, ring to core synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
# hold is absorbed by the synchronizer
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages

# flush and snapshot acknowledges, core to ring synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_first_stages
# hold is absorbed by the synchronizer
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages

# The snapshot is held still from before the acknowledge rises until after
# the ring has copied it, so only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_mirrors
# held data, no hold check
set_false_path -hold -from [get_clocks clk] -to $ring_mirrors

# Resets are asserted asynchronously at the pins and enter through their
# own synchronizers, so only the wire to the first flop is bounded. The
# input delays name each pin's own clock and are overridden below.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set core_reset_first [get_pins {u_rst_sync.u_sync.stage1*/D}]
set ring_reset_first [get_pins {u_ring_rst_sync.u_sync.stage1*/D}]

# core reset pin to its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# ring reset pin to its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first
