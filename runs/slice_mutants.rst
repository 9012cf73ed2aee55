Surviving mutants of the slice
==============================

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

The last one is visible in principle, as a change in the DRR order against a competing QP. The
instrumented bench met the window once in the eleven runs, in the registers run on QP 40 with
``QUANTUM`` 64 and no other QP of the slice active, where one turn of credit changes only the
timing of the next reads. We did not check whether the mutant's own run met the window. A
case would need a write placed on a given core cycle through the clock crossing, beside a second
QP whose turns are counted one by one. It has not been written, and the mutant stays a survivor.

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
30 and 15 of 20, as in the CI replica, with five survivors in control logic: ``trf_qp_list.sv``
187, 344 and 346, ``trf_regs.sv`` 175 and ``trf_drr_scheduler.sv`` 382. The command does not look
for unused differences on a design of this size. From a first reading, and without a check, the
lost reset of ``row_back_due`` (344) is overwritten at the start of every row load before a
capture reads it, and ``cfg_done`` reaches the register unit only in its ``SLICE`` state (175).
The settle count (382) lets the scheduler read the QP just left ahead again two cycles after its
leave instead of three. It sits in slice 2, and the bench's DRR share cases run on slices 0 and 1.
These five have no bench case yet.

=================================== ======================== ============================
figure                              CI replica of 0272a92    8676564 and its record
=================================== ======================== ============================
slice mutants, main draw            26 of 30                 26 of 30
slice mutants, control logic        20 of 20                 20 of 20
top mutants, main draw              30 of 30                 30 of 30
top mutants, control logic          15 of 20                 15 of 20
bench runs, sum of run times        about 69 s               90 to 113 s beside the layout
                                                             flow
=================================== ======================== ============================

The slice's mutants check, run again on the commit of this record, gives the same verdict for
every mutant (29 minutes).

Not checked
-----------

The instrumented counts started at time zero, so they include a few cycles before reset took
effect, where entry 31 read as valid from the random start.
The write-back case of ``trf_drr_scheduler.sv`` 419 and the readings of the top's five survivors
have not been checked.
