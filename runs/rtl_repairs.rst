Repairs of head-slot latency, DRR shares and the eight-slice payload merge
==========================================================================

Five faults of the RTL, each shown by a bench case that fails before its repair and passes
after it. The first three repairs were merged at 0272a92, the fourth at d3c0906, and the fifth is
1daa8b6 with 971baf8. Figures below
are from the bench (Verilator, seed 1) unless a row says otherwise.

Head slot of a QP that the drain has not entered
------------------------------------------------

The drain enters a parked QP only after its head slot has been written (ready flag, pick, leave
of the current QP, row from the QP list memory: four cycles), the same-cycle bypass takes only a
beat written in that cycle, and the head is read only in a cycle without a beat write. When the
host answers several reads of that QP at line rate, the later beats write the reorder buffer in
every cycle, so the head's read came after the last beat of the burst. The misaligned head that
needs the next slot waited the same way.

Repair (3edac73, first version 82eef17): every beat written into a marked slot (a parked QP's head,
or its second slot where the head needs it) is also loaded into one of two 512-bit registers in the
realigner. The drain's first operation on a slot held there is issued like a read but without a
buffer read, and the register reaches the rotator through the bypass side of the existing source
select one cycle later, so every select is a flop. The first version took the register on the
bypass path in front of the rotator; ABC remapped the rotate-and-join datapath around it and the
slice synthesized to 72,027 logic cells, against 69,006 for the second (65,844 before).

New case in the latency run (5a544b7): on every slice the drain first serves another QP of the
slice, then a QP that it has not entered posts two and then eight 512-byte reads, all granted
before the host answers every beat on consecutive cycles. First payload beat after the head
beat, in cycles (limit 18):

=============================== ======= ======= ===================================
case                            before  after   note
=============================== ======= ======= ===================================
two reads, slices 0 to 3        25      14      slices 4 and 5 one cycle less
eight reads, slices 0 to 3      73      14
eight slices, two / eight reads 26 / 74 15      slices 0 to 3, scratch stimulus
worst case of the latency run   73      16      ``FIGURE latency_cycles``; 17 with eight slices
=============================== ======= ======= ===================================

A scratch stimulus (not committed) gave 14 cycles for 1, 2, 3, 8 and 32 reads and for start
offsets 0, 32 and 480. Only the head beat is timed; the later beats of a burst are read from the
buffer once the burst has ended.

DRR shares under slot pacing
----------------------------

A read that reservation refused ended the QP's turn with its deficit kept, and the next turn
added the quantum only while the deficit was below one quantum or 512 bytes. Under load the pool
frees about one read at a time, so nearly every turn ended after one read and the bytes followed
the number of turns, not QUANTUM.

Repair (d38d62f): the scheduler works in rounds. A QP leaves the round when its deficit falls short
of its next read or its work ends, and the quantum is added at its next turn after that. A QP at
its tag quota or refused by reservation keeps its deficit and its place in the round. A new round
starts when no QP with work below its quota is left in it. Rounds alone let a QP that waits for
pool slots hold up a QP that could reserve from its own ``SLOT_MIN``, and the limits run failed on
"payload of the QP on its minimum"; so while fewer than 8 pool slots are free, a QP out of the
round with free slots of its own minimum may take a turn in which only reads that need no pool
slot are granted.

New run ``+test=shares`` (a2dc599): slice 1, ``TAG_QUOTA`` 255, six 4 KB descriptors kept queued on
each QP, MRRS 512, the host answering every read 60 cycles after its transfer, oldest first; bytes
of the 720 reads after the first 60. Each QP must lie within one quantum and two reads of its
quantum's share:

======================= ======================= =========================
QUANTUM                 before                  after
======================= ======================= =========================
512, 1024, 1536         1 : 1.62 : 2.06         1 : 2.00 : 3.00
100, 300, 1000, 2000    1 : 2.73 : 7.76 : 10.33 1 : 2.91 : 9.59 : 19.23
512, 4096               1 : 2.29                1 : 8.00
======================= ======================= =========================

The run prints ``drr_share_error_percent`` (3.9 after the repair, 173.8 before). A scratch case
with 512 and 65535 gave 1 : 119 over the same 720 reads (6 and 714) and 1 : 128.0 over 7,740.

Eight slices: the window of the buffer-write cycle
--------------------------------------------------

The merge passes a slice over for the slot whose window is decided in the cycle in which the
slice's completion beat writes its reorder buffer, since the drain reads nothing then. Slices 6
and 7 (the third stage, eight slices only) got no such pass, so their window in that cycle came
back empty.

Repair (0eb1e33): the offer vector is also registered as it would be with slice 6 passed over and
with slice 7 passed over, and the slice's ``cpl_valid`` (the tag lookup registered in the
completion steering) picks one of the three in the first stage's cycle. The lookup result itself
is the top's worst path, so it feeds no offer logic. The six-slice netlist is logically the same
(47,616 cells before and after, every module the same count).

New target ``make bench-eight`` (f79b67c, in ``make test``): the bench on a copy of the package
with ``NUM_SLICES`` = 8, two QPs a slice at the reset ``TAG_QUOTA``, 4 KB descriptors with reads
still to request, the host answering 150 cycles after each transfer with no jitter or split,
16,000 cycles measured. Each pair must reach 389,284 Mb/s, the six-slice two-slice figure:

=========== =================================================== ===========
slices      before                                              after
=========== =================================================== ===========
6 and 7     293,325 Mb/s (completion port busy in 71.7%)        409,600
0 and 6     348,467                                             397,184
2 and 5     405,146                                             397,286
=========== =================================================== ===========

The pairs 0 and 6 and 2 and 5 are from the merged tree with the first drain version (82eef17).
The timing of the new select was estimated only on an unplaced eight-slice synthesis (+400 ps at
SS with ideal clocks and no wires); no eight-slice layout exists.

Kept misaligned head under a burst
----------------------------------

The repair above left one case. A misaligned QP whose head is filled but needs the next slot is
marked in both slots, and the drain primes only one QP at a time. With three such QPs in a slice,
the drain primes the first, the heads of the other two go into the two parked-beat registers, and
the first beat of a burst on the second QP fills its second slot, is loaded into the older register
and displaces that QP's own head. On entering the QP, OP_PRIME needed a buffer read, which
``head_filled && !rob_write`` held until the cycle after the burst. A kept head written while the
drain was in its QP is never in a register and waited the same way.

Repair (e9f923e, merged at d3c0906): while no other QP is ready and the output queue is empty, the
first operations on an entered QP (``run_count`` still 0) whose head, and the slot it needs, are
filled may read the buffer in a beat's cycle. The beat goes into a 512-bit hold register in the
reorder buffer and is written in the next cycle without a beat write; the drain reads nothing
until then. The hold is dropped if its slot is freed first, which can only happen through a
parked-beat register, so a late write never reaches a slot that has been allocated again. The
filled flags and the parked-beat loads keep the beat's own cycle. The slice synthesizes to 86,985
cells against 84,544 at the parent (reorder buffer 28 to 2,210 cells, drain 8,413 to 8,684).
Without the no-contention condition the take also ran under load and the payload fell to 402,719
Mb/s; with it, the eleven runs give the parent's figures (scratch builds of both at seed 1).

New case in the latency run (1b0d19b): on every slice, rows 12, 42 and 72 at ``TAG_QUOTA`` 255
each post 32 + 512 *k* bytes at 480 bytes above a 4 KB boundary, 60 cycles apart once the previous
QP's reads are granted; the host answers each first read alone and holds the rest, then sends the
second QP's *k* reads in one burst. First payload beat of that QP after the burst's first beat,
in cycles (limit 18):

================================ ============== ======= ==========================================
case                             before         after   note
================================ ============== ======= ==========================================
*k* = 1, 2, 8, slices 0 to 3     18, 26, 74     16      slices 4 and 5 one cycle less
eight slices, *k* = 1, 2, 8      19, 27, 75     17      slices 0 to 3
worst case of the latency run    74             16      ``FIGURE latency_cycles``; 17 with eight
================================ ============== ======= ==========================================

Bench figures of the merged RTL
-------------------------------

The sign-off bench of the CI replica of 0272a92: ``payload_mbps`` 406,487 (406,487 before),
``two_slice_payload_mbps`` 390,431 (389,284), ``partial_payload_mbps`` 102,400,
``latency_cycles`` 16 (17). The bench's eleven runs took about 69 s together with the CI flow
beside them, of which the shares run took 18.8 s.

Slice of the merged RTL
-----------------------

``slice, 0272a92`` in ``runs.rst``: synthesized to 71,191 logic cells with all three repairs (sign-off ``size``;
84,537 in all, 22,714 registers), against 65,844 before and 69,006 for the drain's repair alone.
The outline follows the cell area, 256.716 x 162.000 um against 251.262 x 157.680.

============= ========== ========== ======== ======== =============
stage         WNS (ps)   TNS (ns)   hold     overflow utilization
============= ========== ========== ======== ======== =============
placed        +2.3       0          +9.0     0.10     53.8%
clock tree    -29.0      -0.3       +3.9     --       57.1%
global route  +0.5       0.0        +1.5     0        57.3%
============= ========== ========== ======== ======== =============

The worst path at global route runs from the QP list memory to the drain's ``next_error``, as
before the repairs. The global route's report counts 80 clock pins over the flow's clock slew
target of 60 ps at SS (94.3 ps at worst).

The detailed route ran at 12 threads with nothing else large beside it (126 minutes, peak
42.1 GB; a first try on the first drain version was killed by the out-of-memory killer at 42.9 GB
beside the bench builds of the repair work). Its ten passes left 59,871, 19,389, 20,599, 5,705,
3,292, 2,480, 2,005, 1,864, 1,643 and 1,415 violations, and its final check 1,429, against 138
for the frozen slice (``slice, fb57bc8``). They lie in two clusters of about 700 each: the slot
reservation's cells at the slice's south-west corner (x 10 to 40, y 0 to 15 um) and the slot
allocation's at its centre (x 140 to 180, y 80 to 140 um), the two units where the frozen route
left its 30 shorts. The shorts and spacings there are between the units' own nets, their clock
leaves and the rails, so the units' placement density is the first thing to read; it has not
been measured on this route.

Extracted, the route reads -97.0 ps at SS and +3.6 ps hold at FF, and the ECO stage's 1,001
flavour swaps take it to -25.6 ps (TNS -0.1 ns) and -0.7 ps. The eleven failing endpoints all
run from ``u_cpl_write/stage_slot`` to the enables of the clock gate copies of the realigner's
parked-beat registers (``gen_park[1].u_park_gate``), which the head-slot repair added. The ECO
stages with new cells, whose route of the whole slice from its guides needs as much memory as
this route, have not been run on it, so this is the slice's final database.

The whole sign-off run of this slice (``signoff run signoff/trf_slice.toml -j 4 --record``, at
a248831, beside the top's flow, 2 hours) says **SIGNOFF FAIL**: 21 checks pass, ``rtl`` failed
on 2,623 registers left unmatched or undecided under the load (``--only rtl`` passes 6 of 6 in
226 s right after), and five are open under their rows in ``signoff/pending``:

============ ==============================================================================
check        result
============ ==============================================================================
slack        setup -25.6 ps at SS func on 11 of 50,176 endpoints (the parked-beat gate
             enables); hold -0.7 ps at FF on one endpoint (``drain_head[7]`` into
             ``free_slot0[7]``)
electrical   1,207 pins over the 320 ps slew limit at SS, 193 at TT, 372 at FF
routing      1,392 markers of the router's checker, in the two clusters
drc          60 markers in the 89 of 442 windows drawn (6 M4.S.1, 26 M4.S.2, 20 M5.S.2, 8 V4)
lvs          115 shorts, in the two clusters
============ ==============================================================================

Bench, coverage, mutants, gatesim (22 of 22), power, IR, equivalence, crossings and the timing
checks' constraints pass. The top has been built around this slice's views up to its global
route (rows ``top, a248831`` in ``runs.rst``); its detailed route was cut off in a later pass
(10,033 violations at 30% of it) when the machine that ran it was shut down, and the databases of
both levels were lost with that machine.

Slice of the hold-register repair
---------------------------------

``slice, d3c0906`` in ``runs.rst``: the slice with all four repairs, built from its synthesis at
12 threads (86,978 cells in all, 72,916 logic cells, 23,235 registers; outline 259.038 x 162.000
um).

============= ========== ========== ======== ======== ====== =============
stage         WNS (ps)   TNS (ns)   hold     overflow DRC    utilization
============= ========== ========== ======== ======== ====== =============
placed        +1.7       0          +8.9     0.10     --     54.0%
clock tree    -10.5      -0.0       +0.5     --       --     57.4%
global route  +30.7      0.0        +7.3     0        --     57.9%
routed        -54.6      --         +0.7     --       133    57.9%
ECO           +5.2       0.0        0.0      --       133    57.9%
============= ========== ========== ======== ======== ====== =============

The detailed route ran twenty passes at 12 threads in 6 hours 39 minutes (peak 43.1 GB; a CI
replica beside it during its first pass) and ended at 133 violations, against 1,429 after the ten
passes of ``slice, 0272a92``; 114 lie in the slot reservation (x 0 to 40, y 0 to 20 um) and 19 in
the slot allocation (x 140 to 190, y 80 to 140 um), the two units whose densest 5 um bins hold 83
to 99% cell area after the tree stage. The routed and ECO rows are extracted; the ECO stage's 350
flavour swaps in eight rounds take setup from -54.6 to +5.2 ps, and this is the slice's final
database.

The whole sign-off run of this slice (``signoff run signoff/trf_slice.toml -j 4 --record``, at
1de6abb, beside the top's flow, 8,214 s; ``slice_signoff_excerpt.txt``) says **SIGNOFF FAIL**:
22 checks pass, among them ``rtl`` (6 of 6 in this loaded run), gatesim (22 of 22), mutants (27
of 30 and 20 of 20), IR (VDD 0.53%, VSS 0.44% at 42.3 mW) and every timing item: setup +5.2 ps
at SS, hold +0.04 ps at FF and +13.4 ps at SS. ``slack`` failed only because its pending row was
still listed, and that row is gone. Four are open under their rows in ``signoff/pending``:

============ ==============================================================================
check        result
============ ==============================================================================
electrical   332 pins over the 320 ps slew limit at SS (worst 393 ps at the slot
             allocation's word-gate enables), 100 at TT, 133 at FF
routing      130 markers of the router's checker, in the two clusters
drc          8 markers in the 89 of 442 windows drawn (4 M4.S.1, 4 M4.S.2), in the
             reservation cluster
lvs          8 shorts, in the two clusters
============ ==============================================================================

QPs entered in one burst
------------------------

The hold register took one beat, and until that beat was written, in the first cycle without a
beat write, the drain read nothing from the buffer (``read_free`` was ``!hold_valid &&
(!rob_write || may_take)``). During a line-rate burst that cycle is the one after the burst, so a
second buffer read in the same burst that the parked-beat registers did not cover waited for the
burst's end. Two latency cases show it (55d286d, fail over 18 cycles since 973223a). In the
first, rows 12, 42 and 72 keep misaligned heads, row 102 with its first read held fills the
completion port with its nine later reads, and the held reads of the three rows arrive inside
that burst one row after another, each once the previous row's first payload beat has left. In
the second, row 42's single later window opens a burst, followed at once by the heads of rows 72
and 82 and by row 102's later reads, so the two new heads push row 42's head and second slot out
of the registers.

Repair (6770f0c, names in b0d0d19): the two parked-beat registers and the hold register become
four 512-bit beat registers in the realigner, with a slot number and parked and held flags each
in the drain. A beat written into a parked QP's head slot, or into its second slot where the head
needs it, loads a free register as a parked copy, or else the least recently loaded register
without a held beat. A read that takes a beat's write cycle leaves that beat held in a register,
and may run while any register holds no held beat. Held beats are written one a cycle in cycles
without a beat write and stay as parked copies; a held beat is dropped only when its slot is
freed, and the drain always takes it from its register. The reorder buffer keeps only its port
select. The registers' clock enables read flops and the mark map only, not the read decision: on
the synthesized slice with ideal clocks they arrive at 603 ps, against 594 ps for the parked-beat
gates and 726 ps for the hold register's gate before. The slice synthesizes to 92,223 cells
(77,395 logic cells in sign-off ``size`` against 78,000) with 23,773 registers, against 86,985
and 23,235.

First payload beat after the beat that completes it, in cycles (limit 18), from the top's
``signoff run --only bench`` at e21c111 on six slices:

=========================================== ============== ====== ===========================
case                                        before         after  note
=========================================== ============== ====== ===========================
three QPs in one burst, last with 1 read    66             16     worst of six orders, slice 0
three QPs in one burst, last with 2 reads   72             16
three QPs in one burst, last with 8 reads   120            16
kept head whose next slot left registers    53             15
worst case of the latency run               121            16     17 with eight slices
=========================================== ============== ====== ===========================

The before column is the latency run of 55d286d on the RTL of main (slices 0 to 3; 66, 73 and
121 on slices 4 and 5; the worst with one read is the second QP of the order 42, 12, 72). The other ten runs give the same figures as before the repair (406,487 and
390,431 Mb/s, partial 102,400, share error 3.9%), both levels' benches pass 15 of 15 and 14 of
14, and ``make bench-eight`` passes. Simulation assertions check that a read never takes a write
cycle with all four registers held and that no take lacks a register load; both fired on broken
scratch copies of the drain and never on the repaired one.

The bound stays. No held beat can be written before the burst ends, so at most four reads take a
beat's cycle in one burst, and each QP entered that way also keeps its completing beat in a
register unless that beat passes on the bypass. Three such QPs are served in one burst and a
fourth waits for its end: in a scratch case outside the repository, with three served first, the
fourth took 52, 60 and 108 cycles for one, two and eight reads. More registers would move the
bound, not remove it.

Slice of the fifth repair
-------------------------

``slice, b0d0d19`` was built from its synthesis with the density screens of f127c97 (6 threads
through global route, 14 for the detailed route), from a checkout whose ``rtl/`` and ``flow/``
equal b0d0d19's. The outline grows to 262.602 x 164.160 um for the new cells.

============= ========== ========== ======== ======== ====== ===========
stage         WNS (ps)   TNS (ns)   hold     overflow DRC    utilization
============= ========== ========== ======== ======== ====== ===========
placed        +2.6       0          +9.2     0.10     --     53.9%
clock tree    -18.5      -0.1       +4.7     --       --     56.8%
global route  -0.5       -0.0       +10.0    0        --     57.0%
routed        --         --         --       --       4      57.0%
============= ========== ========== ======== ======== ====== ===========

The tree stage leaves 128 clock pins over the flow's clock-slew target at SS (25 in
``slice, f127c97``), and global route 223 (58), with the worst clock slew at 120.1 ps against the
sign-off limit of 320 ps. The twenty-pass detailed route took 115.5
minutes at 14 threads (peak 43.5 GB), beside the CI replica for its first passes, and left
4 violations (four metal spacings on M3 and M4, three at x 178.5, y 134 to 135 um and one at x 248.7, y 39.9 um); its passes left 68,059, 23,276, 15,593, 1,928, 665, 434, 295, 211, 143, 131, 115, 47, 45, 45, 9, 9, 6, 6, 6 and 4. It has not been extracted.

A fourth QP entered in one burst
--------------------------------

With the four beat registers of 6770f0c, a read that takes a beat's write cycle leaves that beat
held in a register, and held beats were written only in cycles without a beat write, which a
line-rate burst does not have. Each QP entered during the burst whose head only the buffer held
added one held beat, so after three such QPs the fourth QP's head read took the last register
without a held beat, which held the parked copy of that QP's own next slot. ``beat_held`` then read
1111, ``take_window`` and ``read_free`` stayed low in every beat cycle, and the next slot was read in
the first cycle after the burst.

Repair (0fa7128): while a held beat waits, a beat loaded for a marked slot is kept in its register
as a held beat as well, and its buffer write is skipped (``write_kept``). The reorder buffer gives
that cycle to the waiting held beat, or to the drain's read if it takes one. The completing beat of
every QP entered in the burst is such a beat, and the drain frees its slot at the QP's first output
beat, so each QP pays back the cycle that its head read took and the held count stays at one or
two. ``write_kept`` reads the same flops and mark-map lookup as the registers' clock enables and no
read decision, and it switches the port's slot and data selects, not a clock gate. A held beat
whose slot is being freed is no longer written back in that cycle, since the slot can be allocated
again at once. The slice synthesizes to 92,411 cells, 77,476 logic cells in sign-off ``size``
(77,395 before, bar 78,000), with 23,773 registers as before.

Scratch case outside the repository (the input of the fault's report on six slices): rows 12 to
72 of the slice, ten apart, keep misaligned heads, a filler row's thirteen later 512-byte reads fill
the completion port, and inside that burst the held reads of rows 12, 22, 32 and 42 arrive one row
after another, each once the previous row's first payload beat has left, in four orders in which
each row is last once, with one, two or eight 512-byte reads for the last. First payload beat after
the beat that completes it, in cycles (limit 18):

============================ ============== ============= ===================================
last row's reads             before         after         note
============================ ============== ============= ===================================
1                            69 to 79       16            slices 4 and 5: 71 to 81, and 15
2                            77 to 87       16            slices 4 and 5: 79 to 89, and 15
8                            125 to 135     16            slices 4 and 5: 127 to 137, and 15
============================ ============== ============= ===================================

The before column is the worst of the four orders for the last row released; the order that ends
on row 32, with row 12 first, passed before as well. The same scratch bench with all seven rows
released in turn inside one burst, in seven rotations, gives at most 16 cycles, and a probe of
``beat_held`` over that case, this case and the latency run never counts more than two held beats
in any slice. The eleven bench runs of the scratch build keep their figures: ``payload_mbps``
406,487, ``two_slice_payload_mbps`` 390,431, ``partial_payload_mbps`` 102,400, ``latency_cycles``
16 and ``drr_share_error_percent`` 3.9.

The slice's CI checks on the repair with the bench before its new cases (``signoff run
signoff/trf_slice.toml -j 4 --only lock,design,bench,coverage,mutants``, 46 minutes) pass:
bench 14 of 14 with the figures above, coverage 3 of 3, and mutants 27 of 30 (one of them by a
hang) and 20 of 20. The three survivors lie outside the drain (``trf_desc_buffer.sv`` 317,
``trf_issue_control.sv`` 217 and a clock gate's test pin).

With the latency run's new cases merged (four of seven kept heads entered in one burst, each of
the four last once, with one, two and eight reads for the last, and the two payload cases),
``make THREADS=4 bench-eight`` passes: the pairs of slices give 409,600, 396,851 and 406,323 Mb/s
against 389,284, and the latency run's worst is 17 cycles. Its four-of-seven case measures 17
cycles on slices 0 to 3, 16 on slices 4 and 5 and 15 on slices 6 and 7 for every count of reads,
against 73 to 136 on six slices on the RTL before the repair (c32f620).

The top's bench on six slices with the merged cases (``signoff run signoff/trf_top.toml -j 4
--only lock,design,bench``) passes 15 of 15: ``latency_cycles`` 16, the four-of-seven case 16
cycles on slices 0 to 3 and 15 on slices 4 and 5 for every count of reads, and the other figures
as above. Its runs took 183 s in all, beside nothing large. The top's coverage and mutants, and the
slice's checks with the merged cases, were not run.

The bound has one exception, which no case covers: a QP whose kept slot is a held beat and that the
drain leaves before the next slot arrives keeps its register until the drain enters it again. That
takes a host that splits a read's beats around another QP's completing beat, and four such QPs in
one burst hold every register. The order with ``pay_ready`` low during the burst, the eight-slice
build with the scratch case and the timing of ``write_kept`` into the macros' pins were not run.
The payload case that enters four of seven heads was written while that case filled every beat
register with a held beat, and with the repair the mutant it was written for survives the CI replica of
16503d4 (top 29 of 30 and 15 of 20, slice 27 of 30 and 20 of 20).

QPs left with a held beat
-------------------------

A host may spread a read's beats over several completions. When it sends only the first beat of a
QP's next read, the drain leaves that QP after its first output beat, and the slot that completed
that beat is still needed for the second. Where a read had taken a beat's write cycle for that QP,
the beat it displaced stayed held in a register until the burst ended. Every marked beat displaced
the least recently loaded register, so the registers held the newest kept heads, and the QPs that
the host completed first, usually the oldest, needed such a read. After four QPs left in this way,
``beat_held`` read 1111, and the next QP entered whose head only the buffer held waited for the
burst's end.

Bench case (6168dc8, latency run): rows 12, 42, 72, 22, 52, 62, 82, 32 and 92 of each slice keep
misaligned heads, posted 40 cycles apart; a filler's fifteen later reads fill the completion port;
four of the five oldest rows get only the first beat of their 512-byte read, one after another,
each once the previous row's first payload beat has left, with row 12, whose head the drain primed
before the burst, last of the four; then the fifth row gets one later read of 32 bytes or eight of
512, in each of the five places. First payload beat after the beat that completes it, in cycles
(limit 18):

=============================== ============================ ============================
last row's later reads          6168dc8 (slices 0-3 / 4-5)   971baf8 (slices 0-3 / 4-5)
=============================== ============================ ============================
one of 32 bytes                 66 / 69                      16 / 15
eight of 512 bytes              129 / 132                    16 / 15
the four rows before it         16 / 15                      16 / 15
=============================== ============================ ============================

Repair (1daa8b6, with 971baf8): a beat for a marked slot goes to a free register only, and the last
free register is kept for a beat that makes its QP ready, looked up by ``fill_qp`` in the drain's
``qp_needs_next`` and ``qp_count_low``. The parked heads are then those of the QPs that waited
longest, and a completing beat that arrives in a burst finds a register, so a QP whose head is
parked is entered without any read. While a held beat waits, any marked beat may still displace
the least recently loaded register without a held beat, so that the cycle of a head read is paid
back as before. In 1daa8b6 ``write_kept`` also read the lookup, which comes from the tag table
macro's output, and the slice placed at -112.3 ps (tree stage -35.6 ps, worst paths from
``u_tag_table/u_table/u_macro`` into the reorder buffer's ``wd_in``); 971baf8 takes it out of
``write_kept`` again, and the slice places at +2.3 ps (row ``slice, 971baf8``).

The latency run passes with a worst of 16 cycles on six slices and 17 on eight (scratch builds,
seed 1), and its earlier cases print the same figures or one cycle less. The other ten runs pass,
and the workload, two-slice, shares and partial runs print the same lines as before (406,487 and
390,431 Mb/s, share error 3.9%). Sign-off ``size`` counts 77,832 logic cells (77,476 before)
against 78,000. The case adds 70,812 cycles to the latency run (122,457 to 193,269).

The CI replica of 971baf8 (clean clone, empty HOME, beside the slice's flow) exited 0 in 67
minutes: bench 15 of 15 at the top with ``latency_cycles`` 16, coverage 99.91% / 99.67% at the top
and 99.88% / 99.86% at the slice, mutants 30 of 30 and 15 of 20 at the top and 27 of 30 and 20 of
20 at the slice, and ``make bench-eight`` with ``latency_cycles`` 17. The beat-register mutant that
survived before (``beat_candidate[2]`` stuck at 1) is caught by the latency run there.

The registers still bound the QPs that need a read and are then left. A scratch bench at 971baf8,
not in the repository, kept twelve misaligned heads on slice 0 and left 2 to 8 QPs with a held
beat in one burst before a last QP:

====================================== ===================== ================
QPs left, among the kept heads         held beats at the end last QP, cycles
====================================== ===================== ================
4 or 5 of the oldest, every order      1 to 3                15 to 16
6 of the oldest, 4 of 7 orders         3                     15 to 16
6 of the oldest, 3 of 7 orders         4                     130 to 131
4 of the newest                        4                     162 to 163
4 of the newest, then an aligned QP    4                     161
====================================== ===================== ================

Each QP left whose head was read in a beat's cycle keeps one held beat until the burst ends, and
after four no read can take a beat's cycle. A fifth 512-bit register does not fit the slice's cell
count (77,832 of 78,000), and more registers would only move the bound. The order stands in
``signoff/pending`` as ``head_slot_order``. The bench's run ``test=latency_bound`` (``make
latency-bound``, on the eight-slice build) has the case of the four newest rows, and measures 163
cycles for the last QP on slices 0 to 3 and 166 on slices 4 and 5 (six-slice build) with one later
read, 162 and 165 with eight. It stays out of the sign-off runs and ``make test``, because a
failing run there also fails the mutants check at both levels. The order with ``pay_ready`` low during the burst was
not run.

What was not checked
--------------------

* The eight-slice select has no layout; its timing is estimated only from an unplaced
  synthesis.
* Only the head beat of a burst is timed. The beats behind it do not fill a head slot and are read
  from the buffer once the burst has ended, so they reach the payload port up to 24 cycles after
  their write with two reads and 264 with 32 (scratch stimulus).
* A QP entered while another QP is ready or the output queue holds beats reads only in cycles
  without a beat write. The bench has no case of it.
* One mutant of the beat registers survived the bench in the CI replica of 16503d4 (register 2
  counted as a load candidate while it holds a held beat), and is caught by the latency run in
  the CI replica of 971baf8.
* The protocol models do not have the beat registers. The assertion that a held beat's slot is
  never read from the buffer was not seen to fire: no broken copy reached that state before
  another check or the bench's data checks caught it.
* With eight slices the limits run's payload-fairness window misses its bound at some seeds (6 of
  seeds 1 to 15 before the merge repair, 4 after), and ``make bench-eight`` does not run it.
* The bench figures move with small changes of timing: the first drain version gave 406,159 and
  387,973 Mb/s, although its two-slice window held no parked-beat take.
