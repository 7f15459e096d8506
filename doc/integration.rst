Integration notes
=================

``ssbic`` is delivered as one hard block with its own power grid up to M9. You place one block per
wavelength between the ADC interface block and the equalizer, with the south edge facing both.

Placement and pins
------------------

Every sample pin lies on the south edge, in the lane order of the ADC interface block: each lane's
8 input bits stand beside its 10 output bits, and lanes ``8 g`` to ``8 g + 7`` lie under tile
column ``g``. The ring, clock and reset pins are also on the south edge, with ``clk`` at its
middle. The scan pins are on the west and east edges beside the rows they serve. Route the
sample buses straight south. The pin order is written by the floorplan script and listed in the
floorplan document (:doc:`floorplan`).

Signal routing inside the block uses M1 to M7. M8 and M9 carry the power mesh, and the block
expects its supply from the bump grid stated in the floorplan document.

Clocks and resets
-----------------

Drive ``clk`` at 1.41 GHz from the chip's core clock tree and ``ring_clk`` at 100 MHz from the
ring's clock. The two are asynchronous. Assert both ``rst_n`` and ``ring_rst_n`` together at
power-up for at least the lengths that the interface document gives, with both clocks running.

The port budgets assume that the ADC interface block launches ``in_data`` with at most 284 ps of
delay after the mean clock arrival at the block's input registers and that the equalizer
captures ``out_data`` with 319 ps left of the period.

Start-up sequence
-----------------

1. Release both resets. Leave ``in_valid`` low until the core is out of reset.
2. Enable the monitor with a window of your choice and commit.
3. Read ``MON_SUM`` and ``MON_SQUARES`` once ``MON_COUNT`` has moved, and compute the carrier
   level and the gains.
4. Write ``LEVEL``, ``GAIN0`` to ``GAIN3`` and ``BYPASS``, then write ``COMMIT``, in one frame
   if you like.
5. Poll ``STATUS`` until ``COMMIT_BUSY`` clears, and read ``COMMIT_WORD`` to learn the first word
   with the new settings.

Scan
----

In shift mode, hold ``scan_en`` high and run both clocks at 10 ns. Chain ``40 r + 10 c + j``
belongs to the tile in row ``r`` and column ``c``. The top's own chains follow. Each chain holds at
most 400 flops. The ASAP7 scan flop has only an inverted output, so a chain with an odd number of
flops returns the complement of what was shifted in.
