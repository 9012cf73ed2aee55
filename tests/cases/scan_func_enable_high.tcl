# damaged case: the first flop of one chain shifts in functional mode
set head [lindex [get_fanout -from [lindex [get_ports scan_in*] 0] -endpoints_only -flat] 0]
set_case_analysis 1 [get_pins [get_full_name [get_cells -of_objects $head]]/SE]
