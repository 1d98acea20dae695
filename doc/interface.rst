Clary-FDU interface
===================

Every port but the ring's is on clk. Every input is registered at the
boundary, except lvl_ready, which also drives the output skid select.
Every output comes from a register.

Ports
-----

=============== ===== ====== ===== ==========================================
Port            Width Dir    Edge  Use
=============== ===== ====== ===== ==========================================
clk             1     in     north core clock
rst_n           1     in     north core reset, synchronous, active low
res_valid       1     in     north residual beat valid
res_data        88    in     north eight 11-bit residual samples
res_mvbits      8     in     north motion-vector rate of the candidate
res_slot        3     in     north snapshot and parameter slot of the block
res_first       1     in     north first beat of the block
res_last        1     in     north last beat of the block
res_ready       1     out    north residual beat accepted
ctx_valid       1     in     north snapshot beat valid
ctx_data        64    in     north eight context bytes
ctx_slot        3     in     north slot that the snapshot fills
ctx_first       1     in     north first beat of the snapshot
ctx_last        1     in     north last beat of the snapshot
ctx_ready       1     out    north snapshot beat accepted
lvl_valid       1     out    south level beat valid
lvl_data        64    out    south four 16-bit levels
lvl_cand        2     out    south index of the winning candidate
lvl_last        1     out    south last beat of the block
lvl_ready       1     in     south level beat accepted
pt_in_valid     1     in     west  pass-through valid
pt_in_data      512   in     west  pass-through reference pixels
pt_out_valid    1     out    east  pass-through valid, two cycles later
pt_out_data     512   out    east  pass-through data, two cycles later
ring_clk        1     in     north register ring clock
ring_rst_n      1     in     north ring reset, synchronous, active low
ring_shift      1     in     north shift the ring by one bit
ring_update     1     in     north send the ring's sets to the core
ring_in         1     in     north ring serial input
ring_out        1     out    north ring serial output
scan_en         1     in     south scan shift enable
scan_in         16    in     south scan chain inputs
scan_out        16    out    south scan chain outputs
=============== ===== ====== ===== ==========================================

A beat moves on a rising clk edge at which valid and ready are both high.
A sender holds valid and the beat until it moves. The ready outputs do not
depend on the valid inputs.

Residual link
-------------

A block is 8 x LANES beats: candidate 0 rows 0 to 7, then candidate 1, and
so on. Beat bits ``res_data[11 x + 10 : 11 x]`` hold sample r[y][x] of the
row, in two's complement. res_mvbits is read on the row 0 beat of each
candidate, res_slot on the first beat of the block. res_first must be high
on the first beat of the block and res_last on the last, and each must be
low on the other beats. The block takes
the parameter set of its slot as the core holds it in the cycle in which the
first beat moves.

res_ready falls when the residual buffer cannot take two more beats, and
stays low while the core holds no valid parameter sets.

Excluded candidates
~~~~~~~~~~~~~~~~~~~

From release 1.2, res_mvbits = 255 on a candidate's row 0 beat excludes the
candidate. The sender saturates a real motion-vector rate at 254, so a rate
never marks a candidate by chance. The winner is the candidate with the
least total among those that are not excluded, and of equal totals the one
with the lower index. Candidates are thus ranked by the excluded flag, then
by total, then by index. An excluded candidate's levels and total are formed
as for any other candidate, and only the choice changes. A total can
saturate at 2^40 - 1, so a candidate that is not excluded wins over an
excluded one even with a saturated total.

Every block must carry at least one candidate that is not excluded. Where no
fractional position may be coded, the sender substitutes the clamped integer
position. A block whose candidates are all excluded is a sender error with a
defined outcome: the rule applies among all of them, so the least total
wins, ties go to the lower index, and no port marks the block. At three
lanes the absent fourth candidate counts as excluded with a saturated total
and never wins.

Snapshot link
-------------

A snapshot is 16 beats. Beat i holds context bytes 8i to 8i + 7, byte 8i + j
in bits ``8j + 7 : 8j``. ctx_slot is read on the first beat. ctx_first must be
high on beat 0 and ctx_last on beat 15, and each must be low on the other
beats.

Level output
------------

Each block gives 16 beats, in the order in which the blocks arrived. Beat b
holds the levels of scan positions 4b to 4b + 3, position 4b + m in bits
``16m + 15 : 16m``, as 16-bit two's complement. lvl_cand is the winner's
index on every beat of the block, and lvl_last is high on beat 15. lvl_valid
stays high from the first beat of a block until its last beat moves.

With lvl_ready high and its snapshot in place, a lone block whose residual
beats move back to back gives its first level beat about 198 clk cycles
after its first residual beat at three lanes, and about 214 at four lanes.
The number of blocks that the core takes while the output is held is not
part of the interface.

lvl_ready is registered at the port. A cycle in which a beat is waiting
(lvl_valid high) and lvl_ready is low holds the datapath on the next edge,
so that such a cycle costs the datapath exactly one cycle. In a cycle with
lvl_valid low, lvl_ready is not used, and the datapath moves on. The
receiver may therefore wait for lvl_valid before it raises lvl_ready.

Register ring
-------------

The ring is a 344-bit shift register R on ring_clk. On an edge with
ring_shift high, ``R = {ring_in, R[343:1]}``, and ring_out shows R[0]. The
first bit sent therefore ends in R[0] after 344 shifts. Parameter set k is
``R[43k + 42 : 43k]``:

======= ================
Bits    Field
======= ================
15:0    scale
20:16   qshift
26:21   offset
42:27   lambda
======= ================

An edge with ring_update high copies R into the ring's update registers and
starts a transfer to the core. With ring_shift high on the same edge, the
update registers take R as it was before that edge's shift. The update
registers stay unchanged until the core has acknowledged. A ring_update that
comes while a transfer is in flight is held, and the copy is taken from R
when that transfer ends, so R must not be shifted until then. A transfer
takes at most 8 ring_clk cycles, of which the core copy lands about three
clk cycles after the request.

The core copies all eight sets in one clk cycle, whatever the datapath is
doing, so the copy waits neither for a block boundary nor for lvl_ready. A
block whose first beat moves in that cycle or earlier takes the old set, and
a later block the new one. Every block keeps the set that it took for its
rates, levels and total, whatever copy lands while it is in the datapath.

No port shows the copy, so the controller keeps to a time instead. A block
that must take the new set may move its first beat, and R may be shifted
again, 9 ring_clk cycles after the edge with ring_update: 8 for a transfer
that may be in flight and one for the copy that follows.

Ordering rules
--------------

Snapshot slot and block
~~~~~~~~~~~~~~~~~~~~~~~

A snapshot must have moved completely (its ctx_last beat) before the first
beat of the first block that uses its slot. A slot may be rewritten only
after the first level beat of the last block that used it has been accepted,
or after rst_n. The core checks neither rule. A block whose slot has no
complete snapshot waits at the rate unit until it has one, with the datapath
behind it stalled and the links backing up through their ready outputs.

The snapshot memory has one port. Reads for the next block take priority,
and writes wait in a four-beat staging buffer, behind which ctx_ready
falls. A read of a slot waits while a write to that slot is partly done,
and a write to a slot waits while that slot is read, so a block never sees
a mix of two snapshots.

Parameter sets and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~

See the register ring above: the set of a block is fixed by the cycle in
which its first beat moves.

Resets
------

rst_n
~~~~~

rst_n must stay low for at least three clk cycles. On the first edge at
which it is low, res_ready, ctx_ready and lvl_valid fall, so no beat moves
on any later edge of the reset. The datapath resets from a registered copy
one edge later: the residual buffer, transform, lanes, rate unit, snapshot
valid flags, output and the core's copy of the parameter sets clear. A
block or snapshot of which any beat had moved is dropped.

After rst_n rises, each link discards beats until the next beat with its
first flag, and takes the transfer that starts there. A sender that was in
the middle of a transfer loses the rest of it, and a sender that was idle,
or reset at the same time, loses nothing. A transfer whose last beat moved
on the first edge of the reset is dropped with the rest. ctx_ready rises on
the second clk edge at which rst_n is high. The core then asks the ring for
the parameter sets, and res_ready rises once they have landed, if the ring
holds valid sets. That takes at most 8 ring_clk cycles and 4 clk cycles from
the rise of rst_n. The first beat offered in the first cycle with ready high
moves.

rst_n does not act on the pass-through registers, so pt_out equals pt_in
of two cycles before in every cycle. It does not act on the ring.

ring_rst_n
~~~~~~~~~~

ring_rst_n must stay low for at least three ring_clk cycles. ring_shift and
ring_update are ignored while ring_rst_n is low. It clears the shift
register, the flag that marks the update registers valid and a transfer in
flight. The update registers keep their contents, because the core's
synchroniser can still show a request for about three clk cycles after the
reset edge, and a copy in those cycles must see stable sets. The core
therefore keeps the sets it holds, or copies the sets that the ring last
sent, and blocks go on. A ring_update in the first cycle after ring_rst_n
rises starts a transfer of the sets shifted in since.
