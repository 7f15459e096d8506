Interface
=========

This document gives what is seen at the ports and registers of ``ssbic``, fully enough to verify
the block from. The function of the data path is in the specification (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - qualifies ``in_data``
   * - ``in_data``
     - in
     - 256
     - clk
     - 32 unsigned 8-bit samples, lane ``i`` at bits ``8 i + 7 : 8 i``, lane 0 earliest
   * - ``out_valid``
     - out
     - 1
     - clk
     - ``in_valid`` delayed by the latency
   * - ``out_data``
     - out
     - 320
     - clk
     - 32 signed 10-bit samples, lane ``i`` at bits ``10 i + 9 : 10 i``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_id``
     - in
     - 4
     - static
     - node address on the ring, tied at chip level
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - byte stream from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - byte stream to the next node
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``40 I + 10``
     - clk or ring_clk
     - scan chains (below)

All inputs are sampled at the rising edge of their clock and all outputs change after it.

Scan chain ``40 r + 10 c + j`` is chain ``j`` of the tile in row ``r`` and column ``c``. Chains
``40 I`` to ``40 I + 7`` are the top's own chains in the ``clk`` domain and chains ``40 I + 8``
and ``40 I + 9`` those in the ``ring_clk`` domain. In functional mode ``scan_en`` is low and the
scan outputs carry no function.

Sample interface
----------------

One word enters in every cycle. The block never stalls and has no back-pressure. ``in_valid`` low
marks a word slot with no samples. Such a word enters the pipeline as zeros (``raw`` is 0 in every
lane), is excluded from the monitor, and leaves with ``out_valid`` low. Its output lanes still
carry values, which depend on the neighbouring words, and the receiver ignores them.

The latency is ``L = 3 + 15 I`` cycles (63 at ``I = 4``). ``out_valid`` and ``out_data`` of a
word appear together.

Reset and word numbering
------------------------

``rst_n`` is sampled on ``clk`` by a two-stage synchronizer of plain flops, so both its
assertion and its release reach the core at the second rising edge of ``clk`` after the change.
Once ``rst_n`` has risen, the core leaves reset at the second rising edge of ``clk``. The word on
``in_data`` at the third rising edge is word 0, and every later edge takes the next word. Words
sampled while the core is in reset, including the first two edges after ``rst_n`` rises, are
taken as zeros with ``in_valid`` low, so no transfer is accepted while the core is in reset.

``ring_rst_n`` is sampled on ``ring_clk`` by a two-stage synchronizer in the same way.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 128 cycles of ``clk``
     - flushes all ``L`` pipeline stages with zero words and default settings
   * - ``ring_rst_n``
     - 16 cycles of ``ring_clk``
     - clears the frame parser and reaches the core through its synchronizer
   * - both together
     - both low together for 16 cycles of ``ring_clk``
     - aligns the commit and snapshot handshakes (at power-up)

Both clocks must run during every reset. At power-up both resets must be asserted together.
Otherwise the two resets may be asserted and released in any order and overlap by any amount.
Where they overlap by less than 16 cycles of ``ring_clk``, or one is asserted less than 4 cycles
of ``ring_clk`` after the other is released, they may act as two single resets or as a joint
reset: a commit or snapshot in transfer is taken once or dropped, and no other transfer appears.

What each reset does:

* ``rst_n`` alone returns the core settings to their defaults, clears the monitor and its lost
  window count, empties the pipeline and sets ``STATUS.CORE_RESET``, which stays set until the
  core applies a commit. Programmer registers on the ring side keep their values. A commit that
  the ring side has started is applied once the core leaves reset, never lost or doubled. A
  commit that the core has loaded but not yet acknowledged when the reset arrives is loaded again
  after the reset, because the reset discarded its first loading together with every word that
  used it. A snapshot on its way to the ring side completes, and no snapshot of a window cut by
  the reset is sent. A window is cut, and its snapshot not sent, when the third rising edge of
  ``clk`` after ``rst_n`` falls comes before the edge at which the core settles the window
  (*Monitor*).
* ``ring_rst_n`` alone returns the programmer registers to their defaults, drops a frame in
  progress and a queued commit, and clears the ring-side copies (``COMMIT_WORD``, the monitor
  results, ``MON_COUNT``). The core settings are unchanged. A write frame whose last byte is
  sampled after ``ring_rst_n`` falls is dropped, its ``COMMIT`` included. A commit whose transfer
  has started completes with the values it carries. A transfer that completes while the ring side
  is in reset leaves ``COMMIT_WORD`` at 0. A snapshot on its way is taken after the reset ends.
* Both together reset everything, and a commit or snapshot in transfer is dropped (*Crossings*).

After ``ring_rst_n`` ends, the node takes and forwards nothing until it has seen
``ring_in_valid`` low for at least one cycle after its synchronizer has released it. Start no
frame in the first three cycles of ``ring_clk`` after ``ring_rst_n`` rises. This keeps it from parsing a data byte as a header.

Settings and defaults
---------------------

The core settings are the carrier level, the gain and bypass of each row and the monitor window
and enable. Firmware writes them into the programmer registers over the ring and then commits
them. Only a commit changes what the core uses.

.. list-table:: Settings
   :header-rows: 1

   * - setting
     - format
     - default
   * - carrier level
     - 10-bit signed
     - 0
   * - gain of row ``k`` (``k`` = 0 to 3)
     - 10-bit signed, LSB 1/128
     - 40 (0.3125)
   * - bypass of row ``k``
     - 1 bit
     - 0
   * - monitor window ``W``
     - 7 to 20
     - 10
   * - monitor enable
     - 1 bit
     - 0

Gains and bypass bits of rows at or above ``I`` are stored and read back but not used.

Ring frames
-----------

The ring carries bytes on ``ring_in_data`` qualified by ``ring_in_valid``. A frame is a run of
bytes with ``ring_in_valid`` high, and frames are separated by at least one cycle with
``ring_in_valid`` low.

.. list-table:: Frame format
   :header-rows: 1

   * - byte
     - content
   * - 0 (header)
     - bits 7:4 destination node, bit 3 write (1) or read (0), bits 2:0 count minus one
   * - 1
     - start address
   * - 2 to ``count + 1``
     - data (write) or placeholders (read)

A frame therefore has ``count + 2`` bytes, with ``count`` from 1 to 8. Byte ``j`` of the data
belongs to address ``start + j`` (modulo 256).

Every node forwards every byte that it receives with a fixed latency of two cycles: a byte sampled
at one rising edge of ``ring_clk`` is driven on ``ring_out_data``, with ``ring_out_valid`` high,
after the second rising edge that follows. Frames for other nodes and write frames pass
unchanged. In a read frame whose destination equals ``ring_id``, the node replaces placeholder
``j`` by the register byte at ``start + j`` in passing, with the same latency, so a read reply
never collides with the next frame. The host sizes a read frame for its whole reply.

A write frame for this node is applied as a whole, after its last data byte, and only if the frame
had its stated length. A write frame shorter than stated (``ring_in_valid`` low too early) is
forwarded as received and otherwise dropped. In a read frame for this node that ends early, the
placeholders that arrived are replaced. Bytes after the stated length and before the next idle cycle
are forwarded and otherwise ignored.

All bytes of one read frame come from one snapshot of the monitor, because the ring-side monitor
results do not change between the header and the last byte of a read frame for this node.

Registers
---------

Registers are 8 bits wide at byte addresses. Multi-byte values are little-endian. Unlisted
addresses read 0 and ignore writes, and writes to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5C
   * - 0x01
     - ``STATUS``
     - RO
     - bit 0 ``COMMIT_BUSY``, bit 1 ``CORE_RESET``, bit 2 ``SNAPSHOT``
   * - 0x02, 0x03
     - ``LEVEL``
     - RW
     - carrier level, bits 9:0 (0x03 bits 1:0 hold bits 9:8)
   * - 0x04 to 0x0B
     - ``GAIN0`` to ``GAIN3``
     - RW
     - gain of rows 0 to 3, two bytes each, bits 9:0
   * - 0x0C
     - ``BYPASS``
     - RW
     - bit ``k`` bypasses row ``k``, bits 3:0
   * - 0x0D
     - ``MON_WINDOW``
     - RW
     - ``W``, bits 4:0; a written byte below 7 is stored as 7 and above 20 as 20
   * - 0x0E
     - ``MON_CTRL``
     - RW
     - bit 0 monitor enable
   * - 0x0F
     - ``COMMIT``
     - WO
     - any write commits the programmer registers; reads 0
   * - 0x10 to 0x13
     - ``COMMIT_WORD``
     - RO
     - word index ``N`` of the last commit that the core applied, 32 bits
   * - 0x14 to 0x18
     - ``MON_SUM``
     - RO
     - sum of the samples of the last snapshot, 40 bits
   * - 0x19 to 0x1E
     - ``MON_SQUARES``
     - RO
     - sum of the squared samples of the last snapshot, 48 bits
   * - 0x1F
     - ``MON_COUNT``
     - RO
     - snapshots taken since the ring reset, modulo 256
   * - 0x20
     - ``MON_LOST``
     - RO
     - windows lost since the core reset or the last commit that the core applied, saturating at
       255, as carried by the last snapshot (*Monitor*)
   * - 0x21
     - ``REVISION``
     - RO
     - design revision, 0x02; ignores writes (specification, *Revisions*)

Unused bits read 0. The write of a register's bytes takes effect in the programmer register when
its frame is applied.

``STATUS`` bits:

* ``COMMIT_BUSY`` is set from the cycle in which a commit is written until the core has applied
  it and, if one was queued, the queued one too.
* ``CORE_RESET`` is set while the core has been reset since it last applied a commit (set after
  power-up). It reaches the ring side through a synchronizer.
* ``SNAPSHOT`` is set once a snapshot has been taken since the ring reset.

Commit
------

A write to ``COMMIT`` copies the programmer registers into a holding register, which stays fixed
until the core has applied it, and sends the commit to the core. The core loads all its settings
from the holding register in one cycle and records the index ``N`` of the first word that they
apply to (specification, *Settings by word*). It restarts the lost-window count at the same edge
(*Monitor*). The ring side then copies ``N`` into ``COMMIT_WORD`` and clears ``COMMIT_BUSY`` in the
same cycle, after the last byte of a read frame for this node if one is in progress (*Where
requests meet*). A commit that a joint reset drops clears ``COMMIT_BUSY`` and leaves
``COMMIT_WORD`` as it was. In a frame that writes other registers and ``COMMIT``, the commit sees
the values of the whole frame.

Where requests meet:

* A commit written while another is in transfer is queued. When the transfer ends (the cycle in
  which ``COMMIT_BUSY`` would clear), the programmer registers as they are then are copied and
  sent. Further commits written while one is
  queued merge into it.
* A commit written while the core is in reset is applied once the core leaves reset.
* A read of ``COMMIT_WORD`` during a transfer returns the previous ``N``.
* A read frame returns ``COMMIT_WORD`` whole, as the previous ``N`` or the new one.
* Writes to programmer registers during a transfer change only the programmer registers.

The core applies a commit within 16 cycles of ``ring_clk`` after the write when it is idle and out
of reset, and ``COMMIT_BUSY`` clears within 16 more, or after the last byte of a read frame for
this node in progress then (bytes after the stated length included), if that is later.

Monitor
-------

With the monitor enabled, the core sums the unsigned input samples and their squares over every
valid word, from the first word ``N`` of the commit that enabled it, in windows of ``2^W`` valid
words that follow each other without a gap. A commit that changes ``W`` or the enable restarts
the window at its word ``N``, discarding the partial one. A commit that changes neither leaves the
window running.

At the end of each window the core forms a snapshot (the two sums and the lost count) and sends it
to the ring side. It holds the snapshot until the ring side has taken it. A window that ends
while the previous snapshot is still held is lost, and ``MON_LOST`` counts it. The ring side takes
a snapshot when it arrives, unless a read frame for this node is in progress, in which case it
takes it after that frame's last byte, bytes after the stated length included. Taking a snapshot
updates ``MON_SUM``, ``MON_SQUARES``, ``MON_LOST``, sets ``STATUS.SNAPSHOT`` and increments
``MON_COUNT``.

The round trip of the snapshot handshake is about 45 words, so a window of 128 words or more is
never lost while no read frame holds the ring side.

To read both sums of one snapshot, read 0x19 to 0x1F (``MON_SQUARES`` and ``MON_COUNT``), then
0x14 to 0x18 (``MON_SUM``), then ``MON_COUNT`` again, and repeat until the two counts agree. A
window of ``2^9`` words or more outlasts the three frames.

Lost-window count
~~~~~~~~~~~~~~~~~

The lost-window count restarts with every commit that the core applies. The core clears it at the
clock edge at which it applies the commit, which is the edge at which it records ``N`` for
``COMMIT_WORD`` and loads the settings, the monitor's included. A window lost in the cycle of that
edge is not counted. The count saturates at 255 and clears on a core reset.

The core settles each window three cycles after the edge at which it counts the window's last
word, by sending its snapshot or, while the previous snapshot is still held, by counting the window
as lost. A window that ends at word ``N - 3`` or later is therefore settled after the commit's
edge, and it is counted in, or carries, the restarted count. Earlier windows belong to the old
count.

``MON_LOST`` is the ring side's copy of the count and changes only when the ring side takes a
snapshot. The restarted count is therefore seen at the latest in the first snapshot sent for a
window that ends at or after word ``N``. The core holds each snapshot until the ring side has taken
it, so at most one snapshot with the old count can still be taken after the commit. It is one that
the core sent at or before the commit's edge, and read frames for this node can hold it back for
longer. No window ends while the monitor is disabled. After a commit that disables the monitor, and
once the snapshots of windows that end before word ``N`` have been taken, ``MON_LOST`` keeps its
value until the monitor is enabled again and a window ends.

Restarting the count is a full commit. ``COMMIT`` applies the programmer registers as they stand,
and after a ring reset alone they hold their defaults while the core keeps the settings committed
before. Firmware must therefore write the settings in force (level, gains, bypass, window and
enable) before it writes ``COMMIT``. Settings written unchanged leave the output as it was, and
the window keeps running because neither ``W`` nor the enable changes.

Crossings
---------

Two handshakes cross between the clocks, the commit (ring to core) and the snapshot (core to
ring). Each is a toggle handshake: the sender holds its data register stable and inverts a
request flop, the receiver sees the change through a two-stage synchronizer, takes the data and
inverts its acknowledge flop, which returns through a two-stage synchronizer. The data registers
have no reset.

Each side sees the other's reset through a two-stage synchronizer, from a copy that releases one
cycle after the reset itself. A receiver that is in reset and sees the sender in reset follows
the request: until it sees the sender out of reset, it loads its acknowledge from the
synchronized request and takes nothing, so a transfer in progress is dropped and none can
appear. A sender clears its request flop only while it has been in reset for a round trip of the
other side's synchronizers (6 cycles of ``ring_clk`` on the ring side, 72 cycles of ``clk`` in
the core) and sees the receiver following. The receiver follows until after the last such clear
has reached it, so the two sides stay equal, and at power-up both flops take a known value. A
reset of one side alone moves neither flop, so it never fires, loses or repeats a transfer.

The ``CORE_RESET`` flag and the two follow flags each cross through a two-stage synchronizer.
