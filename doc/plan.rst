Enceladus-TRF specification
===========================

The fetcher turns send descriptors into PCIe memory reads, puts the completions back in order
for each queue pair (QP) and hands the payload on at line rate, realigned so that byte 0 of a
descriptor is byte 0 of its first payload beat. It is built in ASAP7 for 800 MHz as a top level,
``trf_top``, holding ``NUM_SLICES`` copies of one hardened fetch slice, ``trf_slice``. A slice
serves 128 QPs with a descriptor buffer, scheduler, reorder buffer and drain of its own. The top owns
the 256 tags, steers descriptors and completions to the slices, merges their read requests and
payload, and carries the NIC's receive DMA bus through its spine. The ports, field layouts and
registers are fixed in *Enceladus-TRF interfaces* and are not repeated here.

Levels and sizes
----------------

=============== ============== ========================= =========================================
level           count          own instances (estimate)  macros
=============== ============== ========================= =========================================
``trf_top``     1              17,000                    none
``trf_slice``   ``NUM_SLICES`` 26,000 each               4 ``fakeram_256x128``, 1 ``fakeram7_256x32``,
                                                         2 ``fakeram7_128x64``
=============== ============== ========================= =========================================

``NUM_SLICES`` is chosen at first synthesis between 6 and 8 (768 or 1,024 QPs). We count the
slice's instances *N*\ :sub:`s` and the top's *N*\ :sub:`t` and take the value whose total
``NUM_SLICES`` × *N*\ :sub:`s` + *N*\ :sub:`t` lies nearer to 225,000 placed instances. Both
totals are equally near when *N*\ :sub:`s` = (225,000 − *N*\ :sub:`t`) / 7, which is about 29,700
with the top at 17,000, and a larger slice gives 6. The slice's flop arrays alone come to about
15,800 flops, so 6 is the likely result. The chosen value is set at first synthesis, and the counts
behind it are left for the synthesis record. Neither the function nor any table size changes to
reach a count. The RTL package carries 8 until then.

A read from descriptor to payload
---------------------------------

Take QP 2 (slice 0, row 2) posting 1,000 bytes at host address 0x1020, with ``MRRS`` at 512. The
top's descriptor steering sends the descriptor to slice 0, where it waits in the descriptor buffer.
When the scheduler serves QP 2, the request splitter cuts it at every 512-byte boundary into three
reads: 480 bytes at 0x1020 (eight 64-byte windows), 512 bytes at 0x1200 (eight windows) and
8 bytes at 0x1400 (one window). Before each read leaves, slot reservation takes as many reorder
slots as the read has windows, from QP 2's guaranteed minimum first and then from the slice's
shared pool, and slot allocation links that many free slots to the end of QP 2's list. The read is
pushed to the top without a tag. The read-request merge carries it west, and the tag pool grants a
tag as it leaves the ``rreq_`` port. The grant goes back to the slice, which writes the tag table
entry (QP, first slot, windows).

Completion beats come back on the west edge in address order per tag. Completion steering looks
the tag up and sends each beat to slice 0, header first, and the slice writes it into the next slot
of that tag. The drain sends QP 2's slots in list order. The descriptor's start offset is 32, so
output beat *j* is bytes 32 to 63 of slot *j* followed by bytes 0 to 31 of slot *j* + 1. The 17
slots give 16 beats: fifteen of 64 bytes and a last one of 40 bytes (``pay_eop``). The payload
merge carries the beats east to the ``pay_`` port. Slots are released as they drain, and each
tag goes back to the pool once its last beat has been written.

Fetch slice
-----------

The slice is split into two paths, each a module that only wires its units. The issue path holds
the descriptor buffer, request splitter, DRR scheduler, slot reservation, the pending-request list,
the register access and the DRR memory walk. The return path holds slot allocation, the QP list
manager, tag table, completion write, reorder buffer, drain with realignment, tag return and the
QP list memory walk. Each slice port is a register at the boundary, inside the path that owns it.
Signals between the paths are single-cycle, in ``core_clk``, and come from flops where possible.

Each macro is single-ported and belongs to one unit. A completion beat cannot be stalled, so it
always wins the tag table, and the reorder buffer except for a few reads of the drain (see the
in-order drain), which leave the beat in a register until a cycle without a beat. A table that
two units change has one owner, and the other unit asks it by a signal.

Issue path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - operation and pipeline
     - state
   * - descriptor buffer
     - A pushed descriptor is written into a free entry and linked behind the QP's last entry in the
       cycle after the slice's input register. The QP's bit in the work vector is set one cycle
       later. ``desc_ready`` follows the push window of *Enceladus-TRF interfaces* (Push
       interfaces): it stays high only while the free entries cover four more pushes beyond those
       already counted. The head entry of the QP that the issue sequence looks up is read in two
       stages, a match and then an AND-OR read, and a step of that entry is forwarded into the
       second stage in the cycle in which it is written.
     - 32 entries in flops: QP row, address, remaining length, start offset, first-read flag, link,
       and a work vector (128 bits)
   * - request splitter
     - Forms the next read of the looked-up head entry in two stages. Stage 1 computes the byte
       count *b* = min(remaining, ``MRRS`` − address mod ``MRRS``) and the windows
       *n* = ⌈(address mod 64 + *b*) / 64⌉ from the low address bits only. Stage 2 presents the
       read to reservation and holds it while reservation decides. When the read is reserved the
       entry steps on (address + *b*, remaining − *b*), and the entry is freed after the read that
       ends it.
     - none beyond the entry
   * - DRR scheduler
     - Round robin, in rounds, over QPs that have work and are below their tag quota. The QP after
       the last one read is found among those still in the round by a two-stage search over eight
       groups of sixteen. Its row is read from the DRR memory while the current QP is served (one
       cycle for the read, one to capture) and waits in the capture register. The QP issues reads
       while its deficit covers the next read's byte count, each read taking its byte count from
       the deficit. When the deficit falls short or the work ends (deficit cleared), the QP leaves
       the round and is owed its quantum. At its quota or on a refusal by reservation it keeps its
       deficit and its place in the round. A new round starts when no QP with work below its quota
       is left in it, so shares follow the quanta also when the slots set the pace. While the
       shared pool has fewer than 8 free slots, a QP out of the round with room in its own minimum
       may still take a turn, in which reservation grants only reads that the minimum covers, so a
       QP waiting for pool slots never holds up another QP's minimum. A leave writes the held row
       back, and in the same cycle the row read ahead becomes the held row, with its quantum added
       if it is owed. The QP just left is not read ahead again for three cycles, until its leave
       and its last advance have reached the search. A ``cfg_`` write to the held QP updates the
       held copy, and a take-up waits for a pending write (review R3). Any other ``cfg_`` access
       drops the row read ahead, which is read again after the write, so a held row never carries
       an old quantum or quota. A quota write clears the at-quota vector, and a QP still at its
       quota is marked again when it is left.
     - ``fakeram7_128x64``: quantum, deficit, owed flag, tag quota per QP, a held row register,
       the capture register, tags in use per QP, the at-quota and out-of-round vectors in flops
   * - slot reservation
     - One cycle, so that a QP can issue back to back: compare the QP's slots in use with its
       minimum and the free shared slots, select, count. A read of *n* windows takes
       *o* = min(*n*, max(0, minimum − in use)) slots from the QP's minimum and *n* − *o* from the
       pool, and is refused if the pool has fewer free slots than that. A release lowers the QP's
       slots in use, and the part that was above its minimum goes back to the pool. The pool
       counter equals 256 less the sum of the minimums less the slots that QPs hold above their
       minimums. The decision may use counts a cycle or two old, which is safe because only
       releases can have happened meanwhile. The counts are sampled for the QP that the issue
       sequence looks up, so a new QP's counts are read while the last read of the previous QP is
       still being decided. A flag per QP tells the scheduler that the QP has slots of its own
       minimum free. A refused turn on the own minimum clears the flag until the QP's slots in use
       or its minimum change.
     - per-QP slots in use (9 bits), per-QP minimum (4 bits), own-room flags, free pool slots
       (9 bits), all in flops
   * - issue sequence
     - The front checks the served QP's next read against its deficit and tag quota, asks
       reservation for its slots and commits the read, which steps the descriptor and spends the
       deficit. Once the turn is known to end (the request of its last read, a refusal or a failed
       check) the head lookup moves on to the QP read ahead, so that QP's first read is ready
       soon after the leave. From one grant to the next the front takes six cycles on a change of
       QP, seven within a descriptor and nine after a read that ends its descriptor. Up to two
       committed reads wait for the back, which has their slots allocated one read at a time and
       pushes each read inside the ``rreq_`` window. Allocation takes *n* + 2 cycles for a read of
       *n* windows, and this sets the sustained issue rate.
     - two committed reads and the push register
   * - pending requests
     - Keeps the pushed reads (QP, first slot, windows) in push order. Each ``rreq_gnt`` binds the
       oldest one to the granted tag and sends it to the tag table. At most four pushed reads wait
       for their tag table write, so the issue path stops pushing at four.
     - small FIFO in flops
   * - register access
     - Serves ``cfg_`` accesses: ``QUANTUM`` and ``TAG_QUOTA`` by a read or write of the DRR row,
       ``SLOT_MIN`` in flops with the refusal rules of *Enceladus-TRF interfaces* (Per-QP
       registers). A ``cfg_`` access takes the DRR memory ahead of the scheduler. An access is
       held until both memory walks have ended.
     - none
   * - DRR memory walk
     - After reset writes all 128 rows with quantum 512, quota 16 and deficit 0, one row a cycle.
     - row counter
   * - busy
     - ``desc_busy`` is the registered OR of the issue path's work (descriptors, reads not yet
       granted, register access, reset, walk) and the return path's ``busy``.
     - one flop

Return path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - operation and pipeline
     - state
   * - slot allocation
     - On ``alloc_valid`` takes *n* free slots, one a cycle from a two-stage find-first over the
       free bitmap, links each behind the previous one, and writes each slot's 14-bit sideband:
       the descriptor's start offset (6 bits), sop on the first slot of a descriptor, eop on its
       last, and the lane of the descriptor's last byte (6 bits) on the eop slot (review R4). The
       QP list manager appends the slots to the QP's list, and ``alloc_done`` returns the first
       slot. Reservation has already made sure that *n* slots are free.
     - free bitmap (256), slot link array (256 × 8) and slot sideband (256 × 14) in flops
   * - QP list manager
     - Sole owner of the QP list memory (head, tail, length per QP). It keeps the row of the QP
       being appended and the row of the QP being drained in two row registers, or in one when they
       are the same QP, and writes a row back when its unit moves to another QP (review R1). A row
       is read in one cycle and captured in the next. A read that loads the drain's row is marked
       when it is issued, so the drain can read the new head's slots in the capture cycle. After
       reset it walks all 128 rows with an empty list, one row a cycle.
     - ``fakeram7_128x64`` and two row registers
   * - tag table
     - Indexed by tag: QP, first slot, windows due. A bind is written in a cycle in which no
       completion header reads the table and no beat is in the completion write's data stage, and
       ``bind_written`` answers it. Up to four binds wait in
       registers, and each header's tag is compared with them, so a header that meets a waiting
       bind takes its entry from the register (review L4). The table is read in the header's cycle,
       one cycle ahead of the data. Active bits in flops mark the tags in use.
     - ``fakeram7_256x32``, four bind registers, active bits (256)
   * - completion write
     - The header comes one cycle before its data. The tag's fill pointer, set to the first slot at
       bind, gives the slot, and the beat is written into the reorder buffer in the data's cycle,
       when the slot's filled bit is set and its link is read. The tag's new pointer and state are
       written in the next cycle from registers, and a header of the same tag in between takes
       them from the data or that update stage. A beat for a tag with no active entry is dropped.
       The slot that allocation marked last retires the tag. An error beat ends its read: the
       windows not yet arrived are marked filled with error, one a cycle along the links, and the
       tag then retires.
     - fill pointer (256 × 8) with active and error bits per tag, filled and error bitmaps (256
       each)
   * - reorder buffer
     - 256 slots of 64 bytes, 16 bytes of each slot in each of the four macros, which are written
       and read together. In a cycle without a beat write the drain reads, unless a held beat
       from the drain's beat registers waits, in which case that beat is written. A read that
       takes a beat's cycle leaves the beat held in a beat register. A beat that stays in a beat
       register as a held beat is not written, and its cycle goes to a read or to a waiting held
       beat (see the in-order drain).
     - four ``fakeram_256x128``
   * - in-order drain
     - A QP is ready when its head slot is filled, or, when the head's beat also needs bytes of the
       next slot, when both are filled. The drain picks a ready QP round robin over a two-stage
       search, reads its head slot and follows the links. It keeps its QP while the next slot is
       filled, for at most 64 slots while another QP is ready, and then moves on. The head slot, the
       slot after it and the one after that are held in registers with their sidebands and filled
       flags. One port of the link and sideband arrays fetches them a cycle ahead, so the decision
       reads no array. A new QP's head is read in the cycle its row arrives from the QP list memory.
       After an eop beat that frees two slots, or when the list grows under the drain, the window
       refills in a cycle or two, and only an operation that needs the slot after the head waits for
       it. A beat written into the slot that the drain takes next also goes straight into the
       drain's read register (review R2). A QP that the drain has not entered needs a few cycles to
       be picked and to get its row, and a burst of beats behind its head would hold off the head's
       read until the burst ends. Four 512-bit beat registers beside the realigner cover this. A
       beat written into a parked QP's head slot, or into its second slot where the head needs it,
       is loaded into a free register as a parked copy. The last free register is kept for a beat
       that makes its QP ready (an aligned head, or the later of a misaligned head's two slots),
       so the parked heads are those of the QPs that have waited longest, whose next reads the
       host got first. While no other QP is ready and the output queue is empty,
       an operation whose slot is in a register takes it from there instead of a buffer read, with
       the timing of a read, and the parked copy is dropped. Under the same condition, once the head
       and the slot it needs are filled, the first operations on the entered QP read a slot that no
       register holds (a kept head written while its QP was being drained, or primed and left, or
       one displaced by later beats) even in a beat's cycle, as long as one register holds no held
       beat. The beat is then loaded into that register and marked held, because the buffer does not
       have it, and that register is a free one or else the least recently loaded one without a
       held beat. While a held beat waits, a beat for a marked slot may displace such a register
       too, and it then stays in its register as a held beat, and its write cycle writes the
       waiting beat instead, unless a read takes that cycle. Otherwise held beats are written one a
       cycle in cycles without a beat write, and the drain reads nothing from the buffer in those
       cycles. A written held beat stays as a
       parked copy. A held beat whose slot is freed first is dropped and never written, because
       the slot can be allocated again at once. An operation that needs a held beat always takes
       it from its register. The registers' clock enables read only flops and the mark map, not
       the read decision, so a register may be loaded on a beat write that no read takes, which
       costs at most its parked copy. While no QP is ready and the drain's own QP is empty, a QP
       whose head alone is filled counts as ready too, although the head's beat needs the next
       slot. The drain enters it and reads the head into the realigner at once, so the next slot's
       beats pass on the bypass. The realigner rotates the slot by the start offset in two
       stages (by 8-byte steps, then by bytes) and joins it with the previous slot: output beat *j*
       is bytes *s* to 63 of slot *j* followed by bytes 0 to *s* − 1 of slot *j* + 1. ``pay_bytes``
       is 64 except on the eop beat. A slot is released once no later beat needs its bytes, so the
       eop beat can release two (``release_count``). A QP whose descriptor is misaligned keeps the
       last slot of a read until the next read's first slot arrives.
     - head bitmap (256), ready-QP vector (128), window of three slots, drain read register, four
       beat registers (512 bits, a slot number and parked and held flags each), two realignment
       registers
   * - payload output
     - Pushes beats into the top under the ``pay_ready`` window. Two beats wait in a queue behind
       the output register, and a third in the realigner's first stage, which holds its beat
       while the queue is full. The drain issues an operation only if these three places hold
       every beat already on its way with no window to come, and a bypass also waits until the
       first stage holds nothing.
     - output register, two-entry queue
   * - tag return
     - Returns one tag a cycle on ``tagfree_`` once its last window is written, or its error
       marking is done, and its entry is retired. ``retire_valid`` with the QP tells the issue path
       to lower the QP's tags in use.
     - small queue of retired tags
   * - busy
     - A flop that is set while the path holds an active tag, a slot in use, a beat in the drain or
       realignment, a valid output register or a waiting bind, or is in reset or walking.
     - one flop

Slot minimums
~~~~~~~~~~~~~

Each QP has a guaranteed minimum of 0 to 15 slots (``SLOT_MIN``), and the shared pool is 256 less
the sum of the slice's minimums. Two rules keep each QP able to progress and the pool counter
exact. Their register-level form is in *Enceladus-TRF interfaces* (Per-QP registers), and a refused
write keeps the old value, answers ERROR and counts in ``MIN_REFUSED``.

* A minimum is accepted only while the pool stays at or above 8 plus the number of the slice's QPs
  whose minimum is 0. A QP with a misaligned descriptor keeps one slot between reads, and for a QP
  with minimum 0 that slot comes from the pool, so the rule leaves room for one 512-byte read
  (8 slots) even when all of them hold one. Without it legal values could leave no room at all: 128
  QPs at minimum 2 make a pool of 0. The reset values (all 0, a pool of 256 against 8 + 128) obey
  the rule.
* A new minimum is accepted only while the QP holds no slots, and an increase only as far as the
  free pool slots reach. A change while the QP holds slots would move slots between its minimum
  and the pool without a reservation, and the pool counter would drift.

Between the paths
~~~~~~~~~~~~~~~~~

================ ================= ======================================================================
group            direction         meaning
================ ================= ======================================================================
``alloc_``       issue to return   allocate the slots of one reserved read, ``alloc_done`` answers
                                   with the first slot, and the next request waits for it
``bind_``        issue to return   write the tag table entry of a granted read, ``bind_written``
                                   answers when it has reached the macro
``release_``     return to issue   one or two slots of a QP were drained
``retire_``      return to issue   a tag's entry was retired
``walk_done``    return to issue   the QP list walk has ended
``busy``         return to issue   the return path holds work (see above)
================ ================= ======================================================================

Macro port budget
~~~~~~~~~~~~~~~~~

Each macro allows one access a cycle. A slice's peak is a completion beat in every cycle, which the
host may send to one slice for as long as the slice has slots reserved, at most 256 beats. The beat
writes then take the reorder buffer and the tag table in every cycle. The drain runs only on the
head-slot bypass, the beat registers and the cycles of beats that those registers keep. A read
may take a beat's cycle, and the beat then waits in a register as a held beat. A beat loaded for
a marked slot while a held beat waits stays in its register too, and its cycle writes the waiting
beat, so each macro still sees at most one write a beat and one read a slot. Binds wait in their
four registers. No further bind can come, because the issue path pushes no fifth read.
Sustained, a slice takes one beat every two cycles and drains one every two cycles, half of line
rate.

The table counts accesses per cycle at that sustained rate for reads of *w* windows. A slice then
handles 1 / (2\ *w*) reads a cycle, or one 512-byte read every 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 36 11 11 11 11

   * - macro
     - accesses
     - 512 B (*w* = 8)
     - 256 B (4)
     - 128 B (2)
     - 64 B (1)
   * - each reorder-buffer macro
     - 1 write a beat, 1 read a slot
     - 1.00
     - 1.00
     - 1.00
     - 1.00
   * - tag table
     - 1 read a beat, 1 write a read
     - 0.56
     - 0.63
     - 0.75
     - 1.00
   * - QP list
     - up to 2 for each change of appended QP and 2 for each change of drained QP, at most 4 a
       read
     - 0.25
     - 0.50
     - 1.00
     - 2.00
   * - DRR memory
     - 2 a scheduling turn, one turn a read at most while ``QUANTUM`` covers the read, and up to
       3 a ``cfg_`` access (read, write, and the row read ahead again)
     - 0.13
     - 0.25
     - 0.50
     - 1.00

The reorder buffer is full at half of line rate for every read size, which is what sets the slice's
rate. For 512-byte reads the other macros have room. For 128-byte reads the QP list is full in the
worst case, where both the appended and the drained QP change on every read. For 64-byte reads
from changing QPs the QP list allows one read every four cycles, a quarter of line rate, and the
DRR memory is full, so a ``cfg_`` access delays the scheduler by a cycle. A slice also issues at
most four reads per grant round trip, which is about 14 cycles (an estimate from the stage counts),
and that too comes to about a quarter of line rate for 64-byte reads. Line rate therefore needs two
active slices for reads of 256 bytes and more, and four for 64-byte reads from changing QPs. The
same QP streaming small reads changes no row and meets only the tag table's limit.

A ``QUANTUM`` below the read size costs a scheduling turn, two accesses, for every ``QUANTUM``
bytes, which at 64 and 512-byte reads fills the DRR memory. ``QUANTUM`` should be at least
``MRRS`` for full rate, as the reset values (512 and 512) are.

Top level
---------

The top's units sit in the spine between the two rows of slices. The west end holds the completion
port register, completion steering, the tag pool and the read-request port. The east end holds the
payload and descriptor ports. The centre holds the AHB-Lite slave, the register block and the clock
root. Each column of two slices has a column stage, where the slice boundary signals go into or
out of flops of the top. Slice *s* sits in column ⌊\ *s* / 2⌋ (column 0 at the west end), in the north
row when *s* is even and in the south row when it is odd.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - operation and pipeline
   * - tag pool
     - 256 tags with a free bitmap, an in-use bit and the slice of each tag (3 bits). A two-stage
       find-first over the free bitmap keeps the next free tag ready in a register, and the search
       leaves out any tag granted in the cycles it spans. A tag is granted when a request transfers
       at the ``rreq_`` port, at most one a cycle, and is freed only by its slice's ``tagfree_``
       (one per slice per cycle). After a core reset no tag is granted until a counter, started when
       the reset ends, reaches the live ``QUARANTINE`` register. ``TAGS_IN_USE`` counts grants less
       frees.
   * - read-request merge
     - A registered chain from east to west with one stage per column. Each stage's arbiter weights
       its chain input by the number of slices behind it (review R5): with *C* columns, the stage
       of column *c* gives the chain 2(*C* − 1 − *c*) turns and each of its two slices one turn in
       every 2(*C* − *c*) when all are waiting, and passes turns on when one is idle. At the west end
       the request takes its tag and goes out through the port register, which with a two-entry skid
       buffer gives a true valid and ready handshake on a registered ``rreq_ready``. The grant
       returns to the slice along the completion path, so it arrives before the earliest header of
       that tag, which can enter the port in the cycle after the transfer.
   * - completion steering
     - Stage 1 is the west port register. In the next cycle the tag is looked up, a beat whose tag
       is not in use is dropped (``DROPPED``), error beats are counted (``CPL_ERRORS``), and the
       header goes onto the broadcast bus with its slice's valid. The data waits in one register and
       follows a cycle later on the same 544 bits. Columns 0 and 1 register the bus at their column
       stage at the end of the lookup cycle, and the other columns a cycle later, behind a register
       at the spine centre.
   * - payload merge
     - A registered chain from west to east, weighted as above with the chain input counting the
       slices west of the stage. The first stage sits in column 1 and serves the four slices of
       columns 0 and 1, each later column has one stage, and the slices of the last column feed the
       east port's register or its six-beat queue directly. This keeps the payload's way from the
       west slices to the port short enough for the latency bound. One 533-bit bus (data, QP,
       sideband, valid) runs in the spine. The slice number is put above the slice's QP row to form
       ``pay_qp``. The east port register with a skid buffer gives a true handshake on a registered
       ``pay_ready``. A completion beat writes its slice's reorder buffer two cycles after the
       slice's ``cpl_valid``, and the drain reads nothing in that cycle, so the merge offers the
       window decided in that cycle to the other busy slices instead. A slice whose last window
       came back empty is also passed over, for up to 31 cycles or until it pushes a beat. Both
       rules apply only while another busy slice can take the turn. The offers of every slice for
       one slot are decided together, from flops, a cycle before the first stage decides, and move
       east with the slot, so that no two stages both pass the slot on. Each slice's completion is
       taken two cycles before its own stage decides. For the third stage (with eight slices) that
       is still the tag lookup's result, which comes late in its cycle at the west end, so the
       offers are also registered as they would be with either of its slices passed over, and that
       slice's registered ``cpl_valid`` picks the vector in the first stage's cycle.
   * - descriptor steering
     - The east port register takes a descriptor when ``desc_ready`` (from a flop) is high. The next
       stage drops length 0 and QPs at or above 128 × ``NUM_SLICES`` (``DESC_DROPPED``), selects the
       slice by ``qp[9:7]`` and waits for that slice's push window, holding the port. The descriptor
       then travels west with one valid per slice, through up to two spine registers, into the
       column stage.
   * - DMA bus pipeline
     - Two 544-bit stages, at a third and two thirds of the spine's length, with no reset and no
       clock gate.
   * - AHB-Lite slave
     - On ``fabric_clk``. It takes the address phase, inserts wait states and answers ERROR in the
       usual two cycles. A word access to a mapped register raises a request into the core with the
       address, direction and write data held, and the slave waits for the acknowledge. An illegal
       size or alignment, or any access while the core is in reset as seen through its
       synchronizer, gets ERROR without a request. After a fabric reset alone the slave raises no
       request until the old acknowledge has returned to idle.
   * - register block
     - On ``core_clk``. The request passes a two-flop synchronizer, and the global registers are
       read or written in place. A per-QP access goes as one ``cfg_`` access to the slice of
       ``qp[9:7]``, one at a time, and waits for ``cfg_ack``. ``cfg_err`` becomes an ERROR response
       and a count in ``MIN_REFUSED``. The read data and the error are held while the acknowledge
       is high, and the acknowledge passes a two-flop synchronizer back to the slave.
   * - clock gates
     - One gate per slice at its branch of the trunk, one for each of the completion, payload,
       request and descriptor pipelines, and gates for the tag pool's slice map and bitmaps (see
       Power and clock gating).
   * - resets
     - A synchronizer for each reset in its domain, a second one for the core reset in the
       fabric domain, and a registered reset ``rst_n`` for each slice.

Latency
-------

A completion that fills its QP's head slot leaves the ``pay_`` port within 18 cycles, port
registers included, when nothing else contends. The count starts with the beat's cycle at the
``cpl_`` port. Where the output beat also needs bytes of the next slot, it starts with the beat
that completes the output beat.

======================================== ======= =========================================
stage                                    cycles  where
======================================== ======= =========================================
west port register                       1       top
tag lookup and spine to the column stage up to 2 top
slice input register                     1       slice
tag table and fill pointer               1       slice, overlapped by the early header
reorder-buffer write                     1       slice
drain select                             1       slice
reorder-buffer read or bypass            1       slice
realignment                              2       slice
slice output register                    1       slice
column merge                             1       top
spine to the east port                   up to 3 top
payload port register                    1       top
total                                    16      2 cycles to spare
======================================== ======= =========================================

The two "up to" rows cannot both be at their maximum. Column *c* takes 1 cycle to its column stage
for *c* ≤ 1 and 2 otherwise, and 3 − *c* cycles from there to the east port (with eight slices), so
the worst column needs 4 of the 5 and the path is at most 15 cycles. With six slices it is at
most 14.

When the head belongs to a QP that the drain has not entered, the drain takes its first operation
four cycles after the head's write, for the QP's ready flag, the pick, the leave of the current QP
and the row from the QP list memory. The head's beat waits in a beat register meanwhile, so the
host may send the rest of the QP's reads right behind it, up to the 256 beats that a slice can have
reserved. For such a burst the bench measures 14 cycles on slices 0 to 3 and 13 on slices 4 and 5,
whatever the number of reads, and 15 on slices 0 to 3 with eight slices. A misaligned head that no
register holds is read in a beat's cycle once the beat that completes its output beat is written,
and so is the slot after it where no register holds that either. The beats that these reads push
out wait as held beats. When the completing beat opens a burst, the bench measures 15 cycles on
slices 0 to 3 and 14 on slices 4 and 5 for one, two and eight reads, and 16 on slices 0 to 3 with
eight slices, and the same for a kept head whose next slot two later heads have pushed out of the
registers. With three QPs entered one after another in one burst, in every order, it measures at
most 16 cycles on slices 0 to 3 and 15 on slices 4 and 5, and 17 on slices 0 to 3 with eight
slices, and the same with four of seven kept heads entered in one burst. Only the first output beat of each QP leaves during the burst. The beats behind it are read
from the buffer once the burst has ended.

Every read that takes a beat's cycle adds a held beat, and the next such read needs a register
without one. More registers would only move that bound, so instead each QP entered during a burst
gives a cycle back, and the number of held beats does not grow with the number of QPs entered. The
beat that completes the QP's first output beat arrives in the burst, and since its slot is marked
it is loaded into a register. If a held beat waits at that moment, the new beat stays in its
register as a held beat, and its write cycle writes the waiting beat. The drain takes the
completing beat from its register a few cycles later and keeps the QP until it frees that slot and
drops the beat, so the cycle that the head's read took is paid back before the next QP is entered
(a QP left earlier is the exception below). For example, take QPs A, B, C and D with kept heads
that only the buffer holds, entered one after another in one burst. A's head read leaves one held
beat. B's completing beat writes it back in its own cycle, B's head read leaves another, and B's
first output beat frees the completing beat, so one held beat is left, and the same holds after C
and D. A kept head whose next slot has also left the registers costs two reads and leaves two
held beats. Beats of QPs that the drain does not enter can take a held beat's place but never
add one, and beats of other slices never reach this slice's registers. A QP entered with a
completing beat that arrived while no beat was held uses a parked copy, which adds nothing either.

A QP can also be left before it pays the cycle back. The host may spread a read's beats over
several completions, and when it sends only the first beat of a QP's next read, the drain leaves
that QP after its first output beat while the completing slot is still needed for the second. A
held beat that a read left for that QP then stays until the burst ends. The registers avoid such
reads where they can. A beat for a marked slot is loaded only into a free register, and the last
free register waits for a beat that makes its QP ready, so the parked heads are the oldest ones,
and a QP whose head is parked also finds its completing beat in a register and is entered with
no read at all. The drain has primed the oldest head before the burst as well. For example, with
nine kept heads, of which four of the five oldest get only the first beat of their next read, one
after another, and then the fifth gets its later reads, the bench measures at most 16 cycles for
all five, in every place of the fifth.

The registers still bound the QPs that need a read and are then left. Each QP entered during a
burst whose head only the buffer holds, and that the drain leaves before its completing slot is
freed, keeps one held beat until the burst ends. After four such QPs every register holds a held
beat, and the next QP entered waits for the burst's end, whether its head is kept or not. This
happens when four of the newest kept heads are left so, and the bench's run of that order
(``test=latency_bound``, outside the sign-off runs) misses the bound. More registers would only move it, and one more 512-bit register does not fit the
slice's cell count.

The bench's latency run answers a single read at line rate and checks the bound on every slice.
It also enters a QP whose misaligned descriptor starts 480 bytes above a 512-byte boundary, so
that its first read is a single window and its first beat is completed by the next read, and it
sends bursts of two and of eight reads on a QP that the drain has not entered, after the drain
has served another QP of the slice. Last, three QPs of the slice each keep a misaligned head
(480 bytes above a 4 KB boundary, first read answered alone), and the second QP's next one, two
or eight reads arrive in one burst.

Four more cases have the drain enter several QPs during one burst. In each, a filler QP whose first
read is held keeps the completion port busy with its later reads. In the first, three QPs keep
misaligned heads, and their held reads arrive inside the burst one QP after another, each once the
previous QP's first payload beat has left, in all six orders and with one, two or eight reads for
the last. The second is the same with seven kept heads, of which the four oldest are entered, each
of them last once. The head that the drain primed before the burst is never entered first there, so
it is read from the buffer during the burst. In the third, two QPs keep misaligned heads, and the
single later window of the one that the drain has not primed opens the burst, followed at once by
the heads of two more misaligned QPs. In the fourth, nine QPs keep misaligned heads, four of the
five oldest get only the first beat of their next 512-byte read, one after another and the primed
one last of the four, so that the drain leaves each after its first output beat, and then the fifth
gets one later read of 32 bytes or eight of 512, in each of the five places.

Two cases check only the payload. In one, a QP whose first read holds both its head and the slot
that completes it is entered during a burst after four newer heads have pushed both slots out of
the beat registers. It is then left for another QP until its second read arrives, so its kept
slot is read from the buffer again. In the other, four of seven kept heads are entered in one
burst, and eight cycles after the fourth's held read arrives, the held read of a fifth arrives
in the same burst. Every case runs on one slice at a time.

Throughput and read latency
---------------------------

Line rate is one 64-byte beat in and one out per cycle, 409.6 Gb/s. A slice holds at most half of
it, so line rate needs at least two active slices. Half of line rate is one read of *n* windows
every 2\ *n* cycles, and the issue path issues one every *n* + 2 cycles or so, which slot
allocation sets (10 cycles for 512-byte reads against the 16 that half of line rate needs).

A slot is held from reservation until it drains. Beyond the host's read latency *L* (from the
request's transfer at the ``rreq_`` port to the first beat at the ``cpl_`` port) that takes
*P* ≈ 100 cycles near line rate. The stage counts give about 32 of them: about 17 from reservation
to the port (reservation, allocation of up to eight slots, the push and the merge), about 8 from the
``cpl_`` port to release, and on average 7 for a read's beats to arrive at the slice's pace. For the
rest, filled slots wait while the drain serves another QP. *P* is measured with the bench on slices
0 and 4 at the reset minimums, with three QPs a slice, 4 KB descriptors, ``MRRS`` 512 and every
``TAG_QUOTA`` at 255. At *L* = 440 cycles (550 ns) each slice carries 0.46 of line rate with 247
slots in use on average, so a slot is held 537 cycles, 97 beyond *L*. A tag is held for *L* plus
about *G* ≈ 20 cycles, an estimate from the stage counts. With the core clock period *T* = 1.25 ns,
a slice carrying a share *f* of line rate (beats a cycle, *f* ≤ ½) keeps line rate when these three
hold:

* slots: *f* × (*L* / *T* + *P*) ≤ *S*, where *S* = 256 − (sum of the minimums of the slice's
  idle QPs) is what its active QPs can use, less one for each active QP with a misaligned
  descriptor,
* tags, over all slices: (*L* / *T* + *G*) / *w* ≤ 256 at line rate, for reads of *w* windows,
* each active QP with a share *f*\ :sub:`q`: *f*\ :sub:`q` × (*L* / *T* + *G*) ≤ *w* × its
  ``TAG_QUOTA``.

Spread evenly over *k* slices (*f* = 1/*k*), the slot bound reads *L* ≤ *T* × (*k* × *S* − *P*).

============================================= =========================== =========================
case                                          bound                       longest *L*
============================================= =========================== =========================
2 slices, minimums 0 (reset values)           1.25 × (2 × 256 − 100)       515 ns
8 slices, minimums 0                          1.25 × (8 × 256 − 100)       2,435 ns
8 slices, tags, 512-byte reads                1.25 × (256 × 8 − 20)        2,535 ns
2 slices, minimum 1 on all, 1 QP a slice      1.25 × (2 × 129 − 100)       198 ns (review B3)
2 slices, 1 QP a slice, quota 16, 512 B       1.25 × (8 × 16 × 2 − 20)     295 ns
2 slices, 2 QPs a slice, quota 16, 512 B      1.25 × (8 × 16 × 4 − 20)     615 ns
any, tags, 128-byte reads                     1.25 × (256 × 2 − 20)        615 ns
============================================= =========================== =========================

Line rate therefore holds on two slices for reads of 256 bytes and more with a host latency up to
about 500 ns, when the active QPs' quotas cover their share, and on eight slices up to about 2.4 µs
with 512-byte reads, as far as slots and tags go. The testbench's host answers inside these bounds
for the minimums, quotas and slices of each run. The two-slice run uses at least two QPs a slice at
the reset quota.

On two slices the reorder buffers set a tighter limit. Each beat takes a buffer cycle to be
written and, unless it is bypassed, another to be read, so at line rate every cycle of both
buffers is used. A slice drains as many beats as it takes, so a cycle in which its buffer is
neither written nor read costs it half a beat. A change of drained QP loses three such cycles
(the leave, the row read from the QP list memory and its capture), and a drain stopped by a full
output queue loses one, so two slices stay below line rate. The drain keeps its QP for up to 64
slots, so that changes are rare. Three slices and more have spare buffer
cycles. At full load the payload port loses a cycle whenever the merge offers a window to a slice
that has no beat ready, which the merge learns only when the window comes back empty.

Clocks
------

============== ============== =============== ======================= ====================================
clock          port           period          uncertainty (setup,     domain
                                              hold)
============== ============== =============== ======================= ====================================
``core_clk``   ``core_clk``   1.25 ns         40 ps, 8 ps             everything except the AHB-Lite slave
``fabric_clk`` ``fabric_clk`` 2.5 ns          75 ps, 8 ps             AHB-Lite slave and its synchronizers
============== ============== =============== ======================= ====================================

The clocks are asynchronous to each other. Timing is signed off at SS 0.63 V 100 C for setup and
at FF for hold, with 5% OCV on extracted parasitics.

The core clock enters at the south centre, runs up the middle channel to the spine centre and is
spread by a balanced trunk along the spine to the columns. Each slice's clock pin is a sink that
arrives early by the slice's insertion delay, taken from its timing view at each corner, so that
the slice's registers and the top's column stages see one edge. Balanced to the pins instead, the
slice's registers would be about 125 ps late at FF and the slice inputs would miss hold by about
86 ps (review B1). The slice's clock gate sits at its branch ahead of the pin, and its delay is part
of that branch. The flat timing run across both levels checks the result. With six slices there is
no middle channel, and the clock runs up the channel west of the middle column and along the spine
to its centre.

The register tree's root and the fabric clock's root are each fed by a trunk of clock buffers from
their port, one every 70 um up the channel and across to the root, placed by our script. The tree
builder's own repair buffers the long net from the port as data, and in run ``top, f9e8302`` one leg
of 219 um from the port to the register root had 432 ps of slew at SS. The AHB-Lite pins share the
clock channel's mouth with both clock ports, so that the fabric clock's registers gather there.
Spread over two channel mouths 257 um apart, they gave the fabric tree a root net of that length,
with no row under the slice between them to hold a buffer.

Crossings
~~~~~~~~~

================================ ================= ==================================================
signal                           from, to          structure
================================ ================= ==================================================
register request                 fabric, core      two-flop synchronizer, with address, direction and
                                                   write data held while the request is high
register acknowledge             core, fabric      two-flop synchronizer, with read data and error
                                                   held while the acknowledge is high
``core_rst_n``                   pin, core         two-flop reset synchronizer
``core_rst_n``                   core reset tree,  two-flop reset synchronizer fed from the core reset
                                 fabric            tree, five core flops after the pin (core in reset,
                                                   as the slave sees it)
``fabric_rst_n``                 pin, fabric       two-flop reset synchronizer
================================ ================= ==================================================

Crossings and asynchronous inputs are bounded by one core period (1.25 ns, ignoring clock
latency) with no hold check, and no clock groups are used. Held data is stable for at least two
cycles of the receiving clock before the synchronized request or acknowledge reaches the flops that
read it, and the bound keeps its skew below one of those cycles.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active-low inputs. Each goes through a
two-flop synchronizer in its domain and is then a synchronous reset, pipelined to the flops,
because ASAP7 scan flops have no asynchronous clear. Each slice takes a registered ``rst_n`` from the
top and registers it again at its boundary. In ``test_mode`` the synchronized resets are held
inactive. Both clocks run during either reset. No port accepts a transfer while the logic behind it
is in reset.

Core reset alone
  The ``core_clk`` flops except the DMA bus return to their reset values. The tag pool frees all
  tags, the slices empty, and the registers take their reset values. ``desc_ready``, ``rreq_valid``
  and ``pay_valid`` are low. Completion beats are ignored during reset and afterwards dropped and
  counted in ``DROPPED``, because no tag is in use. The DMA bus keeps passing ``dma_in`` to
  ``dma_out``. The slave sees the core in reset through its synchronizer, answers ERROR to the access
  in progress and to any new one, and raises no request (review L2). After the reset each slice
  walks its two 128x64 memories for 128 cycles with the slice's ``desc_ready`` low and ``cfg_``
  accesses held (review L1), and the tag pool grants no tag until the quarantine ends (review L3).
  The top's ``desc_ready`` is not held low for the walk, and descriptors that it takes then wait in
  the descriptor steering.
  ``QUARANTINE`` resets to 0xFFFF, 65,535 cycles or about 82 µs. Software sets it above the longest
  time a completion can follow its request.

Fabric reset alone
  The AHB-Lite slave returns to idle with ``ahb_hreadyout`` high, and core traffic goes on. An
  access already in the core is finished there, and its acknowledge returns to idle. The slave
  raises no new request until that acknowledge has been seen low.

Both together
  Both of the above, released in either order. While only the fabric is out of reset the slave
  answers ERROR. While only the core is out of reset it walks and waits for accesses.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset is held low long enough to let the longest ``cfg_`` access finish, including its wait
for a memory walk that has just started, and to let request and acknowledge return to idle through
both synchronizers. A fabric reset needs this because the core finishes an access it has already
taken. A core reset needs far less (the slave must see it and drop its request, about 16 ns), and we
give both resets the same figure so that one length is tested.

================================================================ ============ ==============
step (worst case)                                                core cycles  fabric cycles
================================================================ ============ ==============
request through the core synchronizer (2 flops and phase)        3
register block decode and ``cfg_`` launch                        1
``cfg_`` to the slice (spine, column stage, slice input)          4
wait for the memory walk (reset tree 5, walk 128)                133
access in the slice (row read, capture, check, write)            4
``cfg_ack`` back (slice output, column stage, spine)             4
acknowledge register                                             1
acknowledge through the fabric synchronizer                                   3
slave drops the request                                                       1
request low through the core synchronizer, acknowledge drops     4
acknowledge low through the fabric synchronizer                               3
total                                                            154          7
================================================================ ============ ==============

That is 154 × 1.25 + 7 × 2.5 = 210 ns. We set the minimum to 320 ns, which leaves room for the
stage counts of the RTL:

================ ===================================== ======================
reset            minimum length                        time
================ ===================================== ======================
``core_rst_n``   256 ``core_clk`` cycles               320 ns
``fabric_rst_n`` 128 ``fabric_clk`` cycles             320 ns
================ ===================================== ======================

The bench's reset runs use these lengths, for each reset alone in mid-traffic and both
together, from a random start and in each cycle of a register transfer between the clocks. An
access in the first cycle after each reset is tested, among them a write and a read of QP 127
(``0x47F0``, the last row that slice 0 walks) in the first cycle after a core reset. They get
ERROR inside the window after a core reset that *Enceladus-TRF interfaces* bounds (Accesses, resets
and collisions). Repeated after it, both wait for the walk and then take effect.

Modes
-----

=========== ================================ ============= =========== ===========================
mode        clocks                           ``test_mode`` ``scan_en`` timed
=========== ================================ ============= =========== ===========================
``func``    1.25 ns and 2.5 ns               0             0           every path, SS setup and
                                                                       FF hold, except setup
                                                                       from ``scan_in``
``shift``   both 10 ns from the tester       1             1           scan paths, ``scan_*`` ports
                                                                       at 2.5 ns
=========== ================================ ============= =========== ===========================

There is no clock mux. In ``shift`` each chain shifts on the clock of its domain. ``test_mode`` holds
the synchronized resets inactive and opens the clock gates through their test enable. After
``test_mode`` has been high, both resets must be applied before functional traffic.

In ``func`` a scan input reaches only the SI pins of its chain's first flop, which the scan
multiplexer does not select while ``scan_en`` is 0, so setup from ``scan_in`` is not timed there.
Hold stays timed. ``make scan-func-proof`` checks on the routed netlists of both levels, read flat
with the mode's case analysis, that every endpoint of every scan input is such a pin. The top's
``scan_in`` wires run from the south edge to slices as far as the north row, and with the 500 ps
port budget and the slice's own input budget they missed setup by up to 138 ps in the flat timing of
the routed top of acf5398.

Scan
----

All flops are scannable. Synthesis maps flops to types with a scan twin, and our script swaps
them for ``SDFH`` flops and stitches chains by location after global placement. ``SDFHx1`` has only
an inverted output, so the chains invert, and the scan shift simulation expects it. Chains hold at
most 500 flops and stay inside a slice. The slice's chain count is the flop count divided by 450,
rounded up, fixed at first synthesis and not changed afterwards. From the estimate of 15,800 flops
that is ⌈15,800 / 450⌉ = 36 chains of about 439 flops, which leaves 14% growth before a chain
would reach 500. The top has separate chains for each clock domain: 12 in the core domain
(from an estimate of about 5,000 flops) and 1 in the fabric domain, also fixed at first synthesis.
Each chain has a ``scan_in`` and a ``scan_out`` port at the top, so the top has
``NUM_SLICES`` times the slice's chain count plus 13 of each, 301 with eight slices at the
estimate. No chain ends on a synchronizer's first
stage, and the macros are not in the chains. The flop counts and the chain counts are set at first
synthesis, and the figures are left for the synthesis record.

Power and clock gating
----------------------

The top stops a slice's clock with the gate at its branch while the registered copy of the slice's
``desc_busy`` is low and nothing is on its way to the slice. It starts the clock one cycle before it
sends the slice anything, and keeps it running during reset. ``desc_busy`` covers the slice's
descriptors, reads not yet granted, active tags, slots in use (so payload still waiting in the
reorder buffer after its tag has returned), the drain and realignment stages, the output registers,
a ``cfg_`` access, reset and the memory walk. It resets to 1.

Inside the slice each unit's clock has one gate, placed near the slice's clock root. Its enable comes
from a flop beside the gate, computed one cycle early, because the enable path starts late and must
end early at a gate whose clock arrives early. The top gates its completion, payload, request and
descriptor pipelines by their valids, again from flops one cycle early, and does not gate the DMA
bus. In idle (no descriptors, DMA bus full) only the descriptor steering, the register interface,
the clock trunk and the DMA bus may clock. The gates' test enable is ``test_mode``.

At partial load two slices are busy and the top's control clock runs in every cycle. The wide
registers behind it therefore carry their own gates. The tag pool's slice map is clocked only while the
read-request queue holds a request, and its free and returned bitmaps also from a slice's
``tagfree_valid`` until the returned bitmap is clear again. The read-request port's grant, buffer
and port data registers are clocked only while a request waits. A merge stage claims a slot for a
busy slice whether or not the slice has a beat for it. On an empty landing the stage's data register
keeps its old beat instead of taking the stale output of that slice. The payload port's queue
entries are clocked only when the port register is full or the queue is not empty, since otherwise
every beat passes straight into the port register.

Both power ratios compare standard-cell power at the typical corner on the routed netlists, with the
activity of the bench's ``test=workload``, ``test=partial`` and ``test=idle`` runs. Both leave out
the 1,088 DMA bus flops and the nets they drive, and leave out the macros. The DMA bus
repeaters count, so the bus has as few as its timing allows (review B2). Idle is at most 15% of full
load and partial load at most 40%. An estimate puts idle near 15%, which is why the slice clock
stop is needed. The idle estimate is checked at first synthesis, and the three power figures are
measured on the routed netlists. Both are left for the run records.

For static IR the macros count at 2.0 mW (``fakeram_256x128``) or 1.0 mW (the smaller two) when
selected in every cycle and 0.05 mW when deselected, weighted by their select rate in the full-load
run. From the access counts above, at line rate over eight slices each slice takes a beat every
eight cycles. A reorder-buffer macro is then selected a quarter of the time
(0.25 × 2.0 + 0.75 × 0.05 = 0.54 mW), the tag table 14% (0.18 mW), the QP list and DRR memories 6%
and 3% (0.11 and 0.08 mW). That is about 2.5 mW a slice and 20 mW for eight, and about the same
for six. These are estimates, and the IR run takes the select rates from the workload's activity.
The 3% static drop at 1.25 times full load is shared as 1.0% for the slice and 2.0% for the top,
that is 0.8% and 1.6% at the workload's power.

Cells are RVT by default, with LVT or SLVT where slack needs them and SLVT at most 35% of the
instances.

Floorplan
---------

Slice
~~~~~

The slice's macros come to 6,691 um\ :sup:`2`:

========================= ===== ================== ===============
macro                     count size (um)          area (um\ :sup:`2`)
========================= ===== ================== ===============
``fakeram_256x128``       4     16.72 × 84.00      5,617.9
``fakeram7_256x32``       1     8.36 × 42.00       351.1
``fakeram7_128x64``       2     16.72 × 21.60      722.3
total                     7                        6,691.3
========================= ===== ================== ===============

The cell area is estimated at about 7,600 um\ :sup:`2`: 15,800 scan flops at 0.36 um\ :sup:`2`
(``SDFHx1``) make 5,760, and about 10,200 other cells at an average of 0.18 um\ :sup:`2` make
1,840. At 54% utilization, macros included, the core needs (6,691 + 7,600) / 0.54 = 26,465
um\ :sup:`2`. At 1.6:1 that is a height of √(26,465 / 1.6) = 128.6 um and a width of 205.8 um,
rounded up to whole rows (0.27 um) and sites to about 206 × 129 um. The floorplan script sets the
outline from the synthesized netlist in the same way, with the cell area grown by 5%, the width
rounded up to whole sites (0.054 um) and the height to a multiple of 2.16 um, which is a whole
number of row pairs (0.54 um) and of M4 tracks (0.048 um), so that the macros' top edges and pins
land on tracks. The routed slice (run ``slice, 9eae53a``) is 251.262 × 157.680 um, and the figures
below are its own. The placed slice's utilization is checked against 54% (review B4).

All slice pins sit on the south edge, which faces the spine, on M3 and M5. There are 1,395 of
them (``cpl_`` 522, ``pay_`` 531, ``rreq_`` and grant 92, ``desc_`` 90, ``cfg_`` 47, ``tagfree_``
9, scan 100, clock, reset and test 4), against about 12,200 tracks of M3 and M5 along 251 um. The
script spreads them evenly over the whole edge, M3 and M5 by turns, in this order from the west:
completions, read requests and tag returns, ``cfg_``, clock, reset and scan, descriptors and busy,
payload. Each group is in name order. At a pitch of 0.180 um the completion pins take the west
94 um, under reorder buffers 0 and 1 and the DRR memory, and the payload pins the east 96 um, under
the QP list memory and reorder buffers 2 and 3.

The macros stand along the north edge, flush with it, in R0 or MY only. The fakeram signal pins all
lie on the macro's west edge in R0, on M4, so an MY macro has them on its east edge. From west to
east:

=================== ============ ===================== ===================== =======================
macro               orientation  x (um)                y (um)                pins face
=================== ============ ===================== ===================== =======================
reorder buffer 0    MY           0.000 to 16.720       73.680 to 157.680     east, 20 um channel
reorder buffer 1    R0           36.720 to 53.440      73.680 to 157.680     west, same channel
DRR memory          R0           63.440 to 80.160      136.080 to 157.680    west, 10 um channel
                                                                             behind buffer 1
tag table           R0           121.451 to 129.811    115.680 to 157.680    west, open area behind
                                                                             the DRR memory
QP list memory      MY           171.102 to 187.822    136.080 to 157.680    east, 10 um channel
                                                                             behind buffer 2
reorder buffer 2    MY           197.822 to 214.542    73.680 to 157.680     east, 20 um channel
reorder buffer 3    R0           234.542 to 251.262    73.680 to 157.680     west, same channel
=================== ============ ===================== ===================== =======================

The script places the first three macros from the west edge and the last three from the east edge,
in mirror image: a reorder-buffer pair with a 20 um logic channel between its pins, then a 128x64
memory 10 um further toward the centre, with its pins facing the pair's inner back. The tag table is
centred. The macros are 108.68 um wide together, and the two 20 um and the two 10 um channels take
60 um. The rest of a slice *W* wide, *W* − 168.68 um, falls in two equal open areas either side of
the tag table, 41.29 um each in the routed slice. The west one lies between the DRR memory's back
and the tag table's pins, and the east one between the backs of the tag table and the QP list
memory. Below the reorder buffers, which reach down to *H* − 84 um in a slice *H* high (73.68 um), a
band of that height runs across the whole width next to the pins. Each macro has a 2 um halo. When
the outline is reset, the east three macros follow the east edge and the tag table the centre, and
only the open areas and the band change in size.

Top
~~~

The top is two rows of ``NUM_SLICES`` / 2 slices facing a spine, with the south row mirrored (MX)
so that its pins face north. Columns are 12 um apart, and each edge has a 12 um margin for the
port buffers and for the south-edge signals on their way to the channels. The north margin matches
the south one so that the south row is an exact mirror of the north row about the spine.

* width: 12 + 4 × 206 + 3 × 12 + 12 = 884 um with eight slices, 12 + 3 × 206 + 2 × 12 + 12 = 666 um
  with six,
* height: 12 + 129 + 100 + 129 + 12 = 382 um,
* columns start at x = 12, 230, 448 and 666 um, the south row at y = 12 um, the spine at y = 141 um
  and the north row at y = 241 um,
* the DMA bus stages sit at a third and two thirds of the width, x ≈ 295 and 589 um (222 and 444
  with six slices), which splits the bus into three equal runs of about 295 um: the first and last
  runs have the 560 ps port budget outside and about 650 ps inside, the middle one a full cycle.

The spine's height follows from its track count. Its signals run east and west on M4 (pitch
0.048 um) and M6 (0.064 um), 20.8 + 15.6 = 36.5 tracks per um of height. The busiest cut, between
columns 0 and 1, carries:

========================================================================= =========
group                                                                     signals
========================================================================= =========
DMA bus                                                                   544
completion broadcast (512 data, 32 header) and the valids of six slices   550
payload chain (data, QP, sop, eop, bytes, error, valid) and its window    534
read-request chain (request, slice number, valid) and its window          86
descriptors with the valids and windows of two slices                     91
register access to two slices and their answers                           67
tag returns of six slices, grants of six slices                           68
scan of the two slices whose chains pass the cut                          144
slice resets                                                              4
total                                                                     2,088
========================================================================= =========

We plan for 2,200 signals at 60% of the tracks, which leaves the rest for the grid's vias, repeater
pins and the vertical runs into the column stages: 2,200 / (0.6 × 36.5) = 100 um. A 100 um spine
has 2,083 + 1,562 = 3,645 tracks. The height is confirmed at the first global route from the
congestion map.

A 12 um channel holds 437 vertical tracks of M5 and M7. The south edge's 698 signals (eight slices)
run north through the three channels and the two side margins of the south row, five corridors with
about 1,300 signals of room at 60%.

Top pins by edge:

======= ====================================================================== =========================
edge    ports                                                                  count
======= ====================================================================== =========================
west    ``cpl_`` (545), ``rreq_`` (98), ``dma_in`` (544), within the spine's    1,187
        height on M4 and M6
east    ``desc_`` (130), ``pay_`` (534), ``dma_out`` (544), within the spine's  1,208
        height on M4 and M6
south   ``ahb_`` (90), ``scan_in`` and ``scan_out`` (602 with eight slices),    698
        ``test_mode``, ``scan_en``, clocks and resets (clocks at the centre),
        on M5 and M7 at the mouths of the channels
north   none                                                                   0
======= ====================================================================== =========================

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

============== ================================================================================
level          grid
============== ================================================================================
slice          M1 and M2 rails, M5 and M6 straps over the macros' M4 supply pins, supply pins on
               M6, signals on M1 to M6
top            M7 straps landing on the slices' M6 pins, an M8 and M9 mesh, signals up to M7,
               M8 and M9 carry power only
bumps          VDD and VSS each on a 50 um pitch over the whole block, interleaved, about 135 of
               each over 884 × 382 um, and these are the IR sources
============== ================================================================================

Figures set at first synthesis
------------------------------

The estimates above carried the plan until the first full synthesis. The figures below replace
them. The middle column comes from the first synthesis of the complete RTL, the last from the
synthesis of the RTL as it now stands (runs/synth_counts.rst names the run).

======================= =========== ==================== ========================================
figure                  estimate    first synthesis      now
======================= =========== ==================== ========================================
``NUM_SLICES``          8           6                    6
slice cells             26,000      183,198              77,958
slice flops             15,800      22,130               21,427
slice scan chains       36          ⌈22,130 / 450⌉ = 50  50 (fixed), longest chain 429 flops
top cells (own)         17,000      63,268 (8 slices)    48,406 (6 slices)
top scan chains         12 and 1    32 and 1             32 core and 1 fabric (fixed)
slice outline           206 × 129   305.3 × 192.2 um     251.2 × 157.7 um at 54.4%
======================= =========== ==================== ========================================

``NUM_SLICES`` is 6 because 6 × 183,198 plus the top lies nearer to 225,000 placed instances than
8 × 183,198 plus the top. Neither count comes near the planned 225,000: the flop arrays that
the plan lists come to about 21,000 flops a slice, and each needs a hold path, so the slice
stayed near 78,000 cells even after the word clock gating and shared read ports that took it down
from 183,198. The outline follows the current cell area at 54%.

The protocol models of the tag and slot exchange and of the completion and drain pipeline, what
they cover and what they leave out, are described in `Protocol models <models.rst>`_.
