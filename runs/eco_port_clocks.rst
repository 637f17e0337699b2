ECO for the clock skew at the port registers
============================================

The project's port-clock check failed on the routed 30% layout (commit
42a0949): the spread of ``clk`` at its 340 port registers was 0.349 ns
against the 0.332 ns that the verification checks derive from the output
stream's inside budget. The six earliest registers (``u_seq.en_back`` at
4.016 ns to ``u_out.out_busy`` at 4.043 ns, latest 4.366 ns) sit on two leaf
nets next to the root gates, where the branches are shortest.

The ECO stage now finds the port registers of ``clk`` from the timed paths of
the stream and vector ports, selects those more than 0.3 ns ahead of the
latest, and weakens their leaf buffers one size at a time until they come
within 0.31 ns. Only the nets at the two resized buffers are routed again.

::

    clkbuf_leaf_9_clk   buf_12 -> buf_6, its port registers at 4.063 ns
    clkbuf_leaf_47_clk  buf_6  -> buf_4, u_out.out_busy at 4.079 ns

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``clk`` skew at the port registers (limit 0.332 ns)
     - 0.349 ns
     - 0.302 ns
   * - ``clk`` insertion delay, least, mean, greatest
     - 4.017, 4.178, 4.366 ns
     - 4.064, 4.179, 4.366 ns
   * - sign-off setup at ss, hold at ff
     - +0.0765, +0.1042 ns
     - +0.0765, +0.1042 ns
   * - router DRC, wiring faults, antennas
     - 0, 0, 0
     - 0, 0, 0

Three other fixes were tried and dropped. A clock buffer in front of the
early registers overshot by some 0.35 ns and made them the latest, and with
a stronger one sign-off hold in the shift mode at ff fell from +0.104 to
+0.066 ns. Inserting it before the routed repair let the repair take another
path, and placed setup fell by 0.017 ns. Aiming at 0.29 ns took one leaf
buffer a size further and broke the 150 ps clock-slew limit at tt on nine
pins. The chosen fix leaves the worst clock slew at 142.3 ps at tt and 0.030 ns
of margin on the skew. The stream comparison with the IHP netlist (35,299
beats) and the scan shift pass on the new netlist.
