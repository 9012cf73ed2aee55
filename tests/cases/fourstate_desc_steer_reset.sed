# Leaves the core reset of the descriptor steering unconnected, so desc_ready is unknown after reset.
/ u_desc_steer *(/,/^  );/ s/\.rst_n\( *\)([^)]*)/.rst_n\1()/
