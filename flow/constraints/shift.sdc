# Dianthus scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 150 [get_clocks pclk]

# Shift held on
# Every scan flip-flop takes its scan input, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macro views
# The kit gives the SRAM masters one typical view, so their delays carry 10% in place of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port drivers and loads
set clocked_inputs [get_ports {s_win_tvalid s_win_tdata* s_win_tuser* s_win_tlast m_tile_tready apb_p*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk rst_n presetn scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clocked_inputs
set_load 4 [get_ports s_win_tready]
set_load 10 [get_ports {m_tile_t* apb_prdata* apb_pready apb_pslverr apb_irq scan_out*}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Scan chains
# Chains 0 to 7 shift on clk and chain 8 on pclk.
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 3000 {*}$clk_arrival $clk_chain_inputs
set_input_delay -min 0 {*}$clk_arrival $clk_chain_inputs
set_output_delay -max 3000 {*}$clk_arrival $clk_chain_outputs
set_output_delay -min 0 {*}$clk_arrival $clk_chain_outputs
set_input_delay -max 3000 {*}$pclk_arrival [get_ports {scan_in[8]}]
set_input_delay -min 0 {*}$pclk_arrival [get_ports {scan_in[8]}]
set_output_delay -max 3000 {*}$pclk_arrival [get_ports {scan_out[8]}]
set_output_delay -min 0 {*}$pclk_arrival [get_ports {scan_out[8]}]

# Window stream
set window_inputs [get_ports {s_win_tvalid s_win_tdata* s_win_tuser* s_win_tlast}]
set_input_delay -max 400 {*}$clk_arrival $window_inputs
set_input_delay -min 0 {*}$clk_arrival $window_inputs
set_output_delay -max 400 {*}$clk_arrival [get_ports s_win_tready]
set_output_delay -min 0 {*}$clk_arrival [get_ports s_win_tready]

# Tile stream
set tile_outputs [get_ports {m_tile_tvalid m_tile_tdata* m_tile_tuser* m_tile_tlast}]
set_input_delay -max 500 {*}$clk_arrival [get_ports m_tile_tready]
set_input_delay -min 0 {*}$clk_arrival [get_ports m_tile_tready]
set_output_delay -max 500 {*}$clk_arrival $tile_outputs
set_output_delay -min 0 {*}$clk_arrival $tile_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay -max 2250 {*}$pclk_arrival $apb_inputs
set_input_delay -min 0 {*}$pclk_arrival $apb_inputs
set_output_delay -max 2250 {*}$pclk_arrival $apb_outputs
set_output_delay -min 0 {*}$pclk_arrival $apb_outputs

# Reset inputs
# With the synchronizers bypassed, rst_n and presetn reach the registers' resets directly, and rst_n also reaches
# s_win_tready, m_tile_tvalid and the two stream accept terms. The tester holds both resets through the shift, so
# bound each by one shift clock period and check no hold.
set_input_delay 0 [get_ports {rst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bridge to core
# Chains never cross between the clocks, and every other path from pclk to clk ends at a synchronizer or at a
# core register that loads held data. Bound each by one clk period and check no hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to bridge
# The same holds from clk to pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
