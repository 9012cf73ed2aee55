Synthesis cell counts
=====================

Counts from Yosys after mapping to the ASAP7 SS libraries, before scan,
placement and repair. Macros are counted apart from standard cells, and the
area column includes the macros of the level.

========= ============== ========== =========== ====== ========== ==========
level     standard cells flip-flops clock gates macros area (um2) SLVT share
========= ============== ========== =========== ====== ========== ==========
trf_slice 77,440         21,323     1481        7      18,823     0.0%
trf_top   66,977         14,712     51          8      8,620      0.0%
========= ============== ========== =========== ====== ========== ==========

Slice scan chains: ceil(21,323 / 450) = 48.
Placed standard cells with 8 slices: 8 x 77,440 + 66,977 = 686,497.
