Global route at 46%, clock trees built for the bands
=====================================================

One of the attempts of the area recovery at the 46% outline (mixed
arrangement, met4 straps every 108.56 um, flow of commit e55dedb, RTL of
commit 394bb0e), judged at global route. Each variant changes only the tree
settings in ``flow/cts.tcl`` or the hold margin of the tree repair, and reruns
from the tree step with four threads.

Cause
-----

In the 33% hand-off the trees behind the root gates reach their registers
after 3.9 to 4.2 ns through 12 to 16 stages, some of them weak cells
(``clkinv_1``, ``inv_1``, ``clkinvlp_4``). Insertion is 30% of the period, so
the 5% OCV costs about 0.4 ns on long paths, and hold repair added 1,613
buffers. We expected fewer and stronger stages to give back margin, hold
buffers and tracks.

What the reference tree is
--------------------------

``u_cg_back`` drives 4,338 of the 7,559 registers on ``clk`` (57%) from the
north strip at about x = 480 um. Its tree runs to the middle of the die and
then out to the corners, and the branch to ``u_win_rd.prv_cache_y`` near the
south-east corner has legs of 500 to 900 um and 12 cells behind the gate, at
0.12 to 0.36 ns each. That branch sets the latency, and the other gates'
branches and the 562 registers on the free clock are padded to it. The weak
cells sit on those padded branches. A sky130 clock buffer is two inverting
stages, so a tree of buffers alone is slower per stage.

Variants
--------

.. list-table:: Trees at 46%, mean ``clk`` register arrival at ss after the tree step, and global route
   :header-rows: 1

   * - variant
     - change
     - insertion (ns)
     - tree cells (um2)
     - hold buffers (tree repair, route repair)
     - setup WNS at ss after route repair
     - overflow after the route repair
   * - reference
     - as committed
     - 3.578
     - 590 (10,554)
     - 405, 887
     - -0.051 ns
     - 7,886
   * - V1
     - clock buffers only (``clkbuf_4``, 8, 16)
     - 4.887
     - 897 (15,421)
     - 709, 1,298
     - -1.183 ns
     - 7,699
   * - V2
     - strong cells only (``clkinv_8``, 16, ``clkbuf_8``, 16)
     - 3.911
     - 549 (12,470)
     - 556, 1,189
     - -0.299 ns
     - 10,051
   * - V3
     - 400 um between buffers, clusters of 40 and 150 um
     - 4.770
     - 1,004 (14,866)
     - 761, 1,300
     - -1.253 ns
     - 9,343
   * - V4
     - clusters of 64 and 300 um
     - 3.843
     - 504 (7,554)
     - 411, 751
     - -0.201 ns
     - 10,265
   * - V5
     - no wide-wire rule on the tree
     - 3.578
     - as reference
     - 405, 955
     - -0.613 ns
     - 10,132
   * - V6
     - hold margin 0.05 ns in the tree repair
     - 3.578
     - as reference
     - 118, 1,183
     - -0.147 ns
     - 7,350

Result
------

No variant shortened the trees. Every one kept 11 to 12 cells behind
``u_cg_back``, because the distance from the north strip to the far corners
sets the depth, and stronger or larger clusters only traded levels for slower
edges (V4's slowest register clock edge went from 195 to 292 ps). V3 broke the
port-register skew limit (0.400 ns against 0.332 ns). V6 only moves hold
buffers from the tree repair to the route repair (1,301 against 1,292 in all).
V5 builds exactly the reference tree and still moved setup after the route
repair by 0.56 ns, so differences of that size at this outline are within the
spread of the repair. The clock takes 40 of the 1,135 tracks across the south
tier (``scripts/crossing_census.py``), so even a much shorter tree could not
close the route. The reference settings stay.

V1, V3 and V4 failed setup on ``scan_en`` into the test enable of
``u_cg_back``. The flow frees ``scan_en`` for hold repair after the tree, and
the port's delay counts from the mean register arrival while the gate's clock
arrives about 3 ns earlier. Neither sign-off mode times that path, since
``scan_en`` is constant in both.

Not run: detailed routing, the ECO and sign-off of any variant. Insertion at
global route is on placement estimates. Each variant was built once.
