Clock trees designed for the 33% floorplan
===========================================

The second attempt of the power recovery (Pileus-FRC specification, Power at
full load): trees built for this floorplan rather than with the builder's
stock settings, on the gated netlist in release 1.0's outline. The flow is that
of commit 4754437, so global placement still used the density of 0.62, and
each variant reruns from the tree step with four threads through global route.
Power is ``make power_census`` at the tree-repair stage, with placement
parasitics, so it compares the variants with each other and not with the
routed figures of the releases.

Cause
-----

In the gated layout the trees draw 9.4 mW at this stage, and 55% of the tree
cells drive three loads or fewer, because the builder pads every branch to the
slowest one. The root gates stand in the top row next to the clock pin (x =
742.6 um on the north edge), so the branches to the south corners are the
longest, with up to 16 stages from the pin to a register.

Variants
--------

V1 builds a trunk of four fixed ``clkbuf_16`` from the pin down the gap beside
the coefficient RAMs and along channel 1, and moves the intake, front-end and
output gates toward their registers (west gap of the middle tier, east
region). V3 moves the back-end gate too. V2 allows strong cells only
(``clkbuf_8``, ``clkbuf_16``, ``clkinv_8``, ``clkinv_16``) with a
``clkbuf_16`` root and leaf clusters of 24 registers within 80 um. V4 clusters
the leaves by 16 registers within 150 um, the largest group behind one
inferred gate, and V5 adds V1's trunk to V4.

.. list-table:: Trees at 33%, gated netlist, tree-repair stage and global route
   :header-rows: 1

   * - figure
     - reference
     - V1
     - V2
     - V3
     - V4
     - V5
   * - mean ``clk`` register arrival at ss
     - 3.975 ns
     - 3.942
     - 4.768
     - 4.552
     - 4.653
     - 4.123
   * - tree skew at the tree step (bound 0.150 ns)
     - 0.127 ns
     - 0.147
     - 0.341
     - 0.488
     - 0.166
     - 0.167
   * - tree cells
     - 1,862
     - 1,898
     - 2,645
     - 1,772
     - 2,369
     - 2,569
   * - hold buffers, tree repair and route repair
     - 1,177, 1,077
     - 1,156, 1,203
     - 1,551, 1,613
     - 1,240, 1,415
     - 1,241, 1,625
     - 1,182, 1,625
   * - setup WNS after global route
     - +0.047 ns
     - +0.173
     - -0.892
     - +0.481
     - -0.209
     - +0.216
   * - tree cells' power
     - 9.41 mW
     - 9.44
     - 15.46
     - 9.92
     - 8.56
     - 9.83
   * - standard cells
     - 43.41 mW
     - 43.49
     - 49.39
     - 43.85
     - 42.49
     - 43.56
   * - port-register spread after the tree repair (limit 0.332 ns)
     - 0.128 ns
     - 0.102
     - 0.251
     - 0.294
     - 0.124
     - 0.181

Result
------

No variant is taken. The trunks (V1, V3, V5) save nothing, because the
builder sizes each gate's tree by where that gate's registers are, not by where
the gate stands. The part above the front-end gate's inferred gates kept 108
cells with the trunk, and the builder padded the free clock's branches ahead
of the trunk instead (127 to 163 cells). Building trees on the gate outputs
alone, so that the trunk stays as drawn, left the inferred gates' nets without
trees (register slews up to 2.36 ns) or built each tree unbalanced (arrivals
from 0.7 to 7.5 ns). Strong cells alone (V2) tripled the tree area and broke
both the skew bound and setup.

V4 saves 0.85 mW (9%) in the trees, because its leaves stand behind the
inferred gates, which are open in 38% of cycles, and the upper levels need 101
fewer cells of sizes 12 and 16. It breaks the skew bound (0.166 ns), adds 0.68
ns of insertion and 612 hold buffers, and misses setup after global route on
two data paths into the filter and the interpolation (-0.209 and -0.066 ns).
The saving is 1.5% of the routed release's full-load power, below the spread of
the route repair's setup, so the stock tree with its skew bound stays.

Trials of the tree step alone, run once each, did not beat the reference
either: copies of the inferred gates made by the builder (1,800 tree cells),
the inferred gates upsized or moved to their registers' median (up to 2,142
cells), copies of the root gates by quadrant (skew 0.345 ns), and trees of
inverters or clock buffers alone (skew 0.170 and 0.215 ns).

Not run
-------

Detailed routing, the ECO and sign-off of any variant, and the clock slew at
tt for V2, V3 and V5. V4 was built twice with the same figures. The variants
ran on the placement at the density of 0.62, which does not route; release
1.2 places at 0.55.
