Sign-off of the routed 30% layout
=================================

Whole run of ``signoff run signoff/frc.toml --record`` on the routed 30% layout of commit 42a0949 with the port-clock ECO stage (run record ``eco_port_clocks``), with the pending list of this commit. The lines below are copied from the command's summary.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  crossings    3 of 3 items passed, 103 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  macros       11 of 11 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  corners      12 of 12 items passed, 132 s
    PASS  slack        42 of 42 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  gatesim      22 of 22 items passed, 236 s
    OPEN  mutants      1 of 2 items passed, 256 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  clocks       16 of 16 items passed, 281 s
    PASS  constrained  19 of 19 items passed, 282 s
    PASS  sdc          21 of 21 items passed, 284 s
    PASS  power        4 of 4 items passed, 359 s
    PASS  routing      6 of 6 items passed, 415 s
    PASS  ir           2 of 2 items passed, 426 s
    PASS  rtl          7 of 7 items passed, 572 s
    PASS  lvs          11 of 11 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

    SIGNOFF OPEN frc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Main figures of the run:

::

    setup_slack_func_ss_100C_1v60_ns     0.0765
    hold_slack_func_ff_n40C_1v95_ns      0.1042
    setup_slack_shift_ss_100C_1v60_ns    13.401
    hold_slack_shift_ff_n40C_1v95_ns     0.1042
    port_skew_ns                         0.2552
    clock_skew_ns                        0.6028
    clock_slew_ps                        142.287
    ir_drop_pct                          0.0429
    power_mw                             136.5349
    drc_violations                       0
    router_violations                    0
    placed_cells                         40604
    synth_cells                          27212
    core_width_um                        2484.92
    core_height_um                       1555.84
    mutants_percent                      80.0
    control_mutants_percent              85.0
    lines_percent                        100.0
    branches_percent                     100.0
