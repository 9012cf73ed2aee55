# Fetcher top level, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan is off in functional mode: the clock gates' test enables and the scan
# flops' shift enables are held low, and the reset synchronisers are live.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The slice views give their input pins no slew limit, so the cells' own
# limit is set on the whole design, and nets into a slice get repaired too.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core_clk and fabric_clk are asynchronous. Every crossing is a two-flop
# synchroniser or data held while a synchronised request or acknowledge is
# pending, so we bound its delay by one core_clk period from the launching edge
# and leave out hold, which has no meaning between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The resets are asynchronous inputs, each sampled only by two-flop synchronisers.
# We bound them like a crossing and leave out hold for the same reason.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# completions, west edge
set_input_delay {*}$core -max 680 [get_ports {cpl_valid cpl_hdr* cpl_data*}]
set_input_delay {*}$core -min 0 [get_ports {cpl_valid cpl_hdr* cpl_data*}]

# read requests, west edge
set_output_delay {*}$core -max 625 [get_ports {rreq_valid rreq_data*}]
set_output_delay {*}$core -min 0 [get_ports {rreq_valid rreq_data*}]
set_input_delay {*}$core -max 625 [get_ports rreq_ready]
set_input_delay {*}$core -min 0 [get_ports rreq_ready]

# descriptors, east edge
set_input_delay {*}$core -max 500 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# payload, east edge
set payload [get_ports {pay_valid pay_data* pay_qp* pay_sop pay_eop pay_bytes* pay_err}]
set_output_delay {*}$core -max 500 $payload
set_output_delay {*}$core -min 0 $payload
set_input_delay {*}$core -max 500 [get_ports pay_ready]
set_input_delay {*}$core -min 0 [get_ports pay_ready]

# receive DMA bus, west to east
set_input_delay {*}$core -max 560 [get_ports dma_in*]
set_input_delay {*}$core -min 0 [get_ports dma_in*]
set_output_delay {*}$core -max 560 [get_ports dma_out*]
set_output_delay {*}$core -min 0 [get_ports dma_out*]

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan pins carry nothing in this mode, but the chains' last flops still drive
# scan_out. We hold both ends to the descriptors' 500 ps, on the clock of their
# chain; the fabric chain is the last one.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in [get_ports scan_in*]
set core_scan_out [get_ports scan_out*]
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set core_scan_in [lsearch -all -inline -not -exact $core_scan_in $fabric_scan_in]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out $fabric_scan_out]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 500 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 500 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# With scan_en held low, a scan input reaches only the SI pins of the chains'
# first flops, which their scan multiplexers do not select, so no setup check
# from it is real in this mode. Hold checks stay. make scan-func-proof shows on
# the routed netlists that every such endpoint is an SI pin held deselected.
set_false_path -setup -from [get_ports scan_in*]
