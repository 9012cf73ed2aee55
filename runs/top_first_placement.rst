Top: first placement
====================

The top (63,268 cells of its own, 14,164 flops, a scratch package with 32 core
chains) was placed around eight copies of the first placed slice, each 305.3 x
192.2 um, in an outline of 1,281.1 x 508.5 um.

The worst setup slack after repair was -717 ps, and every one of the twelve worst
endpoints was a scan input::

   Startpoint: scan_in[431] (input port clocked by core_clk)
   Endpoint: u_pay_port/u_queue/entry[1007]$_DFF_P_
     500   500 v input external delay
     ...   seven wire buffers across the die
    1869 v u_pay_port/u_queue/entry[1007]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    -717   slack (VIOLATED)

The scan ports had been placed on the south edge before the chains existed, so
the chain stitched into the payload queue at the east end started from a pin at
the west. OpenSTA times the SI pin in functional mode too, with ``scan_en`` held
at 0, and so does sign-off.

Fix: after stitching, each scan port moves along the south edge to the free
track nearest its chain's first or last flop (for a slice's chain, nearest the
slice's own scan pin).

The worst functional path was the tag pool's grant, -363 ps at
``u_tag_pool/tag[2]``, reported to the RTL owners.

==================== =============
figure               after repair
==================== =============
worst setup slack    -717 ps
total negative slack -40.3 ns
worst hold slack     13.8 ps (ideal clocks)
==================== =============
