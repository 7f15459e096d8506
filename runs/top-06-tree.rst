Top clock tree on the tile's views
==================================

Once the tile's LEF and Liberty existed, the top was rebuilt on them (tile 62.1 um square) and
its register branch was balanced to the tile's measured pin to flop latency, first 158 ps and then,
on the tile's next views, 162 ps. From here on the top's timing includes the tiles' boundary arcs.

The first tree on the views showed two faults. Setup missed by 51 ps from ``scan_en`` into the
ring domain's scan flops:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_registers.hold_gain[34]$_DFFE_PP_
                                   -50.84   slack (VIOLATED)

Layout leaves ``scan_en`` free, so the crossing bound from ``clk`` to ``ring_clk`` took these
paths. Sign-off holds ``scan_en`` constant in both modes, and the constraints now leave these paths
out only while layout keeps ``scan_en`` free. The tree report also counted the tiles' clock pins
as registers, because the Liberty makes each tile one, which gave a false spread of 169 ps. The
tiles are now left out of the register figures.

The delay buffers at the head of the register branch are added while they bring the registers'
mean arrival nearer the target. At 162 ps one buffer overshot by 17 ps, so a buffer that
overshoots by more than it gains is now taken out again.

.. list-table:: Clock tree at the tree stage, slow corner, wires estimated from placement
   :header-rows: 1

   * - run
     - tile latency (ps)
     - registers against target (ps)
     - insertion (ps)
     - skew (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - first tree on the views
     - 158
     - 388.2 / 388.6
     - 395.2
     - 168.8 (tiles counted)
     - -50.8
     - 0.2
   * - scan_en and report fixed
     - 158
     - 397.3 / 386.8
     - 410.0
     - 29.8
     - 13.4
     - 3.0
   * - new tile views, no overshoot
     - 162
     - 383.6 / 391.6
     - 398.1
     - 19.3
     - 14.8
     - 3.2

The tiles' latency is taken from the tile's own report and set in the top's settings by hand. It
is not read from the tile's Liberty, and flat timing across the levels was not run here.
