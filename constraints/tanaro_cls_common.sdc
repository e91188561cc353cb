# ------------------------------------------------------------------
# tanaro_cls_common.sdc : interfaces, crossings and derates
# ------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set key_inputs       [get_ports {key_valid key_data*}]
set key_outputs      [get_ports key_ready]
set result_inputs    [get_ports res_ready]
set result_outputs   [get_ports {res_valid res_data*}]
set ring_inputs      [get_ports {ring_in_valid ring_in_sof ring_in_data*}]
set ring_outputs     [get_ports {ring_out_valid ring_out_sof ring_out_data*}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs  [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [concat $key_outputs $result_outputs]
set_load 10 [concat $ring_outputs $core_scan_outputs $ring_scan_outputs]

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# Register clock pins are held to 60 ps at the typical corner. A clock
# buffer's output transition is about 1.46 times longer at SS than at TT
# for the same load, so every pin of the trees is held to 85 ps, which
# binds at SS.
set_max_transition -clock_path 85 [all_clocks]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$core_outside -max 400  $key_inputs
set_input_delay  {*}$core_outside -min 0    $key_inputs
set_output_delay {*}$core_outside -max 400  $key_outputs
set_output_delay {*}$core_outside -min 0    $key_outputs

set_input_delay  {*}$core_outside -max 500  $result_inputs
set_input_delay  {*}$core_outside -min 0    $result_inputs
set_output_delay {*}$core_outside -max 500  $result_outputs
set_output_delay {*}$core_outside -min 0    $result_outputs

set_input_delay  {*}$ring_outside -max 4500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

set_input_delay  {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$ring_outside -max 3000 $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_scan_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0    $ring_scan_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Each reset input is captured by a two-flop synchronizer in its own
# domain, so only the wire to the first stage is bounded and its hold
# check against the clock is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------
# Table write crossing
# ------------------------------------------------------------------

# Request and acknowledge are levels, each from one register into the
# first stage of a two-flop synchronizer in the other domain. Only D pins
# are named, so the scan paths into the same flops keep their hold checks.
set request_source [get_cells u_ring_node.wr_req_reg]
set request_sync   [get_pins -of_objects [get_cells u_write_port.u_request_sync.stage1_reg] -filter "name == D"]
set ack_source     [get_cells u_write_port.wr_ack_reg]
set ack_sync       [get_pins -of_objects [get_cells u_ring_node.u_ack_sync.stage1_reg] -filter "name == D"]

# The synchronizer resolves any arrival time, so one core period only
# bounds the skew against the payload, and the clocks have no hold
# relation.
set_max_delay $core_period -ignore_clock_latency -from $request_source -to $request_sync
set_false_path -hold -from $request_source -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from $ack_source -to $ack_sync
set_false_path -hold -from $ack_source -to $ack_sync

# The payload is loaded one ring cycle before the request rises and held
# while it is high, and the core copies it only once the synchronized
# request is seen. One core period keeps it well ahead of the request.
set payload_registers [get_cells {u_ring_node.wr_kind_reg u_ring_node.wr_subset*_reg u_ring_node.wr_addr*_reg u_ring_node.wr_data*_reg}]
set copy_inputs       [get_pins -of_objects [get_cells {u_write_port.tw_kind_reg u_write_port.tw_subset*_reg u_write_port.tw_addr*_reg u_write_port.tw_data*_reg}] -filter "name == D"]
set_max_delay $core_period -ignore_clock_latency -from $payload_registers -to $copy_inputs
set_false_path -hold -from $payload_registers -to $copy_inputs

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

# 5% on-chip variation on every cell and net
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry 10% instead.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
