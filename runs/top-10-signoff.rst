Block sign-off
==============

The routed top (RTL of commit 96fc835, layout of commit 0ae79a3 on the tile views of the flow of
commit 7396205) was signed off as a whole with ``signoff run signoff/ssbic.toml --record``. It
passed 27 checks and failed two:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 88 s
           fail unlisted/func: 351 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
           to u_ring_reset_sync.rst_n (ring_clk), rst_n (asynchronous) to u_core_reset_sync.rst_n ...
   PASS  slack        42 of 42 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 1199 s
   PASS  drc          3 of 3 items passed, 1423 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: build/signoff/ssbic_tile/report.json says OPEN, but changed since:
           rtl/ssbic_commit_sync.sv, rtl/ssbic_snapshot_sync.sv, rtl/ssbic_ring_node.sv, ...
   SIGNOFF FAIL ssbic (not signed off): 27 passed; failed: crossings, levels

The configuration had no ``[[crossing]]`` entries yet. They now name the handshake toggles and
reset flags as synchronizers, the two resets, the held snapshot, commit word and holding register
as qualified data, and the tiles' scan inputs in functional mode, each with its reason. A run of
``crossings`` alone then passed 10 of 10 items. The ``levels`` check failed because the tile's own
run predates the last two RTL changes of the top, whose testbench tests the tile. The tile is
signed off again on the frozen RTL.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +41.8 ps (func, SS)
   * - hold slack, worst mode and corner
     - +3.7 ps (shift, FF)
   * - top's own clock latency and skew at SS
     - 357 ps, 12 ps
   * - static IR drop
     - 1.65% (11.6 mV)
   * - power at TT, workload
     - 320.5 mW, of which the 16 tiles 300.0 mW
   * - DRC markers outside the stock rules
     - 0
   * - router violations
     - 0
   * - mutants, all and control
     - 100%, 100%
   * - coverage, lines and branches
     - 100%, 100%
   * - throughput
     - 45.13 GSa/s
   * - die
     - 288.1 um by 299.7 um, aspect 1.04
   * - cells of the top's own, all levels
     - 19,569 placed; 267,294 synthesized over both levels

The tiles are timed by their Liberty views here, not flat. Flat timing across the hierarchy is the
project's own check (doc/checks.rst); its comparison of tile-input slack from the views with flat
timing differs by more than 10 ps at 774 of 65,280 comparisons, all on ``return_in``, the hold of
``bypass`` and, in shift mode, ``scan_in``.

After the tile's whole run on the frozen RTL (``SIGNOFF OPEN``, open only on its control
mutants), ``signoff run signoff/ssbic.toml --only levels,crossings`` gave:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 35 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: build/signoff/ssbic_tile/report.json says OPEN [open: listed at the block's level]

The block's remaining open item is therefore the tile's own. A second whole run of the block was
not made.
