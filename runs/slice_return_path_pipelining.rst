Slice placement after the return-path pipelining
================================================

The placed slice of cf23d1e missed the trial target by 275 ps, and every failing
path read the 256-entry slot link array in the drain's decision cycle or in the
completion write's fill cycle (``placement.rst``). Commit b1ee8dd changed the RTL:

* The drain holds the head slot and the next two slots, with their sidebands and
  filled flags, in registers. The shared port of the link and sideband arrays
  fetches them a cycle ahead, so the decision reads only flops.
* The QP list manager marks a read that loads the drain's row, so the new head's
  slots are read straight from the memory output in the capture cycle.
* The completion write keeps a tag's new pointer and state in an update stage a
  cycle after the data stage, with forwarding to a header of the same tag.

The slice was then synthesized and placed with the unchanged flow, at SS in
functional mode with ideal clocks, 5% OCV and 40 ps of setup uncertainty.

======================== ================== ==================
figure                   cf23d1e            b1ee8dd
======================== ================== ==================
cells after synthesis    77,958             77,735
cells placed             83,387             83,087
flops                    21,427             21,468
utilization              54.4%              54.4%
SLVT share               2.7%               0.6%
worst setup slack        -336.8 ps          +0.5 ps
total negative slack     -509.7 ns          0
failing endpoints        3,179              0
worst hold slack         +8.9 ps            +8.9 ps
======================== ================== ==================

The closest endpoints are now the completion write's fill pointer (+0.5 ps, a
header's valid through the tag table's bind compare into the pointer select),
the drain's shift and head sideband (+2 to +8 ps) and the QP list's drain row
(+3 to +6 ps). Everything else has more than 17 ps::

   0      u_return/u_cpl_write/header_valid$_SDFF_PN0_/CLK
   506    u_return/u_cpl_write   (buffer tree of the header valid)
   901    u_return/u_tag_table   (bind register compare)
   1,160  u_return/u_cpl_write/fill_slot[6]$_DFF_P_/D    slack +0.5 ps

The bench passed all ten runs on this RTL. The payload figure went from 404,193
to 406,487 Mb/s and the two-slice figure from 295,567 to 296,223, and the
head-slot latency stayed at 17 cycles.

The margin is thin for the clock tree, where the unit clock gates and the skew
between gated and free branches cost slack, so the next stage decides whether
another RTL change is needed on the fill pointer path.
