set_units -time ps -capacitance fF

# main clock
create_clock -name clk -period 904.22 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 8138 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: element input
set outside [at_mean_arrival clk]
set element_inputs [get_ports {elem_tdata[*] elem_tvalid elem_tlast elem_tuser[*]}]
set_input_delay {*}$outside -max 410 $element_inputs
set_input_delay {*}$outside -min 0 $element_inputs
set_output_delay {*}$outside -max 410 [get_ports elem_tready]
set_output_delay {*}$outside -min 0 [get_ports elem_tready]

# clk: LLR bus
set llr_inputs [get_ports {llr_in_data[*] llr_in_valid}]
set llr_outputs [get_ports {llr_out_data[*] llr_out_valid}]
set_input_delay {*}$outside -max 450 $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max 450 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# clk: report
set report_outputs [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast}]
set_output_delay {*}$outside -max 360 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs
set_input_delay {*}$outside -max 360 [get_ports rpt_tready]
set_input_delay {*}$outside -min 0 [get_ports rpt_tready]

# In mission mode the modem top holds scan_en at 0. Its transition is timed
# in the shift mode, at the tester clock, and the flow repairs with it free.
set_case_analysis 0 [get_ports scan_en]

# clk: scan ports, held to a fifth of the period
set scan_budget [expr {0.2 * 904.22}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ring_clk: ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 3260 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3260 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# rst_n is asynchronous and enters through a two-flop reset synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters through a two-flop reset synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on the asynchronous ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# The clocks are asynchronous. Control bits cross through two-flop
# synchronizers. The ring node holds address and data while its request is up,
# and the register bank takes them only when it starts an access and ends every
# access once the request falls, so every path from ring_clk to clk is bounded
# to 0.9 ns.
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the reset flag cross back the same way, bounded to 0.9 ns.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
