Clean rebuild with make signoff
===============================

``make signoff`` on a fresh clone of commit 78c14be, with nothing in
``build/``. It synthesized both kits, laid out the 46% placement and the
routed 30% layout with its views, ran the whole sign-off of ``frc`` and the
early sign-off of ``frc_ihp``, and then the project's own checks on the routed
netlist. It took 30.6 minutes on the pinned thread counts.

The sign-off figures came out equal to the recorded run, so the committed
scripts rebuild the hand-off layout exactly::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN frc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL frc_ihp (not signed off): 4 passed; not applicable: placement; ...
    figures: ... synth_cells=27212 ... setup_slack_ns=0.076547 hold_slack_ns=0.10419 ...

The project's checks gave the same figures as before (35,299 stream beats
identical with the IHP netlist, all eight chains shifting, idle power 5.9% of
active with 92.6% of flops gated). The port-clock check failed as listed
(``clk`` skew 0.349 ns against 0.332 ns), and make stopped there, so the
whole-field run did not follow in this rebuild. It had passed on the same RTL
with ``make check_field`` (1,065,368 cycles). ``make signoff`` now runs the
checks with ``-k``, so that one miss no longer stops the others.
