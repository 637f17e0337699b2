IHP reference after synthesis
=============================

The same RTL of commit 394bb0e, with the IHP wrappers, synthesized for
SG13G2 and timed after synthesis at ``slow_1p08V_125C`` with the block's
constraints (``make sta_ihp``, commit a11e6eb). Clocks are ideal and nets carry
no wire load, since the reference is not laid out.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 54,571 (1,941,034 um2 with the SRAMs)
   * - setup WNS on ``clk``
     - +4.464 ns
   * - setup WNS on ``ctl_clk``
     - +5.216 ns
   * - recovery WNS
     - +5.062 ns

The worst ``clk`` path starts at the output stream's ready, which the port
budget gives 6.7 ns of the cycle, and ends at the output formatter::

    6.700    6.700 ^ input external delay
    0.003    6.703 ^ m_out_tready (in)
    ...
    0.124    8.259 v _086793_/Y (sg13g2_nand3b_1)
    0.000    8.259 v u_out.out_busy$_DFF_PN0_/D (sg13g2_dfrbpq_1)
   12.723   data required time
    4.464   slack (MET)

Hold is not judged on this netlist: with ideal clocks and no hold repair the
worst hold slack reads -0.770 ns, which a layout would repair.

The workload stream of the IHP netlist is bit-identical to that of the routed
sky130 netlist of the 33% layout, 35,299 beats (``make check_streams`` with the
variables of ``make signoff``, verification checks).
