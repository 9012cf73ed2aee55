Synthesis cell counts
=====================

Counts from Yosys after mapping to the ASAP7 SS libraries, before scan,
placement and repair. Macros are counted apart from standard cells, and the
area column includes the macros of the level. This file is written by
scripts/synth_counts.py (make synth-counts) from the synthesis reports.

========= ============== ========== =========== ====== ========== ==========
level     standard cells flip-flops clock gates macros area (um2) SLVT share
========= ============== ========== =========== ====== ========== ==========
trf_slice 77,958         21,427     1481        7      18,882     0.0%
trf_top   48,406         11,229     39          6      6,426      0.0%
========= ============== ========== =========== ====== ========== ==========

The slice has 50 scan chains, fixed at the first synthesis. This netlist would give
ceil(21,427 / 450) = 48, and its longest chain holds 429 flops.
Placed standard cells with 6 slices: 6 x 77,958 + 48,406 = 516,154.
