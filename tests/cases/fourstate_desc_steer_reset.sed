# Leaves the core reset of the descriptor steering unconnected, so desc_ready is unknown after reset.
/ u_desc_steer *(/,/^  );/ s/\.rst_n\( *\)([^)]*)/.rst_n\1()/
# In a flattened netlist the reset is folded into the flop's data: that input is left open instead.
/u_desc_steer\/desc_ready\$_S\?DFF[^ ]* *(/,/;/ s/\.D([^)]*)/.D()/
