Tile timing against sign-off, and the ECO stage
================================================

The tile's final stage read -3.1 ps of setup (``clean_out[1]``) and -3.2 ps of hold
(``west_real_out[24]``) on the layout of the flow of commit 7396205, where sign-off read +7.2 ps
for both. The layout was timed again one corner at a time, with each timer and each SPEF.

.. list-table:: Routed tile of commit 7396205, SS, functional mode
   :header-rows: 1

   * - timer
     - parasitics
     - setup (ps)
     - worst path
   * - layout tool
     - its own extraction, constraints read before the SPEF
     - -18.1
     - ``power_sent[67]`` to ``east_sum_out[14]``
   * - layout tool
     - sign-off's SPEF
     - -16.9
     - the same
   * - layout tool
     - its own extraction, constraints read after the SPEF
     - -9.7
     - ``east_sum_out[12]``
   * - open timer (as sign-off)
     - the flow's SPEF
     - +2.7
     - ``real_window[101]`` to ``u_hilbert.filter_low_ones[1]``
   * - open timer (as sign-off)
     - sign-off's SPEF
     - +7.2 (hold +7.2)
     - the same

Two causes remain. The layout tool times an output port against its reference register's early
clock arrival (856.6 ps for ``real_matched[12]``), and sign-off against the late one (886.0 ps for
``real_window[2]``), which makes every output path up to 30 ps tighter in the flow. The layout
tool's extractor, with the same rules, gave the worst internal path 4.5 ps less than sign-off's
extraction, and it had no via resistance, which the kit's LEF lacks and sign-off takes from the
kit's RC settings.

The flow now sets the via resistances before every extraction, extracts the routed and the final
layout from their DEF with the open extractor as sign-off does, and times both at SS, TT and FF in
both modes, one session each. The final figures, the views and the ECO read that SPEF.

.. code-block:: text

   tile final timing SS func: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 7.2 ps, slew violations 0, capacitance violations 0
   tile final timing FF func: setup WNS 88.7 ps, TNS 0.0 ps, hold WNS 7.6 ps, slew violations 0, capacitance violations 0
   tile final timing SS shift: setup WNS 19.0 ps, TNS 0.0 ps, hold WNS 11.0 ps, slew violations 0, capacitance violations 0

ECO stage
---------

``flow/tile/eco.tcl`` works on the routed database: it repairs setup, hold, slew and capacitance
by sizing and buffering, legalizes only new and resized cells, routes the changed nets again and
saves ``eco.odb``, which the final stage, the GDS and the views read. Three forms were run.

.. list-table::
   :header-rows: 1

   * - ECO decided and repaired on
     - cells added or resized
     - router violations after
     - final setup, SS (ps)
     - final hold, worst corner (ps)
   * - the layout tool's timing and extraction
     - 1,106
     - 0
     - 7.2
     - 8.0
   * - the layout tool's timing, sign-off's SPEF, 5 ps setup margin
     - 1,092
     - 0
     - 3.5
     - 7.7
   * - sign-off's timing of the routed tile (kept)
     - none
     - 0
     - 7.2
     - 7.2

The first two forms repaired output paths that only the layout tool saw failing, and the second
also lost setup inside the Hilbert filter, where the repair was taken back as worse than it began.
The ECO now decides on the routed tile's timing as sign-off reads it, and repairs only where that
leaves less than 5 ps of setup or 2 ps of hold. For this tile nothing needs repair.

On the way, chaining scan flops through inverters (needed at the top) reordered the tile's chains
and, through the placement that follows the stitch, left the tile at +1.2 ps of setup. The tile
keeps its own chain order.

What limits each figure: setup by the Hilbert filter's carry-save sums (``real_window`` to
``u_hilbert.filter_low_*``), hold by the west neighbour's inputs (``west_real_in`` to
``real_window``) against the input budget of 20 ps after the mean clock arrival.
