Top: clock trunks, AHB-Lite pins at one mouth and the functional scan false path
===============================================================================

The top of ``top, f9e8302`` (``top_current_route.rst``) showed three faults of the flow in its
reports. The tree builder's clock-net repair reached the register root of the core clock over
data buffers on the port's net, one leg of 219 um with 432 ps of slew at SS, and the fabric
clock's root input read 346 ps. Global route spent its setup repair on ``scan_in`` paths in
functional mode (-104.1 ps), where the scan multiplexers never select them. The AHB-Lite pins lay
at two channel mouths 257 um apart, so the fabric registers did too.

Changes
-------

* The tree stage takes the builder's wire buffers off both clock ports and feeds each root from a
  trunk of clock buffers placed by the script, one beside the port and then one every
  ``TOP_CTS_TRUNK_STEP`` (70 um) up the port's channel and across, skipping points that no row
  covers. The slice branch gets a repeater every 70 um along the spine in place of one halfway
  past 200 um (2f6b09f).
* The AHB-Lite pins, ``fabric_clk`` and ``fabric_rst_n`` share the mouth of the core clock's
  channel (2f6b09f).
* In functional mode setup from ``scan_in`` is false, hold stays (93ee0bc).
  ``make scan-func-proof`` shows on the routed netlists, read flat with the mode's case analysis,
  that every endpoint of every scan input is an SI pin whose SE is 0: 333 scan inputs, 333 such
  endpoints on the routed top of acf5398 with the slice of 9eae53a. With one chain head held in
  shift (``tests/cases/scan_func_enable_high.tcl``) it fails.
* The DMA bus pins skip every M6 track within one track of the M6 power straps, and the power
  grid stage stops if a pin or the first 2 um of its track is that close (4df394c). On the
  floorplan of f9e8302 the check finds 150 such pins; on the new floorplan all 1,088 pass.

Runs
----

The run ``top, 93ee0bc`` is the top rebuilt from its floorplan on the branch at 93ee0bc, with the
views of ``slice, 9eae53a`` and 4 threads, through global route. The DMA pin change of 4df394c came
after it and was run through the power grid stage only.

================================== ============ ============ ============ ============
figure                             f9e8302,     93ee0bc,     f9e8302,     93ee0bc,
                                   tree         tree         global route global route
================================== ============ ============ ============ ============
setup WNS, SS (ps)                 -65.9        -18.1        -104.1       -0.3
setup TNS (ns)                     -1.4         -0.1         -1.3         -0.0
hold WNS, FF (ps)                  -14.2        -22.9        +3.8         +1.0
worst clock slew, SS (ps)          345.9        189.0        332.7        233.4
insertion, SS and FF (ps)          787.1, 506.3 806.8, 504.0 --           --
slices against the top's           -8.6 to 4.0  -6.5 to 2.2  --           --
registers, SS (ps)
slices against the top's           -10.0 to 6.7 -3.3 to 4.5  --           --
registers, FF (ps)
hold buffers                       9,611        9,647        1,765        1,180
utilization                        71.5%        71.5%        71.6%        71.6%
stage time (min)                   22.0         26.7         45.5         49.0
================================== ============ ============ ============ ============

The placement of ``top, 93ee0bc`` read +4.4 ps, hold +9.7 ps with ideal clocks and 71.0%, against
+3.3 ps, +14.2 ps and 71.1% for ``top, f9e8302``.

Global route of ``top, 93ee0bc`` had no overflow (M2 32%, M3 18%, M4 32%, M5 11%, M6 25%,
M7 0.3%). The worst clock slew after its tree is inside the builder's own tree, on level-four nets
of ten or eleven loads (189.0 ps at ``clkbuf_leaf_130_core_clk_regs/A``); the trunks and the spine
read at most 131 ps on placement estimates. The fabric root now sits beside its port.

Not run: detailed route and sign-off of ``top, 93ee0bc``, and any stage of the top after 4df394c
beyond its power grid. The slice branch's delays after routing are what broke hold by 40 ps at FF
in ``top, f9e8302``, and the repeaters' effect on them is seen only after a detailed route.
