Enceladus-TRF interfaces
========================

The fetcher takes send descriptors on its east edge, issues PCIe memory reads on its west edge,
takes the completions back on the west edge and hands the payload, back in descriptor order and
realigned, out on the east edge. Registers are reached over AHB-Lite on the south edge. This page
gives every port and register of ``trf_top`` and of the fetch slice ``trf_slice``, with the field
layouts and the outcome wherever two requests meet on one address or resource.

``NUM_SLICES`` is 6 or 8. Slice ``s`` serves QPs ``128*s`` to ``128*s+127``, so ``qp[9:7]`` selects
the slice and ``qp[6:0]`` the QP row inside it.

Top ports
---------

Every port is synchronous to ``core_clk`` except the AHB-Lite ports, which are synchronous to
``fabric_clk``, and the two resets, which are asynchronous.

============================= ===== =========================================================
port                          dir   meaning
============================= ===== =========================================================
``core_clk``                  in    800 MHz core clock
``fabric_clk``                in    400 MHz fabric clock, asynchronous to ``core_clk``
``core_rst_n``                in    core reset, active low, asynchronous assertion
``fabric_rst_n``              in    fabric reset, active low, asynchronous assertion
``test_mode``                 in    1 in scan modes, 0 in functional mode
``scan_en``                   in    scan shift enable
``scan_in[SCAN_CHAINS-1:0]``  in    scan chain inputs (stitched in the flow)
``scan_out[SCAN_CHAINS-1:0]`` out   scan chain outputs (0 in the RTL)
``cpl_valid``                 in    completion beat valid, no backpressure
``cpl_hdr[31:0]``             in    completion header, see below
``cpl_data[511:0]``           in    completion data, address-aligned in the 64-byte window
``rreq_valid``                out   read request valid
``rreq_data[95:0]``           out   read request, see below
``rreq_ready``                in    read request ready
``desc_valid``                in    descriptor valid
``desc_data[127:0]``          in    descriptor, see below
``desc_ready``                out   descriptor ready
``pay_valid``                 out   payload beat valid
``pay_data[511:0]``           out   payload bytes, byte 0 of the beat in ``[7:0]``
``pay_qp[9:0]``               out   QP of the beat
``pay_sop``                   out   first beat of a descriptor
``pay_eop``                   out   last beat of a descriptor
``pay_bytes[6:0]``            out   valid bytes in the beat, 1 to 64, counted from byte 0
``pay_err``                   out   the beat holds bytes of a read that completed with an error
``pay_ready``                 in    payload ready
``dma_in[543:0]``             in    receive DMA bus, west side
``dma_out[543:0]``            out   receive DMA bus, east side, ``dma_in`` two cycles later
``ahb_hsel``                  in    AHB-Lite slave select
``ahb_haddr[15:0]``           in    byte address
``ahb_htrans[1:0]``           in    transfer type
``ahb_hwrite``                in    write
``ahb_hsize[2:0]``            in    transfer size, only 3'b010 (32 bits) is legal
``ahb_hwdata[31:0]``          in    write data
``ahb_hready``                in    bus ready
``ahb_hreadyout``             out   slave ready
``ahb_hresp``                 out   1 for ERROR
``ahb_hrdata[31:0]``          out   read data
============================= ===== =========================================================

The ``desc_`` and ``pay_`` and ``rreq_`` ports use the usual valid and ready handshake: a transfer
happens on a rising edge where both are high, valid never waits for ready, and data holds while
valid is high and ready is low. ``cpl_valid`` has no ready, so a completion beat is taken in every
cycle in which it is high.

Descriptor
~~~~~~~~~~

============ ===================================================================
bits         field
============ ===================================================================
``[63:0]``   host byte address of the first payload byte
``[79:64]``  length in bytes, 1 to 65535
``[89:80]``  QP
``[127:90]`` reserved, ignored
============ ===================================================================

A descriptor of length 0, or for a QP at or above ``128*NUM_SLICES``, is taken from the port,
counted in ``DESC_DROPPED`` and produces neither reads nor payload. Descriptors of one QP are served
in the order in which they arrive. A descriptor whose slice cannot take it holds ``desc_ready`` low,
which also holds back the descriptors behind it for other slices.

Read request
~~~~~~~~~~~~

=========== ===================================================================
bits        field
=========== ===================================================================
``[63:0]``  host byte address
``[73:64]`` byte count, 1 to 512
``[81:74]`` tag
``[91:82]`` QP, for tracing only
``[95:92]`` 0
=========== ===================================================================

The splitter cuts each descriptor at every address that is a multiple of the maximum read request
size (``MRRS``, 128, 256 or 512 bytes), which also cuts it at every 4 KB boundary. A read therefore
never crosses an MRRS-aligned block and touches at most eight 64-byte windows. The reads of one QP
leave the port in address order. Reads of different QPs interleave as the DRR schedulers and the
merge decide.

Completion header
~~~~~~~~~~~~~~~~~

=========== ===================================================================
bits        field
=========== ===================================================================
``[7:0]``   tag
``[8]``     error: the read ended with an unsuccessful completion
``[31:9]``  reserved, ignored
=========== ===================================================================

Each beat carries one 64-byte address window of its read, aligned as in host memory: the byte at
host address ``a`` sits in byte lane ``a % 64``. Lanes outside the read are ignored. The beats of one
tag arrive in address order, one beat for every window that the read touches, and may be spread
over several completions. Beats of different tags interleave freely. The earliest beat of a tag may
be presented in the cycle after the read request's transfer.

A beat with the error bit ends its read. Its data is ignored, every window of the read that has not
arrived yet counts as delivered with ``pay_err`` set, and the tag is returned to the pool.

A beat whose tag is not in use at the top (never granted, already returned, or granted before the
last core reset) is dropped and counted in ``DROPPED``. A beat that arrives for a tag after all
windows of its read have arrived is dropped by the slice.

Payload
~~~~~~~

The payload of a descriptor leaves as a stream of beats from ``pay_sop`` to ``pay_eop``, with byte 0
of the descriptor in byte lane 0 of its first beat, so the start offset in host memory is removed.
Every beat but the last carries 64 bytes, and the last carries ``length - 64*(beats-1)``. The
descriptors of one QP leave in arrival order and never interleave with each other. Beats of
different QPs interleave freely, at beat boundaries. ``pay_err`` is set on exactly those beats that hold at
least one byte of a window that had not arrived when its read ended in error, and the data bytes
of such a beat are undefined.

Receive DMA bus
~~~~~~~~~~~~~~~

``dma_out`` equals ``dma_in`` two ``core_clk`` cycles earlier. The bus is neither reset nor gated
and has no other function in the fetcher.

Registers
---------

All registers are 32 bits wide and live in the ``core_clk`` domain. The AHB-Lite slave reaches them
through a request and acknowledge handshake between the clocks, so every access has wait states.
Only word accesses (``ahb_hsize`` 3'b010) to word-aligned addresses are legal. Others get an ERROR
response. Reserved bits read 0 and ignore writes. Unmapped addresses below 0x4000 read 0 and ignore
writes with an OKAY response. A write to a read-only register, the reserved per-QP word included,
is ignored with an OKAY response. RW fields read back as written, also where a value acts as
another (``MRRS`` 3, ``QUANTUM`` below 64, ``TAG_QUOTA`` 0).

Global registers
~~~~~~~~~~~~~~~~

======= ================ ==== ============ ======================================================
offset  name             type reset        meaning
======= ================ ==== ============ ======================================================
0x0000  ``ID``           RO   0x5452_4601  design identification
0x0004  ``CONFIG``       RO   see meaning  ``[3:0]`` ``NUM_SLICES``, ``[24:16]`` tags (256)
0x0008  ``MRRS``         RW   2            ``[1:0]`` 0: 128 bytes, 1: 256, 2: 512; 3 acts as 2
0x000C  ``QUARANTINE``   RW   0xFFFF       ``[15:0]`` core cycles after a core reset before the
                                           first tag grant
0x0010  ``DROPPED``      RO   0            completion beats dropped for an unused tag, saturates
0x0014  ``CPL_ERRORS``   RO   0            completion beats with the error bit, dropped ones
                                           included, saturates
0x0018  ``MIN_REFUSED``  RO   0            refused ``SLOT_MIN`` writes, saturates
0x001C  ``DESC_DROPPED`` RO   0            descriptors dropped for length 0 or QP out of range
0x0020  ``TAGS_IN_USE``  RO   0            ``[8:0]`` tags granted and not yet returned
======= ================ ==== ============ ======================================================

Every register here is reset by the core reset. ``QUARANTINE`` resets to its longest setting, and
the pool compares its counter with the live register, so a shorter value written after the reset
takes effect at once. The counter runs from the end of the core reset and stops at 0xFFFF. No tag
is granted while it is below ``QUARANTINE``, so a raised value stops grants again until the counter
reaches it.

Per-QP registers
~~~~~~~~~~~~~~~~

The registers of QP ``q`` sit at ``0x4000 + 16*q``. An access to a QP at or above
``128*NUM_SLICES`` gets an ERROR response.

======= ============== ==== ===== ============================================================
offset  name           type reset meaning
======= ============== ==== ===== ============================================================
0x0     ``QUANTUM``    RW   512   ``[15:0]`` DRR quantum in bytes; values below 64 act as 64
0x4     ``TAG_QUOTA``  RW   16    ``[7:0]`` most reads in flight for the QP; 0 acts as 1
0x8     ``SLOT_MIN``   RW   0     ``[3:0]`` guaranteed reorder slots of the QP
0xC     reserved       RO   0
======= ============== ==== ===== ============================================================

``QUANTUM`` and ``TAG_QUOTA`` are held in the slice's DRR memory. A write to the QP that the
scheduler is serving updates the held copy too, so it takes effect at the next scheduling decision
for that QP and is never lost.

A ``SLOT_MIN`` write is refused, with an ERROR response and a count in ``MIN_REFUSED``, and the old
value stays, when any of these holds in its slice after the write:

* the shared pool (256 less the sum of the slice's minimums) would be below 8 plus the number of the
  slice's QPs whose minimum is 0;
* the QP holds reorder slots and the value changes;
* the value rises by more than the shared slots that are free at that moment.

The first rule keeps room for one 512-byte read (8 slots) and for the one slot that a QP with
misaligned payload keeps between reads. The others keep the pool counter exact.

The rules are checked in one cycle between the access's request and its acknowledge, so a
reservation or release in the slice during the access may fall on either side of it.

Accesses, resets and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* While the core is in reset (as seen through the synchronizer in the fabric domain) the slave
  answers every access with ERROR and raises no request into the core. The fabric domain takes the
  core reset from the core reset tree, five core flops after the pin, and then through its two-flop
  synchronizer, so an access whose address phase comes up to five ``core_clk`` cycles plus two
  ``fabric_clk`` cycles after ``core_rst_n`` rises can get ERROR. Software retries it.
* A per-QP access to a slice that is still writing its memory defaults after reset is held, with
  wait states, until the walk has ended, so a write is never overwritten by the walk and a read never
  returns an unwritten row.
* A fabric reset alone ends the access in progress. The core finishes it, and the slave does not
  raise a new request until the acknowledge of the old one has returned to idle, so a later access
  never takes the old acknowledge. An access from the first ``fabric_clk`` cycle after
  ``fabric_rst_n`` rises is held with wait states until the slave has left reset, and is then
  served.

Fetch slice ports
-----------------

Every slice input and output is a register at the slice boundary. The slice runs on the top's
gated branch of ``core_clk``.

============================= ===== ======================================================
port                          dir   meaning
============================= ===== ======================================================
``core_clk``                  in    gated core clock from the top
``rst_n``                     in    synchronous reset from the top, active low
``test_mode``                 in    scan modes
``scan_en``                   in    scan shift enable
``scan_in[SCAN_CHAINS-1:0]``  in    chain inputs
``scan_out[SCAN_CHAINS-1:0]`` out   chain outputs
``desc_valid``                in    descriptor push
``desc_data[86:0]``           in    ``[63:0]`` address, ``[79:64]`` length, ``[86:80]`` QP row
``desc_ready``                out   window open for descriptor pushes
``desc_busy``                 out   the slice holds work and its clock must run
``rreq_valid``                out   read request push
``rreq_data[80:0]``           out   ``[63:0]`` address, ``[73:64]`` byte count, ``[80:74]`` QP row
``rreq_ready``                in    window open for request pushes
``rreq_gnt``                  in    tag grant for the oldest request that has no tag yet
``rreq_tag[7:0]``             in    the granted tag
``cpl_valid``                 in    completion header for this slice
``cpl_hdr[8:0]``              in    ``[7:0]`` tag, ``[8]`` error
``cpl_data[511:0]``           in    data of the beat whose header came one cycle earlier
``tagfree_valid``             out   a tag is returned to the pool
``tagfree_tag[7:0]``          out   the returned tag
``pay_valid``                 out   payload push
``pay_data[511:0]``           out   payload bytes
``pay_qp[6:0]``               out   QP row
``pay_sop``                   out   first beat of a descriptor
``pay_eop``                   out   last beat of a descriptor
``pay_bytes[6:0]``            out   valid bytes
``pay_err``                   out   error
``pay_ready``                 in    window open for payload pushes
``cfg_valid``                 in    register access, one-cycle pulse
``cfg_write``                 in    write
``cfg_addr[8:0]``             in    ``[8:2]`` QP row, ``[1:0]`` 0 ``QUANTUM``, 1 ``TAG_QUOTA``, 2 ``SLOT_MIN``
``cfg_wdata[15:0]``           in    write data
``cfg_mrrs[1:0]``             in    the ``MRRS`` register, static between reads
``cfg_ack``                   out   access done, one-cycle pulse
``cfg_err``                   out   with ``cfg_ack``: write refused
``cfg_rdata[15:0]``           out   with ``cfg_ack``: read data
============================= ===== ======================================================

Push interfaces
~~~~~~~~~~~~~~~

Because both ends are registered, ``desc_``, ``rreq_`` and ``pay_`` between the top and a slice use
pushes with a ready window rather than a handshake. A beat moves in every cycle in which valid is
high. A ready that is high for one cycle admits at most one beat, and the beat reaches the
receiver's input register a fixed number of cycles after that ready cycle: two for ``desc_`` and
``rreq_``, whose valid flop is set from the ready port itself, and three for ``pay_``, where the
slice registers ``pay_ready`` before it steers its output queue. The receiver raises ready only for
beats it has room for.

The top's merges use single-cycle windows: each merge stage raises a slice's ``rreq_ready`` or
``pay_ready`` for one cycle to offer it a free place in the chain, and a slice that has nothing to
send lets the place go by. The payload merge keeps a slice's ``pay_ready`` low in the third cycle
after the slice's ``cpl_valid``. After a window that a slice let go by, the merge also offers that
slice no place for up to 31 cycles, until it pushes a beat. Both rules apply only while another
busy slice can take the place. The slice's descriptor buffer keeps ``desc_ready`` high while it
has room for four more descriptors beyond those already counted.

Grants and completions
~~~~~~~~~~~~~~~~~~~~~~

The slice pushes a read request without a tag. The merge carries it west with the slice's number,
and the tag pool grants a tag when the request leaves the ``rreq_`` port. The grant returns to the
slice as ``rreq_gnt`` with ``rreq_tag``. Requests of one slice are granted in the order they were
pushed. The grant reaches the slice's ``rreq_gnt`` port at least one cycle before the first completion
header for that tag can reach its ``cpl_valid`` port, because the tag is taken as the request enters
the port buffer, a cycle ahead of its transfer. A slice holds at most four requests that are pushed but whose tag table entry is
not yet written.

A completion header reaches its slice with ``cpl_valid`` one cycle ahead of its data, so the slice
reads its tag table before the data arrives. The top sends the slice only beats whose tag is in use
and was granted to it. The slice returns a tag with ``tagfree_valid`` once the last window of the
read has been written to the reorder buffer, or once an error beat has ended the read, and the tag
table entry is retired. The top never frees a tag on its own.

Register access inside the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends one ``cfg_`` access at a time and waits for ``cfg_ack``. A slice acknowledges only
after its memory walk has ended. ``cfg_err`` is set only for a refused ``SLOT_MIN`` write.

Busy and clock stop
~~~~~~~~~~~~~~~~~~~

``desc_busy`` is high while the slice is in reset or walking its memories, or holds a descriptor, a
request, an active tag, a reorder slot in use, a beat in the drain or a valid output register, or a
``cfg_`` access. It resets to 1. The top stops a slice's clock only while its registered copy of
``desc_busy`` is low and it has nothing on its way to the slice, and it starts the clock again one
cycle before it sends the slice anything.
