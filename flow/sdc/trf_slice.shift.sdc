# Fetch slice, scan shift mode (ps, fF)

# core clock from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds the clock gates open and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]

# The chains run from the top's scan_in pins to its scan_out pins through the spine,
# with a quarter of the period for the tester at the top. We keep the functional
# split and give the outside 60% of the shift period (6 ns).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, registers at both ends as in functional mode
set inputs [get_ports {rst_n desc_valid desc_data* rreq_ready rreq_gnt rreq_tag* cpl_* pay_ready cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_mrrs*}]
set outputs [get_ports {desc_ready desc_busy rreq_valid rreq_data* tagfree_* pay_valid pay_data* pay_qp* pay_sop pay_eop pay_bytes* pay_err cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 $outputs
set_output_delay {*}$outside -min 0 $outputs
