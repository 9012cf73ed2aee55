# Ties the scan input of one drain flop high, which cuts its chain in the slice.
/^ SDFH[^ ]* \\u_return\/u_drain\/mark_map\[100\]\$/,/;$/ s/\.SI([^)]*)/.SI(1'b1)/
