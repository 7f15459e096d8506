Design review
=============

The plan was reviewed against the requirements before design work began, by reading it in three
independent passes (ordinary operation, limits and mode changes, budgets). Each finding below was
shown with a concrete failing case, and the plan carries every fix. A second reading of the plan
added rows S1 and S2. Each row names the test or run that shows the fault closed, and its outcome
at release 1.0 (doc/release.rst). The runs are described in the verification document
(:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 22 17 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - outcome at release 1.0
   * - R1
     - A bypass set at word N gated row k's clock from N, so column 3's window for word N-1 read
       a stale real part of column 0 over the future wrap, and later rows spread the error. After
       a clear at word M, column 0 read the history of a word that was never computed.
     - high
     - The bypass flag travels with the word. The estimate is zero for bypassed words and for
       the first word after a clear, and each stage's gate closes one word after the first
       bypassed word has passed it.
     - testbench run ``commits`` (bypass set and cleared in mid-traffic at single-word and long
       spans, every output word checked)
     - passes, and the tile testbench checks every tile port during spans of one word and more
   * - R2
     - A commit of level or gain mixes old and new settings in the filter windows of the words
       around it, and the word at which it lands moves with the phase of ``ring_clk``, so no
       commit could be checked bit-exactly.
     - high
     - Settings apply by word and by row as the hardware computes them, and the core records the
       first word ``N`` in ``COMMIT_WORD``, which the testbench reads over the ring.
     - testbench run ``commits`` at several ring clock phases, and the same run on the netlists
       in gate-level simulation
     - passes on the RTL and, in sign-off, on both netlists
   * - R3
     - A reset of one clock domain alone re-fired or lost a commit depending on the parity of
       earlier commits, and a core reset could tear a snapshot in flight.
     - high
     - Toggle handshakes whose data, request and acknowledge flops have no reset, aligned only
       while both resets are asserted. A core reset alone restores the defaults and sets
       ``CORE_RESET``. A ring reset alone keeps the core settings.
     - testbench run ``resets`` (each reset alone and both together, in mid-traffic, at minimum
       length, from a random start, in each cycle of a commit and of a snapshot transfer, with
       an access in the first cycle after each reset)
     - passes
   * - R4
     - A monitor window of 32 words is shorter than the snapshot handshake's round trip, and a
       multi-byte read could take bytes from two windows.
     - medium
     - ``W`` from 7 to 20, snapshots held until taken, lost windows counted, and the ring-side
       results frozen during a read frame.
     - testbench run ``monitor`` (W = 7, back-to-back reads checked against the model's sums and
       lost count)
     - passes
   * - R5
     - A ring reset in mid-frame cut a frame, and after the reset the node parsed a data byte as
       a header and could write a random register.
     - medium
     - Frames are separated by an idle cycle and carry their length. After a reset the node
       waits for an idle cycle, and it drops frames shorter than stated.
     - testbench run ``ring`` (ring reset at every byte of read and write frames, back-to-back
       frames)
     - passes
   * - R6
     - The gain multiply and the square sum each need about 790 ps at SS in one cycle, against
       709 ps.
     - high
     - Two cycles for every multiply-and-sum, with a carry-save register between them, and the
       gain registered in the tile. The tile takes 14 cycles.
     - placed timing of the tile at SS with scan flops, clock gates, OCV and uncertainty (runs
       record), and the SLVT share from the project's own check
     - met: tile setup slack +7.2 ps at SS in sign-off, SLVT 21.3% (tile-06, tile-07)
   * - R7
     - One scan chain a tile held about 3,800 flops, 9.5 times the limit of 400.
     - high
     - Ten chains a tile, fixed with the tile's ports, and 160 tile chains routed to the block's
       west and east edges beside their rows.
     - the floorplan and scan check (chain count and length per tile and in the top), and the
       scan shift simulation through every chain
     - met: 10 chains of at most 323 flops a tile, 10 top chains of at most 311; all 170 chains shift
   * - R8
     - At 3 or 2 iterations the block outline broke the aspect limit of 1.2.
     - medium
     - The outline is derived from ``ITERATIONS``, and the south strip takes the extra height.
     - floorplan runs at 2, 3 and 4 iterations through placement, with the floorplan check
     - met at placement; 2 and 3 iterations were not routed
   * - R9
     - A 55 um tile at 68% could not hold the scan flops, so it would have been 78 to 82% full.
     - medium
     - The tile is sized from synthesis with scan flops counted.
     - the first synthesis's cell and area count, and the floorplan check on the placed tile
     - met: 67.9% at the floorplan
   * - R10
     - Within the 150 to 200 ps insertion window, a sending flop at 150 ps and a receiving flop
       at 200 ps fail hold at FF on every tile input, and the south strip's paths to row 0
       share only the clock root.
     - high
     - Tile boundary flops at one latency within about 10 ps, in RVT or LVT, the top's strip and
       wrap registers on a matched branch, and a hold budget on every tile input.
     - flat timing across the hierarchy at SS, TT and FF in both modes, and the comparison of
       tile-to-tile slack from the tile models with flat timing
     - flat timing meets setup by 6.9 ps and hold by 9.7 ps, tile-input hold by 17.9 ps; the views agree with flat timing within 3.0 ps in all 126,336 comparisons at SS, TT and FF (runs/top-15-view-parting: 238 were over 10 ps while the flat read dropped the coupling capacitance of nets across tile pins)
   * - R11
     - The delay matching was stated as 800 bits but comes to about 1,360.
     - low
     - Figure corrected, and a script counts it at every synthesis.
     - the delay-matching count, seen to fail on a longer delay line
     - met: 1,366 bits
   * - S1
     - Firmware that writes only gain 0 and commits would load unwritten ring registers into the
       core. A commit waiting while the core is in reset would load a gain written after it, and
       a second commit could cancel the first.
     - high
     - Programmer registers reset to their defaults. A commit copies them into a holding register
       that stays fixed until the core has applied it. A commit written during a transfer is
       queued and sent afterwards.
     - testbench run ``resets`` (second-review cases)
     - passes
   * - S2
     - A read reply generated by the node could collide with the next frame passing through it.
     - medium
     - A read frame carries placeholder bytes for its whole reply, and the addressed node
       overwrites them in passing with the fixed forwarding latency.
     - testbench run ``ring`` (read request, one idle cycle, then a frame for another node)
     - passes

Review of the two-iteration derivative
--------------------------------------

The plan's section on the derivative ``ssbic_i2`` was read once more against the requirements, its
limits and the released block's documents, for ordinary operation, limits, mode changes and
budgets. The plan carries every fix, and the outcomes are those of release 1.3 (doc/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 22 17 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - outcome at release 1.3
   * - D1
     - The design file set no parameter and the bench may not override one, so the derivative's
       checks would have run the four-iteration RTL and bench: bench, coverage and mutants on the
       wrong design, gate simulation expecting the first word 30 cycles late, 8 tiles compared
       with 16. A wrapper top would rename every instance path.
     - high
     - One project define, ``SSBIC_ITERATIONS`` (4 when unset), sets the top's default and the
       bench's count. The derivative's design file sets 2 for RTL and bench, and synthesis takes
       the same value.
     - sign-off of ``ssbic_i2`` with bench, gate simulation, netlist against RTL, coverage and
       mutants on the two-iteration design, and the four-iteration runs unchanged
     - the derivative's bench (12 runs), gate simulation, netlist against RTL, coverage
       (413 of 413 lines, 170 of 170 branches) and mutants (30 of 30, control 20 of 20) pass on the
       two-iteration design; the four-iteration runs pass with their figures unchanged
       (runs/top-17-derivative)
   * - D2
     - The derivative reuses the tile's views, which disagreed with flat timing by up to 13.2 ps.
     - medium
     - The derivative is built on the tile and views that release 1.2 left.
     - the agreement check at every corner and mode on the four-iteration block, then on the
       derivative
     - 0 of 61,248 comparisons over 10 ps, largest 2.1 ps; flat setup +6.9 ps, hold +9.8 ps,
       tile-input hold +23.0 ps (runs/top-17-derivative)
   * - D3
     - ``levels`` follows the tile's verdict, so the derivative is open while the tile is, and
       fails under ``--release``.
     - medium
     - The plan states that the derivative's ``levels`` follows the tile and is listed.
     - the derivative's pending row, pointing at the tile's, and the README's statement of which
       levels are signed off
     - row ``ssbic_i2:levels`` in signoff/pending points at ``ssbic_tile:mutants:control``; no
       level is signed off
   * - D4
     - The released bump rule on a 242 um die left the north edge of the top row without a bump
       above it, with the top's drop close to its 2%.
     - medium
     - The bump grid covers the whole die, north edge included.
     - sign-off IR drop of ``ssbic_i2`` on its own bump file, with the positions in the floorplan
       document
     - 10 rows by 11 columns up to 243 um; sign-off drop 1.996% on VSS and 1.878% on VDD (limit 2%), at the row-0 and row-1
       tiles' nodes; three other bump grids gave no lower drop
   * - D5
     - The plan's size added to 172,000 cells, not "about 160,000".
     - low
     - The size is given as built, with the specification's estimate beside it.
     - the derivative's placed cell count in its run record
     - 168,191 placed cells (8 tiles of 18,899 and a top of 16,999), beside the estimate
       near 160,000

Review of the rotating raw delay
--------------------------------

The tile's raw delay was changed from a shift register to a rotating buffer behind clock gates
(specification, *Tile*, *Raw delay*) to save power. The change was reviewed by one reader who had
no part in it, given the specification and the changed plan only, before its RTL was written. The
delay's arithmetic, power-up from random states and from all ones, resets in mid-traffic, bypass
spans, scan shift and the clock tree showed no fault. The plan carries every fix, and the
outcomes are those of release 1.4 (doc/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 22 17 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - outcome at release 1.4
   * - P1
     - In four-state simulation the pointer starts unknown and, with no reset, stays unknown, so
       every tile's ``raw_out`` and ``clean_out`` and the block's ``out_data`` never become known.
       Resetting the pointer would break the port rule, which keeps ``raw_out`` equal to
       ``raw_in`` of 13 edges before across a reset in mid-traffic (a reset held at 0 writes one
       entry only, and opening every gate in reset returns one word 12 times).
     - high
     - The pointer and select register keep no reset, which the port rule needs. The
       specification states that data outputs stay unknown in four-state simulation until the
       registers are started at values, and that every control output is known after reset.
     - the project's four-state check of the control outputs on RTL and netlists at both block
       sizes; the tile testbench's reset runs from a random start; gate simulation from random
       starts and from all ones
     - closed in release 1.4 (runs/top-20-release-1-4.rst): the four-state check passed on RTL and netlists at both sizes, the tile's reset runs and gate simulation from random starts and all ones passed
   * - P2
     - With ``scan_en`` high in functional mode every entry loads at every edge, so the delay is
       one edge instead of 12, while the port table stated 13 edges without condition.
     - medium
     - The specification qualifies ``raw_out`` and ``clean_out``: they follow the table once
       ``scan_en`` has been low for 13 edges.
     - the scan shift simulation through every chain on the netlists, which fails if a gate
       does not open; the testbenches hold ``scan_en`` low
     - closed in release 1.5: the tile testbench's ``scan_en`` runs raise ``scan_en`` in functional mode and check every port in every cycle, the 13 edges after it falls included, with the model following the specification's rule (runs/top-21-spare-cells.rst); the scan shift simulation passed in release 1.4
   * - P3
     - Mutants of the new control that keep a rotation of period 12 leave every port unchanged,
       and the testbench cannot change in this release.
     - medium
     - The control is one 4-bit pointer, its wrap and a one-hot select register loaded from its
       next value. A mutant of any of these that changes the rotation changes the delay. Any
       survivor is listed in signoff/pending with the test that would catch it.
     - the tile's mutant check
     - closed in release 1.5: the tile's control mutants are caught 20 of 20, the six survivors of release 1.4 by the ``scan_en`` runs (runs/top-21-spare-cells.rst)
   * - P4
     - A multiplexer written with an exactly-one assumption gives another value than the RTL for
       a select register that is not one-hot, as after power-up, so the netlist against RTL
       proof could fail.
     - low
     - The multiplexer is a plain AND-OR of the select bits, and synthesis keeps the pointer's
       encoding.
     - the netlist against RTL proof of every final netlist
     - closed in release 1.4: the netlist against RTL proof passed on every final netlist (runs/top-20-release-1-4.rst)
   * - P5
     - The delay-matching count grows by the 16 control flops, and the specification's figure was
       out of date.
     - low
     - The figure is updated and the count takes the pointer and select register.
     - the delay-matching count at synthesis, seen to fail once on a longer line
     - closed in release 1.4: the delay-matching count takes the pointer and select register, 1,382 bits (runs/top-20-release-1-4.rst)

Review of metal revision 1
--------------------------

The plan for release 1.6, which makes a functional change of the top in the metal and via layers
alone on release 1.5's routed databases (release 1.6 in the specification, *Revisions*), was read
against the requirements and the released design's interface, RTL, spare-cell scripts and sign-off files, for
ordinary operation, limits, mode changes and budgets. The plan carries every fix. An outcome is
open until its test or run has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 22 17 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - outcome at release 1.6
   * - E1
     - Synthesizing the changed RTL again and mapping each changed cone onto spare cells does not
       fit. The lost count's cone (saturating increment, compare and clear) takes about 30 cells
       and bit 0 of the byte that the ring node loads (the read multiplexer of 31 sources and its
       address decode) 40 or more, while the three compact groups within reach of the ring node
       hold three XOR2 and three AO22 between them, and no group holds an adder or a wide
       multiplexer.
     - high
     - The patch is the smallest logic difference on the base netlist, in the kinds that the
       groups hold: one term on the lost count's existing synchronous clear, and a decode of
       0x21, gated by the read replace and ORed into bit 0 of the loaded byte. The RTL change is
       written to mean exactly that difference, and equivalence checking proves the patched
       netlist against the patched RTL synthesized again.
     - the ECO stage's record (runs/top-23-metal-revision-1.rst): the spare cells used, by name
       and group, with their distances, and no cell added, moved, resized or removed (the
       ``[frozen]`` figures); equivalence at ``ssbic_eco1`` and ``ssbic_i2_eco1``
     - closed: 13 and 12 spare cells in three groups of each level, at most 21.3 um from the change
       (runs/top-23-metal-revision-1.rst); 0 cells added, removed, moved or resized; both patched
       netlists EQUIVALENT to the patched RTL
   * - E2
     - The lock check requires every sign-off configuration to include the locked limits file of
       its own name. A patched level whose configuration included its base level's limits
       (``ssbic.limits.toml``) fails it, and with it every sign-off run of that level and the
       lock part of CI.
     - high
     - Each patched level has a locked limits file of its own, ``ssbic_eco1.limits.toml`` and
       ``ssbic_i2_eco1.limits.toml``, which includes its base level's limits unchanged, and its
       configuration includes that file.
     - ``signoff lock``, and the whole sign-off of ``ssbic_eco1`` and ``ssbic_i2_eco1``
     - closed: the lock check passes, and ``ssbic_eco1`` and ``ssbic_i2_eco1`` end their whole
       sign-off at the release bars with ``SIGNOFF PASS`` (runs/top-23-metal-revision-1.rst)
   * - E3
     - The equivalence copy of a netlist deletes every instance named as a spare and bypasses
       every spare flop. In a patched netlist it would delete the patch's cells and leave their
       output nets undriven, so equivalence checking rejects the netlist.
     - medium
     - The copy takes off only spare cells whose inputs are all still on a tie net, and bypasses
       only spare flops whose data input is still tied. The copies of the base netlists do not
       change.
     - CI's equivalence of both patched netlists and of the three base netlists, and the planted
       used spare in tests/cases/faults, which the copy must keep
     - closed: CI of 8fbdcdd proves both patched netlists and the three base ones; the copies of
       the base netlists are byte for byte as before; the planted used spare is kept (``spare_copy``)
   * - E4
     - A write to ``COMMIT`` does not change what firmware reads at 0x20 at once, because
       ``MON_LOST`` is the ring side's copy and changes only when a snapshot is taken. A snapshot
       sent before word ``N`` and held back by read frames still carries 255 after the commit,
       the restarted count arrives with a window that ends after the commit (up to 743 us later
       at ``W`` = 20), and none arrives while the monitor is disabled.
     - medium
     - The register map and the monitor section state when the restarted count is seen: at the
       latest in the snapshot of the first window that ends at or after ``N``, after at most one
       snapshot with the old count, and not while the monitor is disabled.
     - the patched testbench's runs of a commit while an earlier snapshot is held by read frames,
       a commit at saturation and a commit that disables the monitor, every read checked against
       the model (runs: see doc/verification.rst)
     - closed: the monitor runs with a held snapshot and a commit that disables the monitor pass,
       every read against the model; a commit at saturation is reached only by the snapshot
       sender's bench, which does not count at a release (doc/verification.rst)
   * - E5
     - The ``COMMIT`` that restarts the count is a full commit. After a ring reset alone the
       programmer registers hold the defaults while the core keeps firmware's settings, so a
       commit written only to restart the count loads the defaults at word ``N`` and changes the
       level, the gains, the bypass and the monitor's enable.
     - medium
     - The specification and the interface state that restarting the count is a full commit, and
       that firmware writes the settings in force before it.
     - the patched testbench's run of a ring reset alone, then the settings written again and
       ``COMMIT``, with every output word and read checked against the model (runs: see
       doc/verification.rst)
     - closed: the run of a ring reset alone, then the settings written again and ``COMMIT``,
       passes with every output word and read against the model (doc/verification.rst)

Review of the crossings
-----------------------

Release 1.7 mends two faults of the top's crossings (interface document, *Reset and word
numbering*, *Commit* and *Crossings*). The mend was read against the interface's rules for single
resets, the four-state check and the timing of the synchronizers, for resets close together, short
overlaps and resets again soon after their release. An outcome is open until its test or run has
been made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 22 17 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - outcome at release 1.7
   * - C1
     - Each side decided "both resets together" alone, from its own reset and a copy of the
       other's that lags by up to two ring cycles. When one reset falls near the other's edge,
       one side cleared its toggle and the other kept its own, and with an odd number of earlier
       transfers the receiver took a commit or snapshot that nobody sent: settings applied with
       no commit written, ``CORE_RESET`` clear after a core reset, a snapshot taken twice.
     - high
     - A receiver that is in reset and sees the sender in reset loads its acknowledge from the
       synchronized request until it sees the sender out of reset, and takes nothing meanwhile.
       A sender clears its request only after a round trip of reset and while it sees the
       receiver following. Each side sees a copy of the other's reset that releases one cycle
       late, so every clear reaches the receiver before the release does.
     - the ``resets`` runs' pairs of single resets and short overlaps in both orders, at odd and
       even toggles; the snapshot sender's bench; the four-state check on RTL and netlists
     - closed: the 24 reset pairs pass at both sizes (4 failed before the mend); four-state check
       passes on RTL and netlists; clean sign-off of d832de1 (runs/top-24-crossings.rst)
   * - C2
     - A four-byte read frame of ``COMMIT_WORD`` that passes while a transfer ends returned bytes
       of the previous and the new ``N`` mixed, because the copy did not wait for the read frame
       as the monitor results do.
     - medium
     - A read frame for this node defers the copy, and with it the end of ``COMMIT_BUSY``, until
       its last byte. A queued commit is sent once that acknowledge has been taken, so ``N`` is
       never overwritten before it is copied. The interface's bound on ``COMMIT_BUSY`` names the
       read frame that can hold it.
     - the ``commits`` runs' sweep of a four-byte read across the end of a transfer
     - closed: the sweep reads the previous and the new ``N`` whole at both sizes (torn before the
       mend); clean sign-off of d832de1
   * - C3
     - A sender that clears its request as soon as it sees the receiver following can act on a
       stale flag: if its reset is released and asserted again within a round trip, while the
       receiver has just left its own reset, the flag it sees belongs to the last reset, the
       receiver has stopped following, and the clear fires a transfer.
     - medium
     - The sender waits in reset for longer than the round trip (6 cycles of ``ring_clk`` on the
       ring side, 72 of ``clk`` in the core, against 4 ring cycles and 4 core cycles) before it
       may clear, by a run of flops that a four-state start also fills.
     - the snapshot sender's bench (a wait 8 cycles short fails); by reasoning on the
       synchronizers' latencies (interface, *Crossings*), as no top-level run makes three resets
       within a round trip
     - closed by the snapshot sender's bench and the reasoning stated; the three-reset case is not
       simulated at the top (doc/verification.rst, weaknesses)
   * - C4
     - A sender toggle that is never reset stays unknown in four-state simulation, and so do the
       receiver's acknowledge and the status that depends on it.
     - medium
     - The clear of C3 gives both toggles a known value in every joint reset of at least 16 ring
       cycles, power-up included.
     - the project's four-state check of RTL and netlists at both levels; a copy whose core waits
       400 cycles before the clear fails it on ``STATUS``
     - closed: the four-state check passes on RTL and netlists at both levels and fails on the copy
       that waits 400 cycles (runs/top-24-crossings.rst)
