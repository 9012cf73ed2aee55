Enceladus-TRF design review
===========================

Each row is a fault shown by working a concrete case through the architecture plan, with the fix
that the specification now carries and the check that covers it. Rows R1 to R5, L1 to L5 and B1 to
B4 come from the review of the architecture plan before design work. Rows S1 to S5 were found on a
second reading of the plan and each gives the rule that the specification now states. The table
names the checks. Their results stand in the run records and the sign-off report, not here.

Bench runs are named by their plusargs (``test=workload``, ``test=two_slice``, ``test=partial``,
``test=idle``, ``test=cuts``, ``test=latency``, ``test=errors``, ``test=registers``,
``test=limits``, ``test=resets``). The message model and the pipeline model are the two protocol
models.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 28 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The QP list row had two writers. Allocation reads QP 9's row with the old head, the drain
       frees QP 9's last slot and writes the row back, and allocation then writes its stale head
       with the new tail. The eight slots of a 512-byte read never drain, and a later read is
       linked behind a slot that another QP owns.
     - The QP list manager is the only unit that touches the memory. It keeps the rows of the
       appended and the drained QP in two row registers, one when they are the same QP.
     - Pipeline model, an append meeting the drain on one QP. ``test=workload`` with one QP
       streaming while its list empties and refills.
   * - R2
     - high
     - A 512-byte read answered at line rate writes eight beats into one slice on consecutive
       cycles. Each write wins the reorder buffer, the head slot's read waits until cycle 14, and
       the beat leaves at cycle 22, over the 18-cycle bound.
     - A beat written into the slot that the drain takes next also goes straight into the drain's
       read register.
     - ``test=latency``: a single read answered at line rate, cycles from the ``cpl_`` port to the
       ``pay_`` port checked against 18.
   * - R3
     - high
     - The served QP's DRR row is held in a register and written back when left. A ``TAG_QUOTA``
       write to that QP during service is overwritten by the write-back. Quota state lived only in
       the memory, so the round robin could not see which QPs were under quota.
     - A ``cfg_`` write to the held QP updates the held copy, and a take-up waits for a pending
       write to the same row. An at-quota vector in flops.
     - ``test=registers``: ``QUANTUM`` and ``TAG_QUOTA`` written to the QP being served, and a
       ``TAG_QUOTA`` write that ends its turn, after which its kept deficit must finish the
       quantum. ``test=limits``: many QPs at quota 1.
   * - R4
     - medium
     - QP 2 posts 1,000 bytes at 0x1020. The splitter steps its entry on to later addresses, so the
       drain no longer knows the start offset (32) or where the descriptor ends, and cannot form
       ``pay_eop`` and ``pay_bytes``.
     - Each slot carries a 14-bit sideband (start offset, sop, eop, lane of the last byte), written
       at allocation.
     - ``test=cuts``: ``MRRS`` 128, 256 and 512, unaligned starts and ends across 512-byte and 4 KB
       cuts, lengths 1 to 64 and odd lengths.
   * - R5
     - medium
     - With ``rreq_ready`` or ``pay_ready`` throttled, a chained merge with a fair arbiter in each
       column gives each slice of the first column a third of the bandwidth and each slice of the
       last column 1/54.
     - Each column's arbiter weights its chain input by the number of slices behind it.
     - ``test=limits``: both ports throttled, each slice's share checked against the mean within
       the bench's stated tolerance.
   * - L1
     - high
     - Gate simulation starts the memories at random or all ones, and a core reset leaves old rows.
       QP 5's list row reads head = tail = 255 with a nonzero length, so its first read is linked
       behind slot 255 and never drains.
     - After reset each slice writes the defaults of all rows of both 128x64 memories (128 cycles)
       with ``desc_ready`` low.
     - Gate simulation from random and all-ones starts. ``test=resets``: core reset in mid-traffic,
       then traffic on every QP. The four-state Icarus run.
   * - L2
     - high
     - With ``core_rst_n`` low and the fabric running, an AHB read was accepted and held the bus
       until the core left reset. An acknowledge cleared by a short core reset could be missed,
       and the write was then replayed.
     - The core reset is synchronized into the fabric domain. While it is seen there the slave
       answers ERROR and raises no request.
     - ``test=resets``: register access during a core reset alone, in each cycle of a transfer
       between the clocks, and in the first cycle after each reset.
   * - L3
     - high
     - The ``QUARANTINE`` register is cleared by the core reset that starts the quarantine, so a
       programmed value is never used, and a short reset value lets an old completion match a
       reissued tag.
     - The reset value is the longest setting (0xFFFF), and the pool compares its counter with the
       live register.
     - ``test=errors``: a completion for a pre-reset read, arriving after a core reset, is dropped.
       The bench writes a short quarantine first.
   * - L4
     - high
     - 200 beats arrive back to back at one slice while it is granted seven new tags. Their tag
       table writes wait behind the beats, and a fast host's first header reads the tag's previous
       owner.
     - Up to four binds wait in registers that every header's tag is compared with. The issue path
       pushes no fifth read until one is written.
     - Pipeline model, a grant during a completion burst. ``test=latency`` (first header in the
       cycle after the request) and ``test=workload``.
   * - L5
     - medium
     - One guaranteed minimum for the whole slice: 128 QPs at minimum 2 empty the pool, so no read
       over 128 bytes can be reserved, and at minimum 1 one QP can hold the whole pool.
     - Each QP has its own minimum (4 bits). The pool is 256 less their sum.
     - ``test=limits``: pool empty, a QP running on its minimum. ``test=registers``: refused
       minimum writes.
   * - B1
     - high
     - Balancing the slice clock pins to the top's registers puts the slice's registers about
       125 ps late at FF, so every slice input misses hold by about 86 ps and would need about
       12,000 delay cells.
     - Each slice clock pin is a sink that arrives early by the slice's insertion delay, taken from
       its timing view at each corner.
     - Comes with the layout: flat timing across both levels at FF, hold on every top-to-slice
       path, on the routed databases.
   * - B2
     - high
     - The ratios leave out only the DMA bus flops and count standard-cell power, so the DMA wiring
       and repeaters (about 9 mW) put idle at about 18% of full load.
     - Both ratios leave out the 1,088 DMA bus flops and the nets they drive. The top stops an
       idle slice's clock at its branch. The DMA bus has as few repeaters as its timing allows.
     - Comes with the layout: the three power reports and their ratios on the routed netlists,
       with the activity of ``test=workload``, ``test=partial`` and ``test=idle``.
   * - B3
     - medium
     - With a minimum of 1 on every QP, a slice carrying one QP can use 129 slots, so two slices
       cover about 300 ns of read latency, not 600.
     - The specification states the covered latency as a formula of the minimums, the active QPs,
       the tags and the quotas, and the bench's host answers inside it.
     - ``test=two_slice`` at its stated host latency and minimums, printing its throughput.
   * - B4
     - medium
     - The plan's flop arrays come to about 15,800 scan flops, which with the logic fill 59% or
       more of a 182 × 113 um slice before scan and repair growth.
     - The slice outline is derived from 54% utilization of macros and cells, about 206 × 129 um,
       and the top's from it, both reset from the first synthesis.
     - Comes with first synthesis and the layout: the cell count and area of the first synthesis,
       and the placed slice's utilization by the project's floorplan check.
   * - S1
     - high
     - Legal minimums can leave the pool too small for one read. With all 128 QPs at minimum 2 the
       pool is 0. A QP with a misaligned descriptor keeps one slot between reads, so QPs at
       minimum 0 can hold the last pool slots while a 512-byte read waits for eight.
     - A ``SLOT_MIN`` write is refused when the pool would fall below 8 plus the number of the
       slice's QPs whose minimum is 0. The reset values obey the rule.
     - ``test=registers``: minimum 2 written to every QP of a slice, refused after the 120th.
       Message model, the slot-minimum case with all pool slots held while a read needs more.
   * - S2
     - high
     - The slice clock was stopped while payload still waited in the reorder buffer, because the
       tag is returned when the last beat is written, not when it drains.
     - The slice sends a registered busy (``desc_busy``) that covers slots in use, the drain
       stages, the output registers, reset and the memory walk, and the top stops the clock only
       while it is low.
     - ``test=limits``: ``pay_ready`` is held low from before the first completion of six
       descriptors of three QPs on one slice until all their tags have returned and
       ``TAGS_IN_USE`` reads 0, and 100 cycles more. The payload must then leave whole and in
       order.
   * - S3
     - high
     - Changing a QP's minimum while it holds slots moves slots between its minimum and the pool
       without a reservation, and the pool counter no longer matches the slots held.
     - A new minimum is accepted only while the QP holds no slots and the free pool covers an
       increase. Otherwise the write is refused and counted in ``MIN_REFUSED``.
     - ``test=registers``: a minimum raised and lowered while the QP holds slots, a raise
       beyond the free pool slots, and a raise written in each cycle around the release of the
       QP's last slots, where the value read back and ``MIN_REFUSED`` must agree with the answer.
   * - S4
     - medium
     - A per-QP write just after a core reset was overwritten by the memory walk, and a read could
       return an unwritten row.
     - ``cfg_`` accesses to a slice are held until its walk has ended.
     - ``test=resets``: a write and a read of QP 127 in the first cycle after a core reset, both
       held until the walk ends and then taking effect.
   * - S5
     - high
     - The minimum fabric reset was too short to clear a register access in progress. The core
       was still finishing the access when the slave left reset, and the old acknowledge could
       complete a new access.
     - Each reset's minimum length covers the longest ``cfg_`` access including the walk wait,
       plus the return of request and acknowledge to idle through both synchronizers: 256
       ``core_clk`` cycles and 128 ``fabric_clk`` cycles, 320 ns each.
     - ``test=resets`` at these lengths, alone and together, from a random start and in each cycle
       of a register transfer between the clocks.
