Top: unbuffered test_mode and scan_en nets
==========================================

The second top placement (slices of 77,371 cells, 250.8 x 157.7 um; top outline
1,063.1 x 439.4 um) ended with a worst setup slack of -1,167 ps, on 1,538
endpoints::

   ^ u_reset/core_pipe_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)          94
   v u_reset/_10_/Y (NAND2x2_ASAP7_75t_SL)   slew 11,522 ps       123
   v wire14002/Y (BUFx16f_ASAP7_75t_SL)                          1,377
   ...
   v g_column[3].u_io/return_valid[1]$_SDFF_PN0_/D              2,337
   -1167.05   slack (VIOLATED)

The NAND's other input comes from ``test_mode`` through an inverter, and the
``test_mode`` net itself, 64 pins across the die from one port, had a slew of
281,620 ps. ``buffer_ports`` and ``repair_design`` leave a net alone while case
analysis holds it constant, and the functional SDC holds ``test_mode`` and
``scan_en`` at 0. ``scan_en`` reaches every scan flop's SE pin (14,720 pins at the
top, about 21,000 in a slice), so it had the same fault.

Fix: the placement stage lifts the case analysis on both ports for port buffering
and electrical repair, and sets it again before timing repair.

The run after the fix also took a newer RTL (commit 44b251b), so the figures
below show both changes together.

==================== ========== ===========
figure               before     after
==================== ========== ===========
worst setup slack    -1,167 ps  -233 ps
total negative slack -610 ns    -2.3 ns
violating endpoints  1,538      25
==================== ========== ===========
