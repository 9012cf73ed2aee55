Slice ECO with new cells
========================

The routed slice of 9eae53a misses hold by 1.8 ps at FF and has 1,206 pins over the 320 ps slew
limit at SS in sign-off, none of which the global route's estimate showed. The flavour swaps of
the ECO stage change no wire, so these misses need new cells and a detailed route of the nets
that the cells touch. Two stages follow the swaps in the slice's flow: ``flow/eco_cells.tcl``
(``10_eco_cells``) repairs and plans the route, ``flow/eco_route.tcl`` (``10_eco_route``) routes.
The top keeps the swaps alone.

Trial
-----

The trial ran both stages under ``make`` at 8 threads on copies of the routed slice of
9eae53a (``8_detail_route`` with its SPEF, and ``9_eco``), outside the main build.

========================================== ============================================
step                                       result
========================================== ============================================
start (SPEF of the routed slice)           setup +12.7 ps, hold +1.3 ps, 1,386 slew
                                           pins (functional case analysis, both corners)
``repair_design``                          180 buffers in 169 nets, 380 slew pins left
split of the nets still over the limit     35 nets, 162 buffers, 6 slew pins left by the
                                           resizer's estimate of the new nets
hold repair, 6 ps margin                   9 buffers, hold +6.0 ps, setup +12.7 ps
cells                                      351 new, 357 changed
nets without wires                         3,148 (new and changed cells, 776 neighbours
                                           in their rows, 80 nets of the route's markers)
stage time                                 18.6 minutes
========================================== ============================================

``repair_design`` judges each net by its own wire estimate, so it passed long nets that the
extraction puts over the limit: a BUFx24 driving 91 clock-gate test enables across the slot
allocation read 391 ps. The stage therefore splits every net that is still over the limit on
the extracted parasitics. Its loads are bisected by place into groups of at most 12, each group
gets a BUFx4f at its centre, and ``repair_design`` then runs once more.

The detailed route of the planned nets stopped three times on DRT-1231, a pin without an access
point, on cells that the repair did not move: ``u_return/u_slot_alloc/gen_word[3].side_word[13]``
(D) in each attempt of the trial of the session before and of this one, then the SE pins of
``u_return/u_cpl_write/gen_tag[159].state_word[3]`` and ``u_issue/u_buffer/head_base[34]``. The
stage now reads these pins from its log, takes the wires of every net of the cells within 1 um
of each, and starts the route again in the same session; two such restarts ran as intended.
The standalone ``pin_access`` on the same database found an access point for every one of the
345,297 cell pins, so such pins cannot be found ahead of the route. The third attempt was ended
by the system's memory limit in its first pass, at about 34 GB, when the top's detailed route
started beside it, so the route's result and its marker count are not known yet.

Each attempt reads the design and its pin access again (about 8 minutes) before the first
pass. If the restarts do not converge, the fallback is to take every signal wire and route the
whole slice again from the kept guides, which takes about 100 minutes and 39 GB here.
