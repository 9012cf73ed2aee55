Register names and the RTL check
================================

The whole sign-off run of the routed slice of 1b8f5da failed its ``rtl`` check, while
``equiv`` proved the routed netlist equal to the synthesized one and gatesim passed on it::

   fail registers: 10089 of 21319 registers' next states differ from the RTL:
        u_return.u_cpl_write.fill_slot[0], ... and 10084 more
   note: 115 registers of the RTL have no partner: release_count[0], u_return.free_valid[0], ...
   note: 122 registers of the final netlist have no partner:
         u_issue.u_control.gen_queue[0].entry[10], ...

Synthesis of that RTL with the same script gives a netlist byte for byte equal to the one
behind the routed run, and the check passes on that netlist in 398 s. It fails with the same
figures on the placed and on the globally placed databases of that run, and the globally
placed netlist differs from the synthesized one only by the scan flops and their chains.
The check pairs registers by name and guesses the rest from their behaviour. In the
synthesized slice 454 flops had no RTL register of their name and 473 RTL registers had no
flop of theirs. The guesses held on the synthesized netlist but not on the scan flops, and
the next states that read an unpaired register were then left unproved.

Causes
------

We paired the flops of the netlist with the registers of the RTL as the check reads it,
by exact name, and traced each kind of miss in the Yosys log. The table counts the flops
without a register of their name and the registers without a flop of theirs.

===================================== ======= ========= ==============================================
cause                                 flops   registers example
===================================== ======= ========= ==============================================
arrays flattened by the reader        413     413       ``row_head[13]`` for ``row_head[0][5]``
opt -purge moved the name to an alias 9       9         ``table_wdata[0]`` for ``waiting_qp[0][0]``
logic read only by an unused port     28                ``u_fifo.bind_windows``, ``entry_windows``
state machine recoded one-hot         4                 ``u_scheduler.state``, 3 bits to 7
equal flops merged (opt_merge)                21        ``spend_valid`` into ``commit_valid``
constant flops removed (opt_dff)              30        ``u_scheduler.mem_wdata[63:41]``
===================================== ======= ========= ==============================================

The check reads every unpacked array as a memory and maps it, so a word is ``name[i]`` and
its bits ``name[i][b]``. Synthesis read with ``--no-implicit-memories``, which lays the array
out as one vector with element 0 in the top bits. ``trf_return_path`` never reads
``bind_windows``, so the whole chain behind it (the request FIFO's windows and bits 8 to 11
of the issue queue) stayed in the netlist because the unit boundary hid that it is unread.
Three of the seven one-hot flops of the scheduler kept the names ``state[0]`` to
``state[2]`` and so paired with bits of another encoding. The log shows the recoding::

   Recoding FSM `$fsm$\state$7661' from module `\trf_drr_scheduler$trf_slice.u_issue.u_scheduler' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

and, with ``debug``, each merge, for example::

   Cell `$driver$spend_valid' is identical to cell `$driver$commit_valid'.
   Redirecting output \Q: \spend_valid = \commit_valid

Fix
---

``flow/synth.tcl`` now reads the RTL with memories and maps them right after ``proc``, before
``memory_dff`` can fold an output register into a read port, so every word keeps the name
that the check gives it. ``synth`` runs with ``-nofsm`` and ``-hieropt``, and the flops are
named after their registers before ``opt -purge``. Merged and constant flops are still
removed, since keeping them would add flops that serve no function, and the check pairs
them as copies and constants. Dropping them in the RTL would leave no register without a
flop of its name:

* copies: the splitter's ``cut_end[6:0]`` (of ``cut_after``), ``cut_position[6]`` and
  ``cut_position[0]``, the completion write's ``update_tag`` (of ``tagfree_tag``) and
  ``tagfree_valid`` (of ``retire_valid``), the issue control's ``spend_valid`` and
  ``advance_valid`` (of ``commit_valid``), and the drain's ``release_valid`` (of
  ``free_valid[0]``);
* constants: the scheduler's ``mem_wdata[63:41]`` and the splitter's ``cut_boundary[6:0]``.

Results
-------

Both levels at the RTL of 14ee630, each check run alone with ``--only rtl`` on the netlist
of the stage given. A synthesized netlist was loaded into a database without a floorplan,
since the check reads a database. The globally placed slice of the previous flow fails as
the routed one did (10,089 of 21,320 next states, 117 and 124 registers without a partner).
The logic cells are the ``size`` figure, buffers and ties aside, against a bar of 78,000
for the slice and 51,000 for the top.

=================================== ================== ==================
figure                              previous flow      this flow
=================================== ================== ==================
slice flops without an RTL name     454                0
slice RTL registers without a flop  473                51
slice, synthesized                  pass, 378 s        pass, 113 s
slice, globally placed              fails, 361 s       pass, 105 s
slice, placed                       not run            pass, 119 s
top, synthesized                    pass, 80 s         pass, 39 s
slice cells in the synthesis log    77,609             77,514
slice logic cells (``size``)        65,555             65,215
slice flops                         21,412             21,380
top cells in the synthesis log      48,772             47,699
top logic cells (``size``)          38,650             37,663
top flops                           11,291             11,259
=================================== ================== ==================

The slice lost 28 dead flops and the four extra one-hot bits, and 95 cells in all. The top
lost 1,073 cells, mostly in the payload and request merges, whose end stages have constant
or unread ports that optimization across the units now removes. The passing checks proved
all ports, outputs, register next states, clocks, resets and macro inputs. Their only
failed item is the pending row ``trf_slice:rtl``, under which nothing fails any more.

No writable register field lies above bit 15, and the AHB slave now keeps only the 16 write
data bits that the registers read (``u_ahb.req_wdata`` has 16 flops, not 32). The inputs
``ahb_hwdata[31:16]`` are therefore unread, and the ``structure`` check of the top reports
them until ``signoff/trf_top.toml`` allows them as unread inputs with that reason. The
slice's ``structure`` findings are unchanged.

Not run on the new netlists: the clock tree, routing, a whole sign-off run, the bench,
gatesim and ``equiv``. The top was checked with the slice views of the routed run of
1b8f5da.
