# Ties the enable of every slice's clock gate high, so that no slice clock stops in idle.
/^ ICG[^ ]* \\g_slice\[[0-9]*\]\.u_clock\/u_gate\/u_icg /s/\.ENA([^)]*)/.ENA(1'b1)/
