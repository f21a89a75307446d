# ------------------------------------------------------------------
# cpart_fast_func.sdc
# Engine top constraints of the 1.2 GHz grade, functional mode
# ------------------------------------------------------------------

# ----------------------------- clocks -----------------------------

set clk_period     833
set reg_clk_period 4000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------ mode ------------------------------

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# ------------------------- drive and load -------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------- derates -----------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The top holds no SRAM of its own. Flat timing of the whole engine
# reads the tiles' SRAMs, which have only a typical view.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late  -cell_delay 1.10 $typical_only
}

# -------------------------- port budgets --------------------------

source /opt/signoff/sdc.tcl
set clk_edge     [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# Column input
set col_inputs  [get_ports {col_valid col_first col_last col_desc[*] col_data[*]}]
set col_outputs [get_ports {col_ready}]
set_input_delay  {*}$clk_edge -max 591 $col_inputs
set_input_delay  {*}$clk_edge -min 0   $col_inputs
set_output_delay {*}$clk_edge -max 591 $col_outputs
set_output_delay {*}$clk_edge -min 0   $col_outputs

# Line output
set line_inputs  [get_ports {line_ready}]
set line_outputs [get_ports {line_valid line_tile[*] line_part[*] line_bits[*] line_data[*]}]
set_input_delay  {*}$clk_edge -max 410 $line_inputs
set_input_delay  {*}$clk_edge -min 0   $line_inputs
set_output_delay {*}$clk_edge -max 410 $line_outputs
set_output_delay {*}$clk_edge -min 0   $line_outputs

# Register port, on reg_clk
set reg_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clk_edge -max 2000 $reg_inputs
set_input_delay  {*}$reg_clk_edge -min 0    $reg_inputs
set_output_delay {*}$reg_clk_edge -max 2000 $reg_outputs
set_output_delay {*}$reg_clk_edge -min 0    $reg_outputs

# Core reset
# The chip's reset net does not shrink with the period, so its input
# delay stays at half of the 1.1 GHz period.
set reset_inputs [get_ports rst_n]
set_input_delay  {*}$clk_edge -max 454.5 $reset_inputs
set_input_delay  {*}$clk_edge -min 0     $reset_inputs

# Scan, half of their clock's period. Chain 39 shifts on reg_clk and the
# other 39 on clk.
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_inputs      [get_ports [concat scan_en $clk_scan_in]]
set clk_outputs     [get_ports $clk_scan_out]
set reg_clk_inputs  [get_ports {scan_in[39]}]
set reg_clk_outputs [get_ports {scan_out[39]}]
set half_clk        [expr {0.5 * $clk_period}]
set half_reg_clk    [expr {0.5 * $reg_clk_period}]

set_input_delay  {*}$clk_edge     -max $half_clk     $clk_inputs
set_input_delay  {*}$clk_edge     -min 0             $clk_inputs
set_output_delay {*}$clk_edge     -max $half_clk     $clk_outputs
set_output_delay {*}$clk_edge     -min 0             $clk_outputs
set_input_delay  {*}$reg_clk_edge -max $half_reg_clk $reg_clk_inputs
set_input_delay  {*}$reg_clk_edge -min 0             $reg_clk_inputs
set_output_delay {*}$reg_clk_edge -max $half_reg_clk $reg_clk_outputs
set_output_delay {*}$reg_clk_edge -min 0             $reg_clk_outputs

# ------------------ crossings of clk and reg_clk ------------------

# The register port's four crossings are bounded to one core period from
# launch to capture, without the clock trees. Hold is not checked
# between the unrelated clocks.

# Request into the clk synchronizer
set request_from [get_cells u_reg_port.request_q*]
set request_to   [get_cells u_reg_port.u_sync_request.capture_q*]
# Synchronizer input, bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from $request_from -to $request_to
# Asynchronous clocks, no hold relation
set_false_path -hold -from $request_from -to $request_to

# Held write, address and data fields, taken under the synchronized request
set field_from [get_cells u_reg_port.field_q*]
set field_to   [get_cells {u_reg_port.access_write* u_reg_port.access_word* u_reg_port.access_wdata*}]
# Qualified fields, stable for the whole transfer, bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from $field_from -to $field_to
# Asynchronous clocks, no hold relation
set_false_path -hold -from $field_from -to $field_to

# Acknowledge into the reg_clk synchronizer
set ack_from [get_cells u_reg_port.clk_ack_q*]
set ack_to   [get_cells u_reg_port.u_sync_ack.capture_q*]
# Synchronizer input, bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from $ack_from -to $ack_to
# Asynchronous clocks, no hold relation
set_false_path -hold -from $ack_from -to $ack_to

# Held read data, taken under the synchronized acknowledge
set read_from [get_cells u_reg_port.read_hold_q*]
set read_to   [get_cells u_reg_port.reg_rdata*]
# Qualified read data, stable while the acknowledge is high, bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from $read_from -to $read_to
# Asynchronous clocks, no hold relation
set_false_path -hold -from $read_from -to $read_to
