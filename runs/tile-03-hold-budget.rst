Tile hold budget and clock tree
===============================

The first clock tree on the tile RTL left 753 input ports failing hold and, once hold repair had
padded them, setup failing on the same ports. The input budget then gave 120 ps inside the tile
and data was taken to change 5 ps after the mean clock arrival:

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by clk)
   Endpoint: clean_input[37]$_DFF_P_
   Corner: slow
    130.03 ^ real_window[108]$_DFF_P_/CLK (reference pin, early)
      5.00  135.03 v input external delay
    154.78 ^ clean_input[37]$_DFF_P_/CLK (capture, late)
      8.00  162.78   clock uncertainty
     13.90  176.68   library hold time
            -39.54   slack (VIOLATED)

The miss is at the slow corner: the 5% derates on a 170 ps tree put 25 ps between the reference
register's early arrival and the capture register's late one, and the scan flop's hold time is
14 ps there. Two hold buffers on ``raw_in`` then cost 65 ps, and ``raw_in[22]`` missed setup by
14 ps against the 120 ps budget.

The budgets were set again (Tile budgets, Port budgets and Hold): 160 ps inside for inputs, data
taken to change 20 ps after the mean arrival, outputs held 30 ps after it, and a buffer on every
port. Hold repair behind the tree then met both:

.. list-table::
   :header-rows: 1

   * - budgets
     - hold buffers
     - setup WNS (ps)
     - hold WNS (ps)
   * - 120 ps inside, input min 5 ps, no port buffers
     - 1,495
     - -14.5
     - -12.4
   * - 160 ps inside, input min 20 ps, port buffers
     - 407
     - 0.6
     - 0.2

Both rows are after the tree and its repair, with estimated wires. The first row was taken on the
RTL before its last two changes (3,208 flops).

The tree was then tuned for the latency window of 150 to 200 ps and for one latency at the port
registers. Variants built from the same placement, with latency at the slow corner midway
between early and late arrival:

.. list-table::
   :header-rows: 1

   * - buffers, cluster size, skew bound
     - latency (ps)
     - port register spread (ps)
     - setup WNS (ps)
   * - BUFx4 to BUFx12f, 24, 40 ps
     - 186 to 200
     - 13.8
     - -12.0
   * - BUFx4 to BUFx12f, 24, 25 ps
     - 222 to 226
     - 4.0
     - -10.6
   * - BUFx8 and BUFx12f, 32, 25 ps
     - 180 to 193
     - 13.0
     - -6.5
   * - BUFx6f to BUFx12f, 32, 25 ps
     - 180 to 189
     - 9.6
     - -6.8

These figures still used the kit's average wire values. The last variant was taken. Repair after
the tree no longer moves the tree (``-skip_last_gasp``), which had widened the spread at the port
registers from 7 to 15 ps.

With the kit's extraction rules in the wire estimates, the same settings gave the figures below,
and extraction after routing agreed with the estimate within 1 ps:

.. code-block:: text

   tile cts: port registers 764, clock latency 155.8 to 163.5 ps, mean 158.6, spread 7.8
   tile final: port registers 764, clock latency 154.9 to 162.1 ps, mean 158.0, spread 7.2
   tile final: all registers 3225, clock latency 154.2 to 163.6 ps, mean 158.1, spread 9.4

The latency is inside the window at the slow corner only: sign-off measured 156 ps at SS, 112 ps
at TT and 88 ps at FF. The window is taken at the slow corner.
