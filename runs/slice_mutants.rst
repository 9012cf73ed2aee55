Surviving mutants of the slice and the top
==========================================

The sign-off mutants check of the slice (``signoff run signoff/trf_slice.toml --only
bench,mutants -j 3``) ran on 8676564 in 37 minutes beside the layout flow. It passes at 26 of 30
in the main draw and 20 of 20 in control logic, as in the CI replica of 0272a92, with the same
four survivors::

   survivor 0 (all): rtl/slice/trf_desc_buffer.sv:317: bit 5 of 'entry_position[e] & {10{found[e]}}' stuck at 0, in the logic of u_issue.u_buffer.head_position
   survivor 6 (all): rtl/slice/trf_issue_control.sv:217: 'front == F_CHECK' inverted as the condition of 'if (front == F_CHECK) begin', in the logic of u_issue.u_control.after_quota
   survivor 8 (all): rtl/slice/trf_drr_scheduler.sv:419: 'cfg_go && cfg_held' stuck at 0, in the logic of u_issue.u_scheduler.cfg_done
   survivor 12 (all): rtl/common/trf_clock_gate.sv:9: ... test_mode stuck at 0 at pin SE of u_return.u_cpl_write.gen_tag[35].u_state_gate.u_icg

We looked at what each one changes at the ports. None got a bench case, for the reasons below.
To see how often the bench reaches the states involved, we ran an instrumented copy of the bench
(not kept in the repository) over the eleven runs without a mutant.

Descriptor buffer, entry 31
---------------------------

The mutant clears address bit 12 of a resumed read, but only for the head entry 31. That entry is
never written. ``desc_ready`` is registered from the free count after the cycle's push and retire,
and a push reaches the buffer two cycles after its ready cycle (*Enceladus-TRF interfaces*, Push
interfaces). When a push arrives, its ready was given with four entries free and at most two
earlier pushes still on their way, so at least two entries are free before it lands. The lowest
free entry is then at most 30, and ``found[31]`` stays 0, so the mutated AND term is 0 with or
without the mutant. The buffer therefore holds at most 31 descriptors. The instrumented bench saw
at most 30 held at once (limits run, slices 2 and 4).

A limits case in which every descriptor of the full buffer resumes its second read at an address
with bits 9 to 16 set passed with the mutant on, as this predicts, and was not kept. The sign-off
command's proof takes the slice's inputs as free, and a source that ignores the push window can
fill entry 31, so the proof cannot set the mutant aside.

Issue sequence, quota flag
--------------------------

The mutant loads ``after_quota`` in every cycle except the quota check, instead of in the check
alone. Reservation registers its grant, so the grant comes in the second reservation cycle at the
earliest, and the flag then holds the count of the first reservation cycle instead of that of the
last check cycle. Both are counts of the served QP after all of its earlier commits, because the
check waits for ``commit_pending`` to fall. They differ only when a tag of the served QP retires
in that cycle while the QP is one read below its quota. The mutant then keeps the turn, which is
what the specification describes for a QP below its quota, and the design leaves early without
marking the QP at quota. A check written from the specification passes both. While reservation
waits longer, the flag follows later counts, which can send the sequence through one more check
before the QP leaves at its quota as in the design. If the read just granted ended the QP's work,
that leave clears the deficit as for a QP whose work ends, where the design keeps it as for a QP
at its quota. The specification gives both rules and no order between them. Before the grant the
flag can also move the head lookup for a cycle, which delays the next read.

The instrumented bench compared the design's flag with the value that the mutant's register
would hold at each of the 8,045 grants of the eleven runs and found no difference.

DRR scheduler, access to the served QP
--------------------------------------

With ``cfg_go && cfg_held`` at 0, an access to the served QP still updates the held copy, since
the held write select is a separate term, but it also goes through the memory: row read, capture,
merge, write, and the answer from the memory row. That row matches the held copy for
``QUANTUM`` and ``TAG_QUOTA``, because every write to the QP now reaches both. What changes is
the following:

* the access takes three more core cycles, within the four of the worst case in the
  specification (Minimum lengths),
* the row read ahead is dropped and read again, which delays the next take-up,
* a ``TAG_QUOTA`` write clears the at-quota vector, as the specification states for every quota
  write,
* when the scheduler leaves the QP in one of the two cycles after a write has reached it, the merge
  writes back the deficit and owed flag that the row had before the leave, so the QP regains the
  bytes that it spent in that turn.

The last one is visible as a change in the DRR order. The instrumented bench met the window once
in the eleven runs, in the registers run on QP 40 with ``QUANTUM`` 64 and no other QP of the
slice active, where one turn of credit changes only the timing of the next reads.

The registers run now has a case that places the leave in the window without timing the clock
crossing. The bench holds ``rreq_ready`` low, so QP 60 of slice 0 (``QUANTUM`` 16,384, 512-byte
reads) fills the request path with seven reads and its issue front waits with the rest of its
deficit. ``TAG_QUOTA`` 1 then reaches the held copy while the front is checking, and the front
leaves at the quota two cycles later, whatever core cycle the write arrived in. Once the quota is
raised again and the port opens, QP 61 (``QUANTUM`` 512) takes one read and QP 60's next turn
must send the 25 reads that its kept deficit covers (the specification's DRR scheduler: at its
quota a QP keeps its deficit and its place in the round). The case was tried first in a scratch
copy of the RTL in which a plusarg stuck the condition at 0 in every slice::

   without the mutant:  turns of QPs 60 and 61 around a quota cut, reads in a row: 7 1 25 1 16 6
   with the mutant:     turns of QPs 60 and 61 around a quota cut, reads in a row: 7 1 32 1 9 6
                        BENCH FAIL 12331.875 ns (cycle 9865) drr: QP 60 sent 7 reads before its
                        quota cut and 32 after, where its kept deficit covers 25

The merge has written back the row from before the turn (deficit 0 and owed), so the QP gets a
whole quantum again. The sign-off mutants check confirms the catch (Scores, below).

Clock gate test pin
-------------------

The mutant ties ``SE`` of one gate of the completion write to 0. It shows only with ``test_mode``
at 1, which the bench and the functional mode never drive, and the RTL has no scan chain to show it
through. The slice's ``[[inserted]]`` table holds ``scan_en`` alone, so the sign-off command does
not set the mutant aside. A gate's test pin serves the shift, which ``make scan-shift`` checks on
the netlists through every chain.

Top's draw
----------

The top's mutants check ran on the same commit in 49 minutes at two threads and passes at 30 of
30 and 15 of 20, as in the CI replica, with five survivors in control logic::

   survivor 90 (control): rtl/slice/trf_qp_list.sv:344: g_slice[0].u_slice.rst_q_n stuck at 1 in 'row_back_due[i] <= 1'b0', in the logic of g_slice[0].u_slice.u_return.u_qp_list.row_back_due
   survivor 93 (control): rtl/slice/trf_qp_list.sv:187: g_slice[4].u_slice.u_return.u_qp_list.drain_attach_index stuck at 0 in 'drain_attach_index == read_index', in the logic of g_slice[4].u_slice.u_return.u_qp_list.drain_capture
   survivor 97 (control): rtl/top/trf_regs.sv:175: 'state == SLICE' stuck at 1, in the logic of u_regs.min_refused
   survivor 99 (control): rtl/slice/trf_drr_scheduler.sv:382: bit 0 of the value after 'left_settle <= left_settle - 2'd1;' stuck at 0 in 'if (leave_go) begin', in the logic of g_slice[2].u_slice.u_issue.u_scheduler.left_settle
   survivor 106 (control): rtl/slice/trf_qp_list.sv:346: g_slice[0].u_slice.u_return.u_qp_list.gen_row[0].start stuck at 1 as the condition of 'end else if (start) begin', in the logic of g_slice[0].u_slice.u_return.u_qp_list.row_read_due

The command does not look for unused differences on a design of this size. Two of the five change
no output at all, one changes none under resets of the specified length, and two change only
timing that the specification leaves free, so none of them gets a bench case. To see their effect
we ran a scratch copy of the RTL, outside the repository, in which a plusarg switches each change
on in every slice, and proved the two QP list readings on the module alone with SBY (``abc
pdr``, every input free, the memory's read data free).

QP list write-back flag (344)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops the reset of ``row_back_due``, which is read only with ``capture``. A capture
follows a read, and every read after a reset belongs to a row load that has started since, and
the start writes ``row_back_due`` of its register. The proof shows that a capture always meets a
register started since the last reset cycle, so the flag's value before the reset is never used.

QP list pending read (346)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant removes the clear of ``row_read_due[0]`` when its read issues. The flag is set only
by a start that cannot read in its own cycle, and that never happens, because a start needs both
registers idle and a write-back only follows a capture while its register is still loading. The
proof shows that every start reads at once and that both flags stay 0, so the clear is never
needed.

QP list capture for the drain (187)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the attach index taken as 0, ``drain_capture`` is lost when the drain loads a new row into
register 1. A false capture would need a read of register 0 while the drain attaches to register
1, but by the proof above every read is a start, and in a cycle in which the drain attaches only
the drain can start. From the RTL, the drain then finds ``head_known`` low and reads its head slot
from the row register a cycle later, which the 18-cycle bound allows. We tried a latency case in
which the drain enters a QP whose row the allocation has written back, in two rounds per slice
meant to give each register one load. It gave
16 cycles on slices 0 to 3 and 15 on slices 4 and 5 with and without the change, and the latency
run's cycle count was the same, so the case was not kept.

Register unit, MIN_REFUSED (175)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter would also count a refused ``SLOT_MIN`` answer outside the ``SLICE`` state. A slice
answers once for each ``cfg_`` access, and the register unit leaves ``SLICE`` only on that answer.
A core reset puts the register unit and the column's acknowledge register into reset in the same
cycle and the slice two cycles later, so an answer from before the reset could only slip through a
reset a few cycles long, against the 256 cycles that the specification requires (Minimum
lengths). With the change on, the registers and resets runs gave the same result and cycle count
as without it.

Scheduler settle count after a leave (382)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count runs 3, 2, 0 instead of 3, 2, 1, 0, so the QP just left may be read ahead again one cycle
sooner. From the RTL, its leave has reached the out-of-round and at-quota vectors by then, so the
earlier read takes up only a QP that the search would take a cycle later anyway, such as one
refused by reservation, or, while the shared pool is low, one whose last advance has not reached
the work vector yet, which then leaves at once with nothing to issue. Deficits, quotas and the turn order
stay as the specification gives them. With the change on in every slice the limits run took
18,429 cycles against 18,273 and the shares run 47,785 against 47,707, both passing with the same
share error of 3.9%.

Scores
------

Both checks ran again on 33297c6, the commit of the quota-cut case, each on its own beside the
layout flow (the top at two threads in 48 minutes, the slice at three in 29). The slice's mutant 8
now fails the registers run::

   turns of QPs 60 and 61 around a quota cut, reads in a row: 7 1 32 1 9 6
   BENCH FAIL 12331.875 ns (cycle 9865) drr: QP 60 sent 7 reads before its quota cut and 32 after, where its kept deficit covers 25

Every other mutant of both draws keeps its verdict, except that four of the top's (2, 10, 17 and
98), which hung the cuts run before, now fail the errors run, and the slice's mutant 102, caught by
the partial run before, now hangs the cuts run. All of them count as caught. The bench checks
(``--only lock,design,bench``) pass at both levels.

=================================== ======================== ====================== ======================
figure                              CI replica of 0272a92    8676564                33297c6
=================================== ======================== ====================== ======================
slice mutants, main draw            26 of 30                 26 of 30               27 of 30
slice mutants, control logic        20 of 20                 20 of 20               20 of 20
top mutants, main draw              30 of 30                 30 of 30               30 of 30
top mutants, control logic          15 of 20                 15 of 20               15 of 20
bench runs, simulated core cycles                            140,989                142,657
bench runs, sum of run times        about 69 s               90 to 113 s beside     112 s (slice check),
                                                             the layout flow        102 s (top check)
=================================== ======================== ====================== ======================

At 756e40b the slice's check had given the same verdict as at 8676564 for every mutant.
The quota cut adds 1,668 cycles to the registers run (17,591 to 19,259), about 1% of the bench.

Not checked
-----------

The instrumented counts started at time zero, so they include a few cycles before reset took
effect, where entry 31 read as valid from the random start. The scratch runs of the top's
survivors switched each change on in every slice at once, not in the one copy that the draw
picked. We did not observe whether the trial latency case loaded row register 1, and the
``MIN_REFUSED`` and settle count readings rest on the RTL and those runs, without a proof.
