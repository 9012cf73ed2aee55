Pin density in the top's tag pool
=================================

The ten-pass detailed route of ``top, fc90f85`` left 227 markers, every one south of the spine's
middle: 194 in x 300 to 330 um, y 190 to 200 um, and 33 in x 270 to 280 um, y 185 to 200 um,
where the clock trunk comes up the middle channel. By layer: M2 134, M3 55, M4 26, cuts 11; by
kind: 102 end-of-line keep-outs, 56 shorts, 26 metal spacings, 26 end-of-line spacings, 10 cut
spacings and 7 others (the route's ``detail_route_drc.rpt``, counted in 10 um by 5 um bins).

Cause
-----

``scripts/pin_density.py`` counts, in 10 um bins of a DEF, the cell area and the signal pins
(supply pins left out) of the standard cells from the cell LEFs. On the route of
``top, fc90f85`` (its ``8_detail_route`` written out as DEF):

* the tag pool's 11,094 cells sit in x 290 to 360, y 190 to 220, at 15.5 to 17.6 signal pins per
  um2; the densest bins of the whole die are these, and the markers lie in the bins of 16.6 to
  17.6 (x 300 to 330, y 190 to 200); the bin at x 270, y 190 is 95% covered (14.8 pins per um2),
  the trunk's entry;
* the cell area in the same bins is only 41 to 81%, and the top's movable cells cover 8,116 um2
  of the spine's roughly 80,000 um2. The global placer spreads cells only down to its target
  density (0.72); below it the wire length keeps the tag pool packed, and its AND-OR gates carry
  up to 51 pins per um2 of their own area (``AO32x1``: six signal pins in 0.117 um2).

Bins of nearly equal density a row higher (y 210 to 220, 15.5 to 17.0 pins per um2) have no marker, so pin density is the main cause but
not all of it: the tag pool's south rows also carry its nets to the south slices, and that share
has not been measured.

Placement trials
----------------

Each trial placed the floorplan and grid of ``top, fc90f85`` (its ``3_pdn``) again with the flow of
a614997 and one change, 3 threads, in a scratch build; placed WNS at SS with ideal clocks. The
changes for the second, third and fifth trials were edits of the trial build's global placement
script only; none of them is in the flow.

=============================================== ======== ====== ================================
trial                                           WNS (ps) hold   densest signal-pin bin (per um2)
=============================================== ======== ====== ================================
as built (``top, fc90f85``, placed)             +9.1     +9.3   17.0 (tag pool)
soft-blockage screen of 30% over x 290 to 365,  +11.8    +10.0  16.9: the tag pool moved north to
y 186 to 216                                                    y 230 to 250 as a block
placement padding of 3 sites on the tag pool's  +9.1     +9.3   17.0: placement identical; the
instances (``set_placement_padding``)                           global placer reads only its own
                                                                uniform padding
``-routability_driven``                         +9.8     +9.3   17.0: the placer's congestion
                                                                estimate met its target (top 0.5%
                                                                of tiles 0.93), no inflation
target density 0.45                             +3.5     +9.9   11.9 (die-wide); the tag pool
                                                                spread over x 240 to 340,
                                                                y 190 to 240
tag pool cells on wider masters of their family +4.4     +9.2   15.2 in the tag pool (15.9 at
during global placement only (9,700 of 11,074,                  x 410, y 230)
nearest 1.6 times their width)
=============================================== ======== ====== ================================

The inflation is bounded by the library: ``SDFHx4`` is 1.24 times as wide as ``SDFHx1`` and
``AO32x2`` 1.125 times ``AO32x1``.

The density-0.45 placement went through the top's tree stage (38 minutes at 3 threads). Against
the tree of ``top, fc90f85``:

=================================== ====================== =====================
figure (SS unless named)            ``top, fc90f85``       density 0.45
=================================== ====================== =====================
setup WNS                           -14.7 ps               -9.9 ps
hold WNS at FF                      -13.0 ps               -83.5 ps
worst clock-pin slew                215.3 ps (168 pins     389.6 ps (338 pins
                                    over the limit)        over the limit)
port registers from the mean        -16.5 to +28.8 ps,     -17.3 to +68.4 ps,
arrival                             none over the window   197 over the window
hold buffers                        9,596                  9,512
=================================== ====================== =====================

So the lower density takes the tag pool under 12 pins per um2, but the whole top spreads with
it: the port registers and the clock pins that the tree stage closes at 0.72 miss its windows,
and the tree stage would need its own work at that density. Neither the density nor the
inflation has been routed; a detailed route (about three and a half hours) is the only judge of
the markers, and none of these changes is in the flow.

Commands: ``CELL_LEFS=... python3 scripts/pin_density.py DEF --window 240 400 170 250 --prefix
u_tag_pool/``.

Spread after global placement
-----------------------------

Since a248831 the top's global placement stage ends with ``flow/place_spread.tcl``, which scales
the pool's placed cells by 1.2 in x about their centre and by 1.5 in y from their south rows, into
the free north half of the spine; the placement stage's legalizer then takes the overlaps out.
The trials ran on the top's floorplan around views written from the slice's global route of
0272a92 (outline 256.716 x 162.000 um, die 818.028 x 448.000 um), in a scratch build at 3 threads,
each from the same global placement; placed WNS at SS with ideal clocks, pin density of the
placed DEF as above:

=============================================== ======== ====== ================================
trial                                           WNS (ps) hold   signal pins per um2
=============================================== ======== ====== ================================
no spread                                       +4.4     +10.9  pool 15 to 18.0; eight bins of
                                                                16.2 to 18.0, all in the pool
1.5 in x and 1.2 in y about the pool's centre   +1.7     +10.9  pool core 8 to 10; three bins
                                                                over 15 (17.3 at most), where
                                                                the pool's edges meet other logic
1.2 in x about the centre, 1.5 in y from the    +6.6     +10.9  pool 7 to 11; two bins over 15
south rows (the flow)                                           (18.2 at x 350, y 230 um), where
                                                                the pool crosses the spine's
                                                                middle row of other logic
=============================================== ======== ====== ================================

Two trials of a second global placement of the pool alone, with every other cell held (FIRM),
from its placed positions, both stopped with GPL-0305 (divergence): at a target density of 0.45,
and at the common 0.72 with padding of 4 sites. The placer counts the held cells' area against
the pool's target, so in both it pushed the pool out over the spine (wire length up by 33 to 35%)
before it diverged.

The spread thins the pool itself to half its former pin density, but leaves one bin of 18.2 pins
per um2 where the pool and the spine's middle row share space; whether the router's markers
follow it is only known from a detailed route.
