Placed at ss after the path fixes
=================================

Run of commit d2bc297 (``make timing``), the same flow as the placed trial
with three RTL changes aimed at its worst paths.

* The window intakes capture each port beat in a two-entry buffer whose ready
  comes from registered state only, so ``tuser`` no longer passes the
  acceptance logic on its way to ready.
* The addressing stage computes its line limits and column from the incoming
  pixel before its buffer, so the read side of the buffer feeds registers
  only.
* The filter keeps the whole and fractional parts of each sum apart from P7
  on, and adds the rounding carry at P9.

.. list-table::
   :header-rows: 1

   * - figure
     - placed trial (0653a7c)
     - after the fixes (d2bc297)
   * - synthesized cells, registers
     - 26,523, 6,885
     - 27,310, 7,173
   * - core, utilization
     - 2326.2 x 1455.2 um, 45.8%
     - 2335.9 x 1460.6 um, 45.9%
   * - ``clk`` WNS, TNS, failing endpoints
     - -0.517 ns, -3.639 ns, 13
     - +0.559 ns, 0, 0
   * - ``ctl_clk`` WNS
     - +7.925 ns
     - +7.993 ns
   * - hold before the clock trees
     - -0.259 ns
     - -0.241 ns
   * - pins over the slew limit
     - 10 (worst 1.80 ns)
     - 7 (worst 1.43 ns)

The worst path left runs inside the current-field intake, from its beat
counter to the registered room flag (+0.559 ns), followed by the filter's P7
to P8 sums (+0.651 ns). Equivalence of the placed netlist with the RTL passed,
and the IHP reference meets ``clk`` with +4.55 ns after synthesis. All ten
bench runs pass and the workload still gives 961 pixels per kcycle.
