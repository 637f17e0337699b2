Release run of the sign-off for release 1.2
============================================

``signoff run signoff/frc.toml --release --out build/signoff/frc_release`` on
the routed 33% layout of release 1.2, once, on the checkout of the ``make
signoff`` in ``signoff_routed_33_gates`` (commit 87a62da, layout built at
5017cb7). The release bars allow nothing open, so the die-area goal, which the
ordinary run reports as open, fails here, and the verdict is SIGNOFF FAIL.
Every other check passes, and the record check holds the figures within 2% of
``signoff.csv``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  crossings    5 of 5 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        42 of 42 items passed, 128 s
    PASS  corners      12 of 12 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  macros       11 of 11 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 267 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  sdc          21 of 21 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  power        4 of 4 items passed, 337 s
    PASS  routing      6 of 6 items passed, 388 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  lvs          11 of 11 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1082 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL frc (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Open item:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``die_area_um2``
     - 3,940,761 um2 against at most 3,580,000 um2
     - the 46% outline does not route on met1 to met4 (``route_46_*``), nor
       does 36% with the clock gates (``power_gates_33``); the routed layout
       uses 33% (``route_33``)

The project's own pending row ``throughput_vector_differences`` is not a
sign-off item and stays open as well.
