Sign-off of release 1.2
=======================

Whole runs of the sign-off command on the routed 33% layout of release 1.2
(clock gates on the register enables, run record ``power_gates_33``), each on
a clean checkout that built every level from the committed files, one at a
time:

* ``signoff run signoff/frc.toml --record`` on a clean checkout of commit
  5017cb7, after a ``make signoff`` that had stopped at the record check for
  want of a row in ``signoff.csv``. It wrote the 19 figures of ``signoff.csv``.
* ``make signoff`` on a second clean checkout. ``make routed sta_ihp`` built
  every level there at commit 5017cb7, the checkout was then brought to commit
  87a62da, which adds only run records and that ``signoff.csv``, and ``make
  signoff`` found every stage up to date, ran the sign-off of both kits and
  then every own check on the routed netlist, all of which passed (30 minutes
  in all). Its figures equal those of the first run, and its power check gives
  56.85 mW at full load and 2.30 mW in blanking.

Every check passes except the specification's goal for the die area, which is
open in the pending list, so the block is not signed off. The lines below are
copied from the command's summary of the ``make signoff`` run.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 184 s
    PASS  placement    4 of 4 items passed, 191 s
    PASS  crossings    5 of 5 items passed, 197 s
    PASS  macros       11 of 11 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  slack        42 of 42 items passed, 228 s
    PASS  corners      12 of 12 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  constrained  19 of 19 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  sdc          21 of 21 items passed, 360 s
    PASS  gatesim      24 of 24 items passed, 361 s
    PASS  mutants      2 of 2 items passed, 388 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  routing      6 of 6 items passed, 453 s
    PASS  ir           2 of 2 items passed, 456 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  lvs          11 of 11 items passed, 772 s
    PASS  drc          3 of 3 items passed, 1134 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN frc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The open goal::

    fail die_area_um2: 3.9408e+06 (at most 3.58e+06) [open: ...]

Main figures, against release 1.0 (``signoff_routed_33``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - setup, func at ss
     - +0.310 ns
     - +0.212 ns
   * - hold, func at ff
     - +0.105 ns
     - +0.026 ns
   * - setup, shift at ss (``scan_en`` timed in release 1.2)
     - +13.83 ns
     - +12.92 ns, on ``scan_en``
   * - hold, shift at ff
     - +0.105 ns
     - +0.074 ns
   * - port skew, spread about the mean
     - 0.238 ns
     - 0.379 ns
   * - clock skew
     - 0.449 ns
     - 0.720 ns
   * - clock-pin slew at tt (limit 150 ps)
     - 112.3 ps
     - 149.5 ps
   * - IR drop
     - 0.048%
     - 0.060% (1.08 mV)
   * - power, sign-off's own estimate with 5 mW per SRAM
     - 141.4 mW
     - 128.2 mW
   * - standard-cell area
     - 543,704 um2
     - 504,142 um2
   * - synthesized cells
     - 30,422
     - 29,325
   * - placed cells
     - 47,009
     - 47,389
   * - timed endpoints
     - 41,849
     - 41,621
   * - exceptions
     - 8
     - 7
   * - DRC, router violations
     - 0, 0
     - 0, 0

The margins are smaller than release 1.0's. The gates' subtrees add 0.96 ns of
mean insertion, so the clock-pin slew at tt is within 0.6 ps of its limit and
hold at ff within 26 ps. The build is deterministic from the committed files
(three builds of the layout gave the same figures), but a change of the netlist
or the tree settings must be judged against these two margins first.
