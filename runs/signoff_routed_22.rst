Sign-off of the routed 22% layout
=================================

Whole run of ``signoff run signoff/frc.toml --record`` on the routed 22% layout
of commit dada0e1 (RTL of 394bb0e, run record ``route_22``), with the ECO stage
that repairs the test_mode net. A first whole run on the same layout without
that repair failed only ``electrical``, on 1.43 ns of slew at the test_mode
net's five loads (limit 0.75 ns). The lines below are copied from the
command's summary.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  corners      12 of 12 items passed, 157 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 255 s
    PASS  exceptions   3 of 3 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 289 s
    PASS  clocks       16 of 16 items passed, 289 s
    PASS  sdc          21 of 21 items passed, 290 s
    PASS  power        4 of 4 items passed, 313 s
    PASS  ir           2 of 2 items passed, 390 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  rtl          7 of 7 items passed, 579 s
    PASS  lvs          11 of 11 items passed, 793 s
    PASS  drc          3 of 3 items passed, 1304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures of the run:

::

    setup_slack_func_ss_100C_1v60_ns     0.2196
    hold_slack_func_ff_n40C_1v95_ns      0.08208
    setup_slack_shift_ss_100C_1v60_ns    13.2
    hold_slack_shift_ff_n40C_1v95_ns     0.08208
    port_skew_ns                         0.3618
    clock_skew_ns                        0.6777
    clock_slew_ps                        117.8
    ir_drop_pct                          0.04272
    power_mw                             138.4
    drc_violations                       0
    router_violations                    0
    placed_cells                         45554
    synth_cells                          30422
    mutants_percent                      86.67
    control_mutants_percent              85
    core_area_um2                        4.504e+06
    die_area_um2                         4.594e+06
