Four-state run of the top: the payload merge's dry age
======================================================

The four-state run (``make fourstate``) failed on the synthesized top of the frozen RTL with
624a2fe. Resynthesizing that RTL gives the same netlist byte for byte, and the run repeats::

   netlist: unknown pay_valid = ...x at 350.000 ns, core cycle 24 after release (core)
   netlist: unknown rreq_valid = ...x at 527.500 ns, core cycle 166 after release (core)
   netlist: traffic: 4 descriptors, 0 reads answered, 0 payload bytes, run ended at 599.4 ns
   netlist: FAIL 258 unknown samples on 2 outputs, first pay_valid

Trace
-----

We dumped the nets of the top and of every top unit in the netlist run, with the slices left out,
and followed the unknowns back from the ports. The payload offers ``pay_offer[0]`` went unknown
at the edge of 341.875 ns, one cycle after ``dry[4]``. ``dry[4]`` took the unknown from its
31-cycle limit, since ``dry_age[4][1]`` had been unknown from the start and stayed so through the
whole core reset. From the offers the unknown ran through the merge's turn and windows into the
slices' ``pay_ready`` (343.1 ns), from there to every slice's ``desc_busy`` (490.6 ns) and
``slice_busy``, and so into the request merge and ``rreq_valid``.

A census of every top flop one cycle before the core reset ends (324 ns) found two
reset-carrying flops still unknown, ``dry_age[3][1]`` and ``dry_age[4][1]``. The other 16 unknown
flops are the upper half of the register read data, which a select clears and no reset touches.

Cause
-----

The flops are not short of a reset, and no clock gate is involved: ``dry_age`` is on the control
clock, which runs in reset. Synthesis folded the age's reset and its hold into this logic in
front of ``dry_age[4][1]`` (``n`` is the flop's ``QN``, the values are those in reset)::

   _0376_ = AOI21(A1 = 1, A2 = 0, B = n)      = !n
   _0377_ = OA21(A1 = 1, A2 = 1, B = n)       = n
   D      = AOI21(A1 = 1, A2 = _0376_, B = _0377_) = !(!n | n) = 0

D is 0 for either value of ``n``, so in silicon the flop is reset, but a four-state simulator
carries an unknown ``n`` through both branches and gives an unknown D. ``dry_age[3][1]`` has the
same structure. The cell models are correct cell by cell, so the script has nothing to correct.
Forcing reset values in the run would hide a reset that really fails to reach a flop as well. The
age came with 9bf5d8e, after the trial top of 69920cd that passed this run.

Change
------

0b250c1 clears the age while the slice is not dry, instead of holding it. Its reset then
synthesizes as a plain clear, and the flops become ``$_SDFF_PP0_`` with logic that a four-state
simulation resolves. The age is read only while the slice is dry, and every entry into that state
clears it, so ``dry`` is unchanged. A proof of the old and new logic (abc pdr, with the window and
``pay_valid`` as free inputs) shows ``dry`` equal in every cycle after a reset.

=================================== ==================================== ============================
figure                              before (frozen RTL with 624a2fe)     after (0b250c1)
=================================== ==================================== ============================
four-state run, synthesized top     FAIL, ``pay_valid`` and              PASS, 6 reads answered,
                                    ``rreq_valid`` unknown               1,120 payload bytes
damaged case (``fourstate-bad``)    fails on ``desc_ready``              fails on ``desc_ready``
reset flops unknown at 324 ns       2                                    0
bench (sign-off ``bench``)          14 of 14                             14 of 14, figures unchanged
top cells after synthesis           49,380                               49,345
=================================== ==================================== ============================

The top's coverage and mutants also pass on 0b250c1. The mutants catch 30 of 30 and 16 of 20, and
three of them sit in the changed lines.

Not checked
-----------

The routed top has not been rebuilt from this RTL, so the four-state run of the routed netlists
still runs the old logic. The gate-level bench's failure in slice 3 has a cause of its own (a
slice assertion checked before reset had reached it, 5e61f0c), and the RTL half of the four-state run still does not run, because Icarus cannot parse three
slice units.
