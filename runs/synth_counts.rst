Synthesis cell counts
=====================

Counts from Yosys after mapping to the ASAP7 SS libraries, before scan,
placement and repair. Macros are counted apart from standard cells, and the
area column includes the macros of the level.

========= ============== ========== =========== ====== ========== ==========
level     standard cells flip-flops clock gates macros area (um2) SLVT share
========= ============== ========== =========== ====== ========== ==========
trf_slice 77,854         21,372     1481        7      18,879     0.0%
trf_top   46,395         10,982     39          6      6,237      0.0%
========= ============== ========== =========== ====== ========== ==========

The slice has 50 scan chains, fixed at the first synthesis. This netlist would give
ceil(21,372 / 450) = 48, and its longest chain holds 428 flops.
Placed standard cells with 6 slices: 6 x 77,854 + 46,395 = 513,519.
