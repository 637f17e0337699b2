Sign-off of the routed 33% layout
=================================

Whole run of ``signoff run signoff/frc.toml --record`` on the routed 33% layout
of commit a11e6eb (RTL of 394bb0e, run record ``route_33``), with the met4
straps every 108.56 um and the ECO's last hold round and hole fill. A first
whole run on the same layout without the hole fill failed only ``drc``, on one
met3 hole of 0.13 um2 (m3.7) inside a ring of net ``_13186_``::

    fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1683.47, 599.65) in frc

The ECO now fills that hole with metal of the net, and ``--only drc`` on the
new layout passed before this run. Every check passes except the
specification's goal for the die area, which is open in the pending list, so
the block is not signed off. The lines below are copied from the command's
summary.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  crossings    3 of 3 items passed, 147 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  macros       11 of 11 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 168 s
    PASS  electrical   19 of 19 items passed, 170 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  corners      12 of 12 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 298 s
    PASS  exceptions   3 of 3 items passed, 311 s
    PASS  clocks       16 of 16 items passed, 311 s
    PASS  constrained  19 of 19 items passed, 311 s
    PASS  sdc          21 of 21 items passed, 312 s
    PASS  power        4 of 4 items passed, 392 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  lvs          11 of 11 items passed, 798 s
    PASS  drc          3 of 3 items passed, 1269 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The open goal::

    fail die_area_um2: 3.9408e+06 (at most 3.58e+06) [open: ...]

Main figures of the run:

::

    setup_slack_func_ss_100C_1v60_ns     0.3099
    hold_slack_func_ff_n40C_1v95_ns      0.1045
    setup_slack_shift_ss_100C_1v60_ns    13.83
    hold_slack_shift_ff_n40C_1v95_ns     0.1045
    port_skew_ns                         0.2377
    clock_skew_ns                        0.4488
    clock_slew_ps                        112.3
    ir_drop_pct                          0.04844
    power_mw                             141.4
    drc_violations                       0
    router_violations                    0
    placed_cells                         47009
    synth_cells                          30422
    mutants_percent                      86.67
    control_mutants_percent              85
    core_area_um2                        3.857e+06
    die_area_um2                         3.941e+06

Against the 22% layout (``signoff_routed_22``) the die is 14% smaller, setup
and hold at the worst corners are better (+0.310 against +0.220 ns, +0.105
against +0.082 ns), and the drop with the sparser met4 straps is 0.048%
against 0.043%. The placed cells rise from 45,554 to 47,009 with the denser
layout's repairs, and the bench's longest run (``core_reset``, with the skip
rule's edges) now takes 89,587 cycles.
