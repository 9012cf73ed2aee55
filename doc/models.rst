Protocol models
===============

Two Murphi models check the tag and slot protocol of the fetcher before its return path is
written. ``model/messages.m`` follows the protocol one message at a time across the tag pool, two
slices and the host. ``model/pipeline.m`` follows one slice's completion write and in-order drain
cycle by cycle, with its tables, row registers and bypasses. Both check ownership (no slot on two
QP lists, no tag held by two slices or reads), data (every window id reaches the output beat and
byte position that it belongs to), order (descriptor order per QP, address order per tag) and
deadlock (from every reachable state, every request can still drain when the host answers and
``pay_ready`` comes back). Data is abstracted to window ids made of slice, QP, a descriptor
sequence bit and the window index.

``make -C model`` builds every run with rumur (Debian package ``rumur``, installed by
``make -C model tools``), compiles the verifier with ``-O2 -mcx16`` and runs it on four threads with
a 300 s limit. The target fails on any error, failed invariant, unreached cover point or
undrainable state, and also fails when a deliberately broken variant does not give its
counterexample. Free slots, idle tag entries and empty registers are undefined in the models, so
they add no states.

Results
-------

These figures are from one run of ``make -C model`` on the project machine (rumur 2025.02.02,
four threads). The run times vary with the machine's load.

====================== ========================================= ========= ====== ==========
run                    what it checks                            states    time   result
====================== ========================================= ========= ====== ==========
messages               safety, with core resets                  1,219,230 98 s   pass
messages-live          safety and drain, without resets          1,121,630 104 s  pass
pipeline               safety, drain and five cover points       3,840,321 217 s  pass
below-rule             pool one slot under the minimum rule      290,430   25 s   deadlock
no-quarantine          core reset without quarantine             2,673     < 1 s  assertion
no-waiting-bypass      headers not compared with waiting writes  59        < 1 s  assertion
no-same-cycle-bypass   grant and header in one cycle, unmatched  17        < 1 s  assertion
separate-rows          two row registers for one QP              2,467     < 1 s  invariant
====================== ========================================= ========= ====== ==========

The drain check (rumur's liveness property) takes most of the time of the two passing runs that
carry it. The whole target took 9 minutes.

Message model
-------------

The message model has two slices and two tags. Slice 0 has two QPs with a minimum of 0 each and
four reorder slots, so the shared pool is four slots. Slice 1 is a light neighbour with one QP,
one single-window descriptor at a time and one slot, which competes for tags only. A QP holds at
most two descriptors. A descriptor is one of two shapes:

* one read of one aligned window, giving one output beat;
* a descriptor starting 32 bytes into its first window and cut into reads of one and two windows,
  whose last window only completes the second output beat. Its first slot stays held between the
  two reads, and its last beat frees two slots.

A read is taken by slot reservation (from the QP's minimum first, then from the pool), gets its
slots in QP list order, waits for a tag, and is granted in push order by any free tag. The host
answers every granted read beat by beat, interleaving tags freely, and may end a read with an
error beat at any beat. The slice writes each beat through the tag's fill pointer, marks the rest
of a failed read, returns the tag when the read ends, and drains each QP in order with
realignment, releasing slots to the reservation counters. A core reset clears the slices and the
pool while the host still holds its reads, and the pool waits for its quarantine.

Every receiver asserts that the message is one its state expects: a completion needs an active
entry and a waiting slot of the entry's QP, a tag return must come from the slice that owns the
tag, a release may not exceed the QP's use, and a payload beat must be the next of its QP.
Invariants hold the slot lists, the use counters, the pool count and the tag owners consistent.

The following were decided in writing the model, and belong in the specification:

* A read that cannot reserve holds the slice's issue path until slots come back. The rule that
  the pool holds at least 8 slots plus one for every QP whose minimum is 0 makes that wait finite,
  because each such QP keeps at most one pool slot between reads.
* Reservation takes from the QP's minimum first. A release gives slots back to the pool only for
  the part of the QP's use above its minimum.
* The quarantine is taken to outlast the host's longest read latency. The model ends it only once
  no read from before the reset is left at the host.

The model leaves out the DRR scheduler (any QP with work may be served), tag quotas, MRRS and
4 KB cuts (the two shapes stand for them), descriptors of more than three windows, run-time
``SLOT_MIN`` writes, the register interface and the fabric clock domain, and every latency.

Pipeline model
--------------

The pipeline model is one slice with two QPs, two tags, three slots, two descriptors per QP and
reads of one or two windows. The four grant write registers are scaled to two, and the issue path
keeps pushed requests plus unwritten grants at two. One rule firing is one ``core_clk`` cycle, in
which the environment chooses a grant (with a free tag), a completion header (or none, with or
without the error bit), ``pay_ready`` and the QP that the drain's arbiter prefers. Allocation
requests come from the issue path between cycles. The cycle does, in this order:

#. The grant takes the oldest pushed request.
#. The header stage reads the tag table entry (QP, windows) and compares the tag with every
   waiting grant write and with the grant arriving in this cycle, reads the tag's fill pointer
   and count in flops, and checks both against the host's view of the read.
#. The write stage writes last cycle's beat into its slot, sets the filled bit, marks the read's
   remaining slots filled with error after an error beat, writes a beat for a head slot through to
   the drain's read register, and returns the tag after the last window.
#. The oldest waiting grant write reaches the tag table in a cycle without a header, and the new
   grant joins the waiting registers and loads its fill pointer and active bit.
#. The drain selects a QP whose head slot is filled, reads the head slot (from the write-through,
   or from the reorder buffer in a cycle without a beat write), reads the second slot of a pair,
   and sends when ``pay_ready`` is high and its QP row is in a register. Sending frees the slots,
   moves the head and head bit, and releases the reservation.
#. Allocation takes one free slot a cycle and appends it to its QP's row, and answers
   ``alloc_done`` by pushing the request.

The QP list manager keeps two row registers. The drain and the append use one register when they
work on the same QP. Fetching another row writes a dirty row back first, so a change of QP costs
up to two macro cycles, and the drain has the QP list port first.

Five cover points must each be reached, and all are:

* a header in the cycle of its own grant;
* a header taking its entry from a waiting grant write (review case L4);
* the drain taking a head slot from the write-through (review case R2);
* an append and a release on the same QP row in one cycle (review case R1);
* an append refilling a row that the drain empties in that cycle.

The following were decided in writing the model:

* The per-tag fill pointer, window count and active bit are flops loaded from the grant as it
  arrives, so only the QP and window count in the tag table pass through the waiting registers.
* A header is compared with the grant arriving in the same cycle as well as with the waiting
  registers, and the newest matching grant wins.
* When the drain and an append change one row in the same cycle, the row takes the drain's new
  head and the append's new tail. When the drain empties the row in that cycle, the appended slot
  becomes the head and gets the head bit.
* The write-through loads the read register while the drain is idle or waiting for that slot.
  The read register holds its slot number and is cleared when the beat is sent.
* After an error beat the remaining windows of the read are marked in the same write cycle.

The model leaves out core resets, the latency bound of 18 cycles, the realignment and output
register stages (merged into sending), the drain's four beat registers, the payload ready window
(one ``pay_ready`` choice a cycle),
reads of more than two windows, a write-through to the second slot of a pair, and two waiting
writes of one tag, which needs more tags or slots than the model has.

Counterexamples and bench cases
-------------------------------

Each counterexample below comes from a variant that breaks one rule of the design, and each
becomes a bench case for ``trf_top``.

Slot minimum deadlock (variant below-rule)
  With three slots, two QPs at minimum 0 and reads of up to two windows, each QP takes one slot for
  the first read of a misaligned descriptor, the pool has one slot left, and both second reads need
  two. Both QPs keep their first slot for the beat that straddles the cut, and nothing drains.
  Bench case: set ``SLOT_MIN`` to 2 on QPs 0 to 119 of slice 0, which leaves the pool at 16 slots,
  exactly 8 plus the 8 QPs at minimum 0. Let QPs 120 to 127 each post several 1,000-byte
  descriptors starting at offset 32 with ``MRRS`` at 512 bytes and a long host latency, and check
  that every descriptor drains. Then write ``SLOT_MIN`` 2 to QP 120 and check that the write is
  refused and counted in ``MIN_REFUSED``.

Completion from before a reset (variant no-quarantine)
  A read of slice 1 holds tag 0 when the core is reset. Without a quarantine the pool grants tag 0
  to a new read of slice 0 at once, and the host's late beat for the old read lands in the new
  read's slot. Bench case: grant a read, reset the core before the host answers, post a new
  descriptor as soon as ``desc_ready`` rises, and let the host answer the old read after the new
  grant would have come. With ``QUARANTINE`` longer than that latency the old beat is dropped and
  counted in ``DROPPED``, and the new payload is correct.

Grant write held behind completions (variant no-waiting-bypass)
  A grant arrives while headers keep the tag table busy, and the tag's first header reads the
  table before the grant write reaches it, so it takes the previous owner's QP and length (or an
  unwritten row). Bench case: send completions for other tags to one slice every cycle for at
  least 20 cycles, and during them grant that slice a tag that another of its QPs used before,
  with the host answering the new read one cycle after its request.

Grant and first header in one cycle (variant no-same-cycle-bypass)
  The top may deliver a grant as late as the first header of its tag. When both reach the slice
  in one cycle, a compare with the waiting registers alone misses the grant, the tag is not yet
  active, and the beat is dropped. Bench case: the host answers a read in the first cycle after
  the request leaves the ``rreq_`` port, on every slice, with and without other completions in
  flight, and the payload must be complete.

Two copies of one QP row (variant separate-rows)
  The append holds QP 0's row in its register while the drain fetches the same row from the macro
  into its own. The two copies disagree, and the write-back of one loses the other's slots.
  Bench case: one QP posts single-window descriptors back to back while the host answers at once
  and ``pay_ready`` stays high, so the drain frees the last slot of the QP's list in the same cycles
  in which allocation appends to it. Every descriptor must drain, and the slice must return to
  idle with no slot in use.

The message model at the size above and the pipeline model found no fault in the protocol as
the slice contract states it, apart from the same-cycle grant above. The interface now has the
top deliver each grant to the slice at least one cycle before the first header of its tag can
arrive, and the slice also takes a header that meets its bind in the same cycle, so both sides of
that case are covered.
