Clary-FDU design review
=======================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. Each finding below came with a failing
case, and the plan was changed as the table states.

R14 to R19 come from a second reading of the plan and the requirements,
after the first full layout. Each case got a bench run, which was run on
the design as it then stood (RTL of commit cf15243) and again after the
fix. R14 and R18 passed there, and the plan's text was made to say what
the design already did. The other four failed and were fixed in the RTL.

R20 to R23 are faults of the testbench, found while the mutants that
survived the sign-off draws were answered with better tests. In each case
the RTL was right and the bench did not show it. Each new check was seen
to fail on a broken copy of the RTL or on the mutant it answers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The macros run on every clock edge while the datapath is held through
       clock gates, so a held edge repeats the coefficient read, the word in
       flight is lost and the next coefficient is decided twice.
     - On a held cycle the read enable is low and the macro model keeps its
       output word. The level memory reads hold the same way.
     - bench runs ``stall_offsets`` (one-cycle low ready at every offset
       of a block), ``snapshot_holds`` (holds that start at each level
       beat and at every offset) and ``stall``
   * - R2
     - high
     - The lanes switch rates, scale and lambda at block start while the
       last coefficients and the tail of the previous block are still in
       the pipeline, so they are priced with the next block's values.
     - Rates and parameters form one set for each block. The rate unit keeps
       two banks and every position and tail value travels with its block.
     - bench run ``workload`` (a new slot and parameter set on every block)
   * - R3
     - high
     - Sub-block (0,1) is decided immediately before (0,0), whose
       significance contexts depend on the coded flag of (0,1), so that flag
       is not known 16 cycles ahead.
     - The coded flag of the sub-block just finished is loop state for the
       first positions of the next one.
     - bench run ``corner_cases`` (vectors ``boundary``: one level of
       (0,1) close to a level boundary)
   * - R4
     - high
     - One lambda multiplier builds the 70 table entries in about 76 cycles,
       longer than the 64-cycle block.
     - Two table reads and two multipliers convert one context, both bins,
       a cycle: 35 cycles and the read latency.
     - bench run ``workload``, figure block_cycles
   * - R5
     - high
     - With two coefficient-memory halves, the lanes must start on one exact
       cycle or lane 0 reads the next block's DC word, and the last block
       waits for the next block's rows to free its column slot.
     - Three 16-word regions in rotation. The column slot runs whether or
       not row data waits.
     - bench run ``gaps`` (gaps in the input and a final block)
   * - R6
     - high
     - During rst_n the entropy coder holds lvl_ready low, the hold keeps
       the gated clocks off, and the synchronous reset never reaches the
       transform and lanes.
     - Reset forces every hold enable on. rst_n lasts at least three
       cycles.
     - bench run ``core_reset`` with lvl_ready low, four-state reset check
   * - R7
     - high
     - A core reset alone in mid-block takes a beat on the reset edge, and
       with no block marker on the link the framing is lost for good.
     - res_last and ctx_last were added. The ready registers clear from the
       raw rst_n one edge before the datapath, and after reset each link
       discards beats up to the next marked beat.
     - bench run ``core_reset`` in mid-block, with an access in the first
       cycle after it
   * - R8
     - high
     - A core reset alone clears the parameter copy, and the ring, which is
       not reset, never sends it again.
     - After its reset the core raises a set-needed level across the
       crossing, the ring answers with the sets it holds, and res_ready
       stays low until they have landed.
     - bench run ``core_reset``, blocks after it checked against the model
   * - R9
     - medium
     - rst_n clears the pass-through registers, which cannot refuse a beat,
       so four 512-bit beats are lost.
     - The pass-through is not on rst_n, and pt_out equals pt_in of two
       cycles before in every cycle.
     - bench run ``core_reset`` checks the pass-through stream
   * - R10
     - medium
     - A snapshot rewrite that meets a queued block's read gives the block a
       torn snapshot, at a time that the ports cannot see.
     - A slot may be rewritten only after the first level beat of the last
       block that used it. A read of a slot waits for a partial write to it,
       and a write waits for a read.
     - bench run ``reuse`` at the earliest allowed rewrite
   * - R11
     - high
     - A shadow and an active rate table in each lane need 4,340 flops at 31
       bits, more than the lane's whole budget, and take the block past
       63,000 cells.
     - The weighted table is kept once, in the rate unit, which sends the
       lanes the values of the current position each cycle.
     - cell count by unit at the first synthesis
   * - R12
     - high
     - At 52% the 215 x 108 um die fits the cell estimate only with plain
       flops, not scan flops.
     - The die is sized from scan-flop and clock-gate areas, about
       220 x 110 um, and set again from the first synthesis.
     - floorplan script, utilisation at placement
   * - R13
     - high
     - The loop as first drawn (select, 40-bit addition, three-way compare)
       sums to about 940 ps at SS in LVT, over the period.
     - The loop compares by the signs of cost differences formed a stage
       earlier, with no full addition of the chosen cost, which is added a
       stage later. SLVT on the loop cells is budgeted within the 32%.
     - placed timing at SS, decision-loop paths
   * - R14
     - high
     - The rate unit reads a snapshot word, the datapath is held before the
       word is taken, and a staged snapshot write takes the single port in
       the held cycle. The plan relied on the macro keeping its read word,
       which it promises only over idle cycles, so the block would be
       priced with a wrong context.
     - The snapshot memory and the table build are not on the hold, and
       each read word is registered on the edge after the read. The plan
       now says so, and the memory model loses its read word on a write.
       No RTL change was needed.
     - bench run ``snapshot_holds`` (low-ready bursts at every level beat
       while snapshots stream back to back)
   * - R15
     - high
     - A receiver that waits for lvl_valid before it raises lvl_ready is
       legal on a valid/ready link, but a low ready held the whole
       datapath, so no beat ever reached the output and the block hung.
     - The ready port registers take lvl_ready ORed with the inverse of
       lvl_valid, so a low ready holds the datapath only while a beat
       waits. stall_cycles counts those cycles.
     - bench run ``waiting_receiver``, figures stall_cycles and
       stall_lost_blocks of run ``stall``
   * - R16
     - high
     - After rst_n the links discarded beats up to the next last flag. A
       sender that starts cleanly at power-on loses its first snapshot and
       block, and a block whose last beat moved on the first reset edge
       makes the link discard the whole next block.
     - res_first and ctx_first mark the first beat of each transfer, and
       after rst_n each link discards beats until the next first beat.
     - bench run ``core_reset`` (power-on, resets mid-block, mid-snapshot,
       between blocks and on the edge of a last beat)
   * - R17
     - high
     - ring_rst_n cleared the update registers while the core's
       synchroniser could still show the request, so a core copy in those
       cycles took cleared or changing sets, and every later block was
       priced with them.
     - The update registers are not reset. ring_rst_n clears the request,
       the shift register and the valid flag only.
     - bench run ``ring_reset`` (rst_n released at 20 offsets around the
       ring reset edge)
   * - R18
     - medium
     - A parameter update lands while blocks are in flight, and no port
       shows when it has landed, so the controller cannot tell which block
       takes the new set.
     - Each block already carries the set that it took when its first beat
       moved, and the core copy waits for neither a block boundary nor
       lvl_ready. The interface now gives the time after ring_update from
       which a block takes the new set.
     - bench run ``reload`` (two table changes under a held lvl_ready)
   * - R19
     - medium
     - A candidate whose sub-blocks 1 or 2 end all zero below its last
       position was charged the significance flags of those sub-blocks,
       which HEVC does not send, and could lose to a dearer candidate. The
       model shared the fault, so the comparison passed.
     - The significance rates of sub-blocks 1 and 2 join the total only
       when the sub-block is coded, in the specification, the model and
       the lanes.
     - bench run ``corner_cases`` (vectors ``uncoded``: 15 blocks whose
       winner changes under the rule, and 6 ties)
   * - R20
     - medium
     - After the hold change of R15 the run ``stall_offsets`` placed its
       low-ready cycles only at the 16 offsets where a level beat waits,
       so nothing showed that a low lvl_ready with no beat waiting leaves
       the block untouched. A copy of the RTL that held on every low
       lvl_ready passed it.
     - The run makes three passes over the same traffic from a reset: one
       without stalls as the reference, one with a stall at each of the 48
       offsets where no beat waits, in which every port must match the
       reference in every cycle, and one at the 16 offsets where a beat
       waits, in which each beat must move one cycle later for each held
       cycle.
     - bench run ``stall_offsets`` (all 64 offsets)
   * - R21
     - medium
     - No run wrote a snapshot slot while a block read it, so the lock
       that makes the write wait was never exercised. Mutants with the
       lock stuck off, or with a slot marked valid before its last beat,
       passed every run.
     - The run ``reuse`` loads the vectors ``rewrite``: 16 trials that
       rewrite a slot inside the read of a block that uses it, or just
       after, at several beat rates. The block must come out with the old
       snapshot's levels and the next block with the new one's.
     - bench run ``reuse`` (vectors ``rewrite``)
   * - R22
     - low
     - Every reset of ``core_reset`` let the senders finish their
       transfers, so no run sent the rest of an abandoned transfer after
       rst_n. A mutant that counted those beats into the next snapshot
       passed, and its block never left the rate unit.
     - A seventh reset leaves both senders in mid-transfer, sends the
       leftover beats with both flags low, and then starts again with a
       first beat. A watchdog fails the run when no level beat moves for
       20,000 cycles while a whole block is waiting.
     - bench run ``core_reset`` (reset 7)
   * - R23
     - low
     - At four lanes the snapshot read of a block starts 16 cycles later
       than at three, and the two slow rewrite trials, with snapshot beats
       20 cycles apart, had written the fifth word of the slot before the
       read locked it. A design that starts a table build on a part-written
       slot passed at four lanes, though it failed at three.
     - The slow trials space their beats 4 LANES + 8 cycles apart, 20 at
       three lanes and 24 at four, so that the lock comes before the fifth
       word at either lane count.
     - bench run ``reuse`` at four lanes, which now fails the second
       draw's mutant 2 (R17)

Four-lane derivative
--------------------

The four-lane derivative changes the architecture, so its section of the
plan was reviewed in the same way, against the specification and that
section alone. D1 to D3 were found before the derivative was built, and
D4 to D8 by a review of the derivative as planned. Each case was then run
on the derivative (runs R17 and R19). D9 to D11 were found while the
derivative was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high (as raised)
     - The locked cell count is a ceiling of 104,000 that the size check
       allows to grow by half, so a four-lane block of 82,082 cells, 1.6
       times the specification's 52,000, would not be seen.
     - None. The specification's count is an estimate, and the ceiling is
       twice it, because synthesis settings alone move the count by half.
       The function is neither cut nor padded, and the plan now gives the
       measured count.
     - first four-lane synthesis: 80,596 cells against the plan's estimate
       of about 84,000 (R17)
   * - D2
     - medium
     - The plan's outline of 262 x 133 um was scaled from the release's
       sides and gives about 54% at the start, outside 51% to 53%, and the
       derivative's limits have no outline goal that would see it.
     - The outline follows from the first synthesis by the floorplan
       script's rule: 258.17 x 132.84 um (34,296 um2). The goal for the
       limits is 33,500 to 34,800 um2.
     - floorplan check on the derivative: 51.8% at the start, ratio 1.94
       (R17)
   * - D3
     - medium
     - With two 16-word halves in each coefficient memory, block b+2's DC
       word would be written before block b's is read, because at four
       lanes lane 0 holds its region for 128 cycles plus the
       write-to-read delay.
     - Three regions in rotation, as the RTL already had. Assertions fail
       any coefficient write into a region that a lane reads, is about to
       start, or holds for a queued block.
     - assertions (commit 7cb6eb5), which fire on a copy with two regions
       at both lane counts; four-lane workload: 64 cycles a block, and
       the transform never waits for a region
   * - D4
     - medium
     - Busy on every cycle, the transform has no spare slot. If a
       candidate's column pass had to wait for its own last row result,
       a row latency of two cycles would cost one slot at every candidate
       boundary, 68 cycles a block.
     - None in the design. The column pass of a candidate runs interleaved
       with the row pass of the next, so a row result has eight slots to
       reach the transpose buffer. The plan states this.
     - four-lane workload: blocks 64.0 cycles apart over 95 blocks, with
       no idle transform cycle before the input ends (R19)
   * - D5
     - medium
     - A regfile macro is 8.36 um wide and the M9 straps alternate every
       5 um, so four equal lanes could put a memory where no whole VDD or
       VSS strap lies over it, which the drop report rejected at three
       lanes.
     - The floorplan moves each memory to the nearest x where it is
       centred on two neighbouring M9 straps, one of each net, towards its
       lane where it hugs a lane edge, at any lane count. The grid stage
       lists the whole straps over every memory and stops on a rail
       without one.
     - guard ``memory_off_straps`` (a memory moved 2.5 um off its straps
       stops the grid stage); static drop of the worse rail: 1.15% (7.3
       mV, 5.3 mV to spare) at three lanes and 1.02% (6.4 mV, 6.2 mV to
       spare) at four (R22)
   * - D6
     - low
     - Figures carried over from the three-lane die: the pass-through
       stages are about 250 um apart, not 220, and the broadcast reaches
       lane entries up to about 130 um from the rate unit.
     - The plan's timing table and derivative section give the four-lane
       figures. The stages and the lane entry registers absorb the
       distance.
     - placed timing at SS: +35.2 ps worst (R17); final setup +24.0 ps at
       SS in the router's extraction
   * - D7
     - low
     - All signal pins of both macro types are on one edge in M4, so
       "pins facing the lane" cannot mean north or south without a turn by
       90 degrees, which would stand the M4 supply bars upright.
     - The plan says that the macros are mirrored, never turned, with the
       pins on the west or east side facing the middle of their own lane
       and the channel beside them.
     - floorplan check: orientation, pin side and channel of all nine
       macros (R17)
   * - D8
     - low
     - The plan's "about 84,000" cells was not derived, and a count of
       80,660 would give 50.6% at the plan's outline, outside 52% +-1%.
     - The outline is derived from the first synthesis before any
       floorplan run (see D2).
     - floorplan check at 51.8% (R17)
   * - D9
     - medium
     - Under the interface's ordering rules the transform never waits for a
       coefficient region at four lanes (the plan's section Four-lane
       derivative gives the cycle count), so no four-lane run reached the
       wait. A copy of the RTL whose transform writes without a free region
       passed all twelve four-lane runs, and no assertion fired. The wait
       is still reached when a block's snapshot is late, a case in which
       the interface has the block wait at the rate unit.
     - None in the design. At four lanes the run ``reuse`` also loads the
       vectors ``late``, with four trials in which a block's new snapshot
       is held back after its first beat while three blocks of loaded
       slots follow. The rest of the snapshot is sent only after the
       residual link has stood still for 16 to 200 cycles, which a running
       transform never allows, and the run fails if that does not happen
       within 2,000 cycles.
     - bench run ``reuse`` at four lanes: the transform waits 167, 215,
       351 and 513 cycles. The copy without the wait fails on the D3
       assertions, on the stand-still check with assertions off, and on
       the late block's first level beat when its snapshot is released
       regardless
   * - D10
     - medium
     - Hold at FF ended at +2.0 ps in sign-off at four lanes (R17). The ECO
       stage started only on negative slack, so the routed layout went on
       with +0.8 ps in the router's extraction, and sign-off's extraction
       reads up to 4.8 ps less hold at memory and flop data pins.
     - The ECO repairs every end short of the margin of its class: 9 ps
       at memory and flop data pins, 7.5 ps at scan inputs and 5.5 ps at
       output ports, the measured gap plus about 4 ps. It reports its
       timing also when it has nothing to mend.
     - extraction report (R21); hold at FF +6.8 ps at three lanes and
       +6.1 ps at four, for 115 and 88 more hold buffers (R22)
   * - D11
     - low
     - Both levels give the same port list and top cell, and every
       hand-off check compares a view with the DEF of the same build
       folder, so a three-lane layout left in the four-lane build folder
       would have been handed off as the derivative.
     - The hand-off counts the lanes of its netlist against the level's
       lane count.
     - ``make handoff-bad`` at both levels: the lane check fails when the
       netlist is read as the other level

Release 1.2: candidate exclusion
--------------------------------

The plan of release 1.2 was reviewed against the specification before the
change was made. Each row names the test or run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - An ECO that clocks each new flag flop from the gated clock net of
       the cells beside it can pick the residual input's clock, which
       opens on accepted beats during lvl_ready stalls, a free-running
       clock near the lvl_ready port registers, or ring_clk near the
       north-west pins. Block n's flag is then overwritten by block n+1's
       before block n's decision, and the excluded candidate wins.
     - Each new flop takes the clock net of the release register of its
       stage with the same load condition (``mv_bits``, ``i_half``, and
       ``t_half`` or the tail's total), sits beside it and enters the scan
       chain just ahead of it. The ECO script traces that net to its clock
       gate and stops unless it is the stage's own gate.
     - bench runs ``stall`` and ``core_reset``: a 48-block sequence in
       which every block's winner changes if its flags mix with those of
       the block before or after, under random lvl_ready stalls, on the
       patched RTL and on the ECO netlist (gate simulation); the RTL copy
       that reads the block-start flag at the decision fails them at both
       lane counts; equivalence of the ECO netlist with the synthesis of
       the patched RTL
   * - E2
     - high
     - Near a tile corner every fractional position of a block can need
       samples outside the tile, so all candidates are excluded. The rule
       over the included ones has no winner, and nothing at the ports
       shows what is streamed.
     - A block must carry at least one candidate that is not excluded.
       All excluded is a sender error with a defined outcome: the same
       rule among all candidates (interface, Excluded candidates).
     - bench run ``corner_cases``: all-excluded blocks with the least
       total in each lane, and with ties
   * - E3
     - high
     - The routed release database has fillers on every free site. Removing
       and refilling fill across the block would delete and re-create
       hundreds of thousands of release cells.
     - Fillers come out only under the sites that new cells take and are
       refilled only in the gaps left beside them.
     - ECO report: 348 and 470 fillers replaced, 36 and 58 placed in the
       gaps; frozen check of both ECO levels (cells moved 0, placement
       unchanged)
   * - E4
     - high
     - make signoff signed off only the ECO levels while the release
       configurations stayed in ``signoff/``, so no run showed SIGNOFF PASS
       at every level.
     - make signoff runs the sign-off command on all four levels, the
       release levels first.
     - make signoff on a clean checkout, four levels
   * - E5
     - low
     - The ECO levels' own goals (cells moved, cells added, nets rerouted)
       are not in a locked limits file, so a missed bound could be raised
       unseen.
     - No change. They are the change's own estimate, set in the ECO
       configurations, which include the release levels' locked limits.
       The frozen figures are reported by every sign-off run of the ECO
       levels and given in their run records.
     - frozen check and goals of both ECO levels; run records
