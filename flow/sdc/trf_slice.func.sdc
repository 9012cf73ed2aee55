# Fetch slice, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in functional mode: the clock gates' test enables and the scan
# flops' shift enables are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Every slice port is a register inside the slice, and the other end is a register
# in the top's column stage beside the slice, across the spine wiring. We give the
# top 60% of the period (750 ps) and keep 500 ps for the slice's own pin-to-register
# and register-to-pin wiring.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n desc_valid desc_data* rreq_ready rreq_gnt rreq_tag* cpl_* pay_ready cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_mrrs*}]
set outputs [get_ports {desc_ready desc_busy rreq_valid rreq_data* tagfree_* pay_valid pay_data* pay_qp* pay_sop pay_eop pay_bytes* pay_err cfg_ack cfg_err cfg_rdata*}]

# spine interfaces
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports, plain register ends in this mode
set_input_delay {*}$outside -max 750 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
