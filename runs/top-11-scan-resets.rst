Top: reset synchronizers on the scan chains
===========================================

The two reset synchronizers used the kit's flop with an asynchronous clear, which has no scan
twin, so the top's own check counted four flops off the chains (``scan_flops``). Every register
that the resets reach clears synchronously and the minimum reset lengths count clock cycles, so
each synchronizer now samples its reset with two plain flops. The interface document states that
assertion, like release, reaches the core at the second edge.

The testbench's 12 runs pass on the changed RTL, the three ``resets`` runs included, with each
reset alone and both together at their minimum lengths, from a random start and in every cycle of
a transfer between the clocks.

The first placement stopped on the flow's own guard:

.. code-block:: text

   scan_stitch: chain 163 of clk, 310 flops, from u_output.out_data\[139\]$_DFF_P_ to u_core_reset_sync.first_stage$_DFF_P_
   Error: place.tcl, 46 place.tcl: chain 163 ends on u_core_reset_sync.first_stage$_DFF_P_

The stitch keeps a flop together with the flop that its output feeds, but the kit's flops have
only QN, and an inverter stood between the two stages. At the top the stitch now follows one
inverter or buffer. The first sign-off run of crossings then failed:

.. code-block:: text

   FAIL  crossings    8 of 10 items passed
           fail reset/rst_n: u_core_reset_sync.rst_n: matches no crossing that an earlier entry has not taken

With plain flops only the first stage takes the raw reset, so each reset entry now names that
stage alone.

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS scan_flops: 2851 flops, all SDFH
   PASS scan_shift: 170 chains shift, 184 to 326 flops

The flow's own count read the two first stages as unconstrained endpoints, because only the
reset's ``set_max_delay`` bounds them. The count now lists such endpoints apart, and fails only on
an endpoint with no finite slack.
