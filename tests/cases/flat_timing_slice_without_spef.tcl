# slice copy 3 read without its parasitics
set skip_spef {g_slice[3].u_slice}
