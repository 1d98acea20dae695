Clary-FDU specification
=======================

Clary-FDU is the RDOQ-aware fractional motion decision unit of an 8Kp60
HEVC/VVC encoder. For every 8x8 luma block, motion estimation sends the
residuals of its best fractional candidates. The unit transforms each
candidate, chooses rate-distortion optimised quantised levels for it in a
lane of its own, adds the candidate's motion-vector rate, and sends the
levels of the cheapest candidate to the entropy coder. The encoder carries
two instances, which take alternate CTU rows.

The block is one flat ASAP7 partition, clocked at 1.05 GHz (952 ps). The
number of candidate lanes is the top-level parameter ``LANES``, whose
default is the define ``CLARY_FDU_LANES`` (3 when it is not defined). Four
lanes were planned, with about 52,000 placed cells and nine SRAM macros, and
three are accepted, at the same block rate with one candidate fewer. The
released block is built with three lanes and seven macros (see Units and
size). The four-lane derivative is a second sign-off level of the same RTL
(see Four-lane derivative).

Throughput and clock
--------------------

Half the 8Kp60 luma rate is 7680 x 4320 x 60 / 2 = 995 Mpixel/s. At one
pixel per cycle and 5% allowance for stalls the clock is 1.045 GHz, which is
rounded up to 1.05 GHz (952 ps). An 8x8 block has 64 pixels, so the unit
accepts one block every 64 core cycles and every stage of the datapath is
scheduled on that period.

The transform engine computes one 8-point row or column per cycle. One
candidate needs 8 row and 8 column operations, so four candidates need 64
engine cycles, exactly the block period. Each lane decides one coefficient
per cycle, which is again 64 cycles for a block.

Function
--------

Everything in this section is bit-exact. The Python model in ``model/`` is
the executable form of it, and the bench compares the RTL against vectors
that the model writes.

Notation
~~~~~~~~

Integers are unbounded unless a width is given. ``>>`` is an arithmetic
shift right (floor division by a power of two). ``clip16(v)`` limits v to
[-32768, 32767]. ``sat40(v)`` limits v to [0, 2^40 - 1].

Per-block parameters
~~~~~~~~~~~~~~~~~~~~

A block names a slot (0 to 7). The slot selects a context snapshot and a
parameter set. A parameter set has four fields.

========== ===== =====================================================
Field      Bits  Meaning
========== ===== =====================================================
scale      16    quantiser scale, unsigned
qshift     5     quantiser shift less 6, so that the level carries six
                 fractional bits
offset     6     smallest fractional part (in 1/64 of a level) at which
                 the ceiling level is tried
lambda     16    Lagrange multiplier, unsigned, 8 fractional bits, in
                 squared levels per bit
========== ===== =====================================================

Forward transform
~~~~~~~~~~~~~~~~~

The residual of a candidate is r[y][x], 11-bit two's complement, for rows
y and columns x from 0 to 7. The transform is the HEVC 8-point forward core
transform with the Main 10 shifts (4 after the first stage, 9 after the
second). M is the HEVC 8-point matrix::

    M[0] =  64  64  64  64  64  64  64  64
    M[1] =  89  75  50  18 -18 -50 -75 -89
    M[2] =  83  36 -36 -83 -83 -36  36  83
    M[3] =  75 -18 -89 -50  50  89  18 -75
    M[4] =  64 -64 -64  64  64 -64 -64  64
    M[5] =  50 -89  18  75 -75 -18  89 -50
    M[6] =  36 -83  83 -36 -36  83 -83  36
    M[7] =  18 -50  75 -89  89 -75  50 -18

The row pass transforms each residual row, and the column pass each column
of its result::

    t[y][u] = clip16((sum over x of M[u][x] * r[y][x] + 8) >> 4)
    c[v][u] = clip16((sum over y of M[v][y] * t[y][u] + 256) >> 9)

Coefficient c[v][u] sits at horizontal position x = u and vertical
position y = v.

Scan
~~~~

Positions are numbered n = 0 to 63 in the HEVC up-right diagonal scan of an
8x8 block: four 4x4 sub-blocks in diagonal order, and the 16 positions of
each sub-block in diagonal order. Sub-block s = n >> 4 lies at (xS, yS), with
s = 0, 1, 2, 3 at (0,0), (0,1), (1,0), (1,1). Within it, p = n & 15 lies at
(xP, yP)::

    p   :  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
    xP  :  0  0  1  0  1  2  0  1  2  3  1  2  3  2  3  3
    yP  :  0  1  0  2  1  0  3  2  1  0  3  2  1  3  2  3

The coefficient at n is c[4 yS + yP][4 xS + xP]. Lanes decide the
positions in reverse scan, from n = 63 down to n = 0.

Quantiser and distortion
~~~~~~~~~~~~~~~~~~~~~~~~

For a coefficient c, with a = ``abs(c)`` (at most 32768)::

    q   = a * scale
    q6  = min(q >> qshift, 2097087)
    lf  = q6 >> 6                  floor level, at most 32766
    f   = q6 & 63                  fractional part
    lc  = lf + 1                   ceiling level

The candidate levels are 0, lf when lf > 0, and lc when f >= offset.
Distortion is in units of 2^-12 squared levels::

    D(0)  = min(q6 * q6, 2^40 - 1)
    D(lf) = f * f
    D(lc) = (64 - f) * (64 - f)

The chosen level carries the sign of c. A level of zero has no sign.

Context snapshot and rates
~~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot is 128 bytes. Byte i holds a CABAC context state: bits 5:0 are
the probability state index sigma and bit 6 is the most probable symbol.
Bit 7 is ignored. The block uses the 35 contexts of an 8x8 luma block in
bytes 0 to 34, and bytes 35 to 127 are not read.

======== ===================================================
Bytes    Contexts
======== ===================================================
0        significance, DC position
1 to 3   significance, sub-block (0,0), sigCtx 0 to 2
4 to 6   significance, other sub-blocks, sigCtx 0 to 2
7 to 22  greater-1, 4 * ctxSet + greater1Ctx
23 to 26 greater-2, ctxSet
27 to 29 last position x prefix, bins 0-1, 2-3, 4
30 to 32 last position y prefix, bins 0-1, 2-3, 4
33 to 34 coded sub-block flag, csbfCtx
======== ===================================================

The cost of a bin comes from a fixed 128-entry table of fractional bits
with 11 fractional bits, held in 15 bits. For a state sigma, with
alpha = (0.01875 / 0.5)^(1/63) and p = 0.5 * alpha^sigma::

    T_LPS[sigma] = floor(2048 * log2(1 / p) + 0.5)
    T_MPS[sigma] = floor(2048 * log2(1 / (1 - p)) + 0.5)

A bin b coded in context byte i costs F(i, b) = T_MPS[sigma] when b equals
the most probable symbol and T_LPS[sigma] otherwise. The lambda-weighted
rate of a bin is a 24-bit value in the cost unit of 2^-12 squared levels::

    W(i, b) = (lambda * F(i, b)) >> 7

A bypass bin costs B = 16 * lambda, which is the same rule for 2048
fractional bits.

Rate of a level
~~~~~~~~~~~~~~~

The rate of each level is estimated as HEVC residual coding would code it,
with the state below. Each decision prices a significance flag for every
position after the last one, even in a sub-block that ends up uncoded,
because the sub-block's coded flag is not known until its last position.
The candidate total removes those flags again (see Candidate total). The
estimate leaves out two parts of real residual coding: it never infers the
DC significance flag of a coded sub-block, and it has no sign hiding.

Block state, reset at the start of every candidate block:

* ``seen``: a non-zero level has been chosen, so the last position is known
* ``csbf[s]``: sub-block s holds a non-zero level
* ``g1last``: the greater-1 context of the last sub-block that held a
  non-zero level ended at 0 (initially 0)

Sub-block state, set when n & 15 = 15:

* ``ctxSet = (s == 0 ? 0 : 2) + g1last``
* ``c1 = 1``, the greater-1 context, 0 to 3
* ``g1n = 0``, greater-1 flags coded in the sub-block, up to 8
* ``g2 = 0``, a greater-2 flag has been coded in the sub-block
* ``k = 0``, the Rice parameter, 0 to 4

The significance context of position n depends on the coded flags of the
sub-blocks to the right and below, where they exist::

    right = csbf[sub-block (1, yS)] if xS == 0, else 0
    below = csbf[sub-block (xS, 1)] if yS == 0, else 0
    pat   = right + 2 * below

    pat 0: t = 2 if xP + yP == 0, 1 if xP + yP < 3, else 0
    pat 1: t = 2 if yP == 0, 1 if yP == 1, else 0
    pat 2: t = 2 if xP == 0, 1 if xP == 1, else 0
    pat 3: t = 2

    sig = 0 if n == 0, else 1 + t + (3 if s > 0 else 0)

Note that sub-block (0,1) is decided immediately before (0,0), and its coded
flag selects the significance contexts of (0,0).

The cost of level L at position n is C(L) = D(L) + R(L)::

    R(0) = W(sig, 0) if seen, else 0

    R(L) = (W(sig, 1) if seen, else LAST(x, y)) + B + G1 + G2 + B * REM

    g1c  = g1n < 8
    G1   = W(7 + 4 ctxSet + c1, L > 1)                   if g1c, else 0
    G2   = W(23 + ctxSet, L > 2)          if g1c and not g2 and L > 1, else 0
    base = 1 if not g1c, 2 if g2, else 3
    REM  = bits(L - base, k)                             if L >= base, else 0

A comparison such as ``L > 1`` is a bin of 1 or 0. The last-position rate of
(x, y) adds the truncated-unary prefix of each coordinate and its suffix::

    g(v)    = 0, 1, 2, 3, 4, 4, 5, 5      for v = 0 to 7
    P(v, j) = sum over i < g(v) of W(j + (i >> 1), 1)
              + (W(j + (g(v) >> 1), 0) if g(v) < 5, else 0)
              + (B if v >= 4, else 0)
    LAST(x, y) = P(x, 27) + P(y, 30)

``bits(r, k)`` is the length of the HEVC coeff_abs_level_remaining code of
r with Rice parameter k::

    if r < 3 << k:  bits = (r >> k) + 1 + k
    else:           m = r - (3 << k); e = k
                    while m >= (1 << e): m -= 1 << e; e += 1
                    bits = 2 e + 4 - k

Decision of a coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane chooses the candidate level with the least C(L). Of equal costs,
the smaller level is chosen. When the chosen level L is not zero, the state
is updated in this order::

    csbf[s] = 1; seen = 1
    if g1c:
        g1n += 1
        c1 = 0 if L > 1, else c1 + 1 if 0 < c1 < 3, else c1
        if L > 1 and not g2: g2 = 1
    if L >= base (as it was before the update) and L > 3 << k: k = min(k + 1, 4)

After position n with n & 15 = 0, when csbf[s] = 1, g1last = (c1 == 0).
The first non-zero level in reverse scan fixes the last position.

Candidate total
~~~~~~~~~~~~~~~

A candidate's total adds the chosen costs of all 64 positions, the
motion-vector rate and the coded sub-block flags. ``mvbits`` is the
candidate's motion-vector rate in whole bits. Let sl be the sub-block of the
last position. Each sub-block s with 0 < s < sl codes its flag::

    CSBF(s) = W(33 + min(1, right + below), csbf[s])

HEVC sends no significance flag in a sub-block whose coded flag is 0, so a
position n of a sub-block s > 0 with a final csbf[s] of 0 adds only its
distortion. Every level there is zero, so its chosen cost is D(0) + R(0),
and the dropped part is R(0)::

    A(n)  = C(n) - R(0)   if s > 0 and csbf[s] == 0, else C(n)

    total = sat40(sum of A over n + B * mvbits + sum of CSBF(s))

with right and below as for the significance context, from the final flags.
A candidate with no non-zero level has sl undefined and codes no flag, and
its R(0) is 0 at every position.

Decision of the block
~~~~~~~~~~~~~~~~~~~~~

The winner is the candidate with the least total, and of equal totals the
one with the lower index. From release 1.2 a candidate that the sender
excludes ranks below every candidate that it does not exclude, so the order
is (excluded, total, index), a 41-bit key above the index (see the
interface). Its 64 levels are sent in forward scan order, four a beat.

Architecture
------------

Data flow
~~~~~~~~~

A block arrives as 8 x LANES residual beats, one row each, candidate by
candidate. The residual input keeps a buffer of 16 beats. The transform
engine alternates a row operation of candidate k with a column operation of
candidate k-1, so it is busy on every cycle. Two transpose buffers hold the
row results of the candidate in its row pass and of the candidate in its
column pass.

Each column result is written into the coefficient memory of its lane, four
16-bit coefficients a word (word 2u + h holds c[4h .. 4h+3][u], lowest row
in the low bits). A block takes 16 words, and three 16-word regions are used
in rotation, so the transform can write two blocks ahead of the block that
the lanes read. The memory takes one word a cycle, and a column gives two,
so a staging buffer of eight words absorbs the difference during the next
row operation.

When all candidates of a block are in their memories, the lanes start the
block on the same cycle and stay in lockstep for its 64 cycles.

============ =======================================================
Lane stage   Work
============ =======================================================
read         coefficient memory read, word register, coefficient select
quantise     absolute value times scale, shift, floor and ceiling levels
distortion   D of the three candidate levels
rate gather  broadcast rates into costs for each value of the loop state
decide       select by state, sign of cost differences, state update
account      cost accumulation, level packing, level memory write
============ =======================================================

Only the decide stage is a loop. The rate gather stage forms the costs of
the next position for each of the three decisions that the current position
can take, from the state as it stands, so the loop itself holds a select, a
carry-save reduction and the carries of two cost differences. The chosen
cost is added to the total a stage later.

The rate unit reads the snapshot of the next block during the current one
and converts one context a cycle, both bins at once, with two table reads
and two lambda multipliers, into a table of 70 weighted rates. The table
takes 35 cycles and is double-buffered, one bank for the block in the lanes
and one being built. Each cycle the rate unit sends all lanes the values
that the current position can use: the weighted significance rates of the
position for each neighbour pattern, the last-position rate, and at each
sub-block the greater-1, greater-2 and coded-flag rates. The broadcast is
registered where it enters each lane. The block's parameters travel with it,
so the last positions and totals of one block are priced with its own
values while the next block starts.

The rates of sub-blocks 1 and 2 are summed apart from the running total and
join it only if the sub-block turns out coded, which is known 16 cycles
before the block ends. After the last coefficient each lane adds the
motion-vector and coded-flag rates to its total. The decision stage compares the totals and the output
stage streams the winner's 16 level words from its level memory. The lanes
meanwhile write the next block into the other half of their level memories.

Flow control
~~~~~~~~~~~~

The level output ready is registered at the port. A low ready while a level
beat is waiting holds the transform, lanes, rate unit and output stage on
the next edge, so the datapath moves as one unit and a stalled cycle costs
exactly one cycle. The port register takes the ready ORed with the inverse
of lvl_valid, so a low ready with no beat waiting holds nothing. Without
that, a receiver that waits for lvl_valid before it raises its ready would
hold an empty output for good. A two-entry skid buffer at the output takes
the beat in flight when ready falls. The hold reaches the register groups through their clock gates, so
its load is a few hundred gate enables. The port register is copied, one
copy for the transform and one for each lane. Reset forces every hold
enable on, so that the synchronous reset reaches the gated registers while
the ready is low.

The macros are clocked on every edge. On a held cycle the read enables of
the coefficient and level memories are low, and each keeps its read word,
since its write port is separate. The snapshot memory and the rate unit's
table build are not on the hold. Each snapshot word is registered on the
edge after its read, the same edge on which a waiting snapshot write can
first take the port. The memory models make the read word unknown after a write
cycle, so that a design that leans on a held word fails in simulation.

The residual and snapshot links are not held. Their ready outputs are
registered and fall when their buffers cannot take two more beats. The
pass-through bus is never held.

Units and size
~~~~~~~~~~~~~~

============ ========================================== ======= ======
Module       Contents                                   Cells   Flops
============ ========================================== ======= ======
res_in       port registers, 16-beat buffer, framing    3,000   1,800
xform        transform engine, transpose, staging       7,500   2,900
snap_store   snapshot memory, link, arbitration         1,500   400
rate_prep    rate table in two banks, broadcast         7,000   3,700
lane         one candidate, LANES copies                7,000   2,500
decide       totals, winner                             800     200
lvl_out      level memory reads, skid, port             700     200
ring         eight parameter sets, crossing             2,000   1,050
pass_through two register stages of 513 bits            1,600   1,026
============ ========================================== ======= ======

With four lanes the estimate is 52,600 cells, of which 21,300 are flops.
The cell count at the first synthesis decides ``LANES``.

The first synthesis gave 82,100 cells with four lanes, of which each lane
took 13,700, about twice its estimate. Most of the excess is the three
speculative cost sets of the loop and one inverter behind each flop, since
the kit's scan flops have only an inverted output. Three lanes give about
68,400 cells, the nearer figure to 52,000, so ``LANES`` is 3. The block
then has seven macros: two for each lane and the snapshot memory.

Memories
~~~~~~~~

============================ ================== ============== ==============
Instance                     Macro              Organisation   Use
============================ ================== ============== ==============
u_lane[k].u_core.u_coef_mem  fakeregfile_64x64  64 x 64, 1R1W  coefficients
u_lane[k].u_core.u_level_mem fakeregfile_64x64  64 x 64, 1R1W  chosen levels
u_snap_store.u_snap_mem      fakeram7_128x64    128 x 64, 1RW  snapshots
============================ ================== ============== ==============

Every macro sits behind a wrapper, which holds the behavioural model used in
simulation. The snapshot memory has one port, so reads for the next block
take priority and snapshot writes wait in a four-beat staging buffer. The
macro timing views are typical only and carry a 10% derate at sign-off, so
figures that rest on them are estimates.

Timing budget
-------------

Setup is judged at SS (0.63 V, 100 C) with 30 ps of uncertainty and 5%
derate on cells and nets. Hold is judged at SS and FF with 8 ps.

======================================== ==========================
Path                                     Budget
======================================== ==========================
residual input to its port register      952 - 380 - 30 = 542 ps
snapshot input to its port register      952 - 475 - 30 = 447 ps
lvl_ready to its port registers and skid 952 - 430 - 30 = 492 ps
registered outputs                       952 - 380 - 30 = 542 ps
pass-through west port to stage 1        952 - 520 - 30 = 402 ps
pass-through stage 2 to east port        952 - 430 - 30 = 492 ps
pass-through stage 1 to stage 2          one cycle over about 230 um
                                         (250 um at four lanes)
ring ports on ring_clk                   10 - 4 = 6 ns less uncertainty
======================================== ==========================

Placed timing at the slow corner must come within about 5% of the period
(48 ps) before routing starts.

Clocks, resets and modes
------------------------

======== ======== =========================== ==========================
Clock    Port     Period                      Domain
======== ======== =========================== ==========================
clk      clk      952 ps (func), 5 ns (shift) datapath, memories, ports
ring_clk ring_clk 10 ns (func), 5 ns (shift)  register ring
======== ======== =========================== ==========================

The two clocks are asynchronous. ring_clk may run at 100 MHz or slower,
because the ring's rules count its cycles. The parameter-set handshake needs
clk more than three times as fast as ring_clk. The acknowledge follows the
request by at most three clk cycles (two synchroniser stages and the
acknowledge register), when it rises and when it falls. When that is less
than one ring_clk cycle, the ring's synchroniser takes each change of the
acknowledge on the first or second ring_clk edge after the edge that caused
it, and shows it one edge later. The request then falls by edge 4 of a
transfer, and the acknowledge is seen low after edge 7, so the next transfer
can start on edge 8, which is the 8-cycle bound of the interface. With clk
as slow as ring_clk, the acknowledge takes up to three ring_clk cycles each
way and the bound fails. clk at 952 ps against ring_clk at 10 to 20 ns gives
a ratio of 10 to 21.

Both resets are synchronous and active low, and each acts on its own domain
alone. A reset must last at least three cycles of its clock. The interface
describes what each reset does at the ports.

====== ====================== ======= =========================
Mode   Clocks                 scan_en Purpose
====== ====================== ======= =========================
func   clk 952 ps, ring 10 ns 0       mission timing
shift  both at 5 ns           1       scan shift at 200 MHz
====== ====================== ======= =========================

Clock gates are ASAP7 ICG cells behind a wrapper, with the test enable on
scan_en. The two-flop synchronisers of the ring crossing are behind a
wrapper too.

Floorplan
---------

The die is a rectangle of about 2:1, long side east-west, with 52% of the
core filled by cells and macros at the start. Each coefficient macro is on
the north edge above its lane and each level macro on the south edge below
it, lane 0 in the west, flush with the core edge. Every signal pin of both
macro types is on one edge in M4, so the macros are mirrored, never turned:
a turn by 90 degrees would stand their M4 supply bars upright. The pins of
the lanes west of the centre face east and those east of it face west,
each towards the middle of its own lane, and every pin side keeps a 4 um
channel clear of macros for hold buffers. The coefficient macros hug the
outer side of their lanes, which leaves the north centre free, and the
snapshot macro stands a channel west of the easternmost coefficient macro,
below the snapshot pins. The residual pins are at the north centre, the
level pins at the south centre.

The pass-through registers are in two fenced columns, stage 1 along the
west edge and stage 2 along the east edge, with pins spread over the full
height in bit order. The bus crosses on M6.

The logic between the fences is placed freely. The lanes do not keep to
columns, and the transform lies along the west edge. The table gives the
median position of each unit's cells at placement, in um from the south-west
corner, with the span of the middle 80% of its cells in x (runs R17 and R18).

============== ============================== ==============================
Unit           Three lanes (238 x 122 um die) Four lanes (258 x 133 um die)
============== ============================== ==============================
lane 0         (81, 56), x 55 to 129          (86, 78), x 62 to 122
lane 1         (107, 35), x 71 to 136         (94, 46), x 62 to 122
lane 2         (183, 57), x 156 to 206        (179, 37), x 154 to 199
lane 3                                        (209, 64), x 169 to 229
transform      (31, 65), x 13 to 51           (27, 64), x 11 to 45
rate unit      (186, 72), x 116 to 224        (199, 84), x 136 to 244
residual input (66, 101), x 54 to 158         (55, 114), x 46 to 132
snapshot       (192, 101), x 185 to 203       (208, 116), x 201 to 219
decision       (106, 15), x 88 to 133         (123, 20), x 121 to 129
level output   (111, 6), x 97 to 136          (133, 6), x 122 to 147
ring           (159, 111), x 139 to 176       (131, 123), x 107 to 154
============== ============================== ==============================

The transform is tied to the residual input by about 1,560 nets and to
little else. Its coefficient write bus reaches the memory of every lane, so
it costs about the same from anywhere between the outer memories, and the
two units settle on the free west side. The rate unit sits north-east,
next to the snapshot macro that it reads, and the about 880 broadcast nets
that reach every lane draw the lanes around it rather than into columns.

Region guides that hold each lane to its column and the transform and rate
unit to the north centre (``FLOW_UNIT_GUIDES=1``, run R18) were measured at
global route against free placement on both levels:

============================== ============= ============= ============= =============
Figure at global route         3 lanes free  3 lanes       4 lanes free  4 lanes
                                             guided                      guided
============================== ============= ============= ============= =============
routed wire (um)               822,905       995,962       967,305       1,136,976
gcell edges over capacity      454           729           152           703
setup WNS at SS (ps)           +10.5         +10.7         +10.9         +10.9
hold WNS at FF (ps)            +4.9          +5.1          +5.1          +4.6
hold buffers                   2,232         2,152         2,536         2,639
power at SS, default activity  191 mW        199 mW        230 mW        220 mW
============================== ============= ============= ============= =============

Guided placement meets timing as well but costs 21% (three lanes) and 18%
(four lanes) more wire and several times the overflowing edges, about 60%
of the extra wire being the broadcast, which must then span every lane
column. Placement is therefore left free. The floorplan fixes the macros,
pins and pass-through columns, and the block-start broadcast is registered
at each lane's entry wherever the lane lands.

Signals use M1 to M7. The power grid is M1 and M2 rails under M8 horizontal
and M9 vertical straps, joined by via stacks, and the block's supply pins
are the M9 straps. Static drop stays within 2% of 0.63 V on each rail at
the slow corner, with 1.2 mW for each 64x64 macro and 1.5 mW for the
128x64.

Each memory draws about 11 mA at SS with its own power and the figure
above, more than the cell rows near it, so the drop report called for lower
straps there. Every memory gets M5 straps across its M4 supply bars and
M8 bars joined to the M9 straps above it. The M9 straps are 1.6 um wide
and alternate between VDD and VSS every 5 um, so a 64x64 macro (8.36 um
wide) holds two whole neighbouring straps, one of each net, only where its
west edge lies within 1.76 um below a strap edge. The floorplan therefore
moves each memory from its planned x to the nearest position where it is
centred on two straps (0.88 um to spare on each side), towards its lane
where it hugs a lane edge, and the power grid stage lists the whole straps
over every memory and stops if a rail has none. The rule serves any lane
count with one strap pattern, which a strap offset chosen for the memories
could not do at four lanes, and moves no memory by more than 2.5 um. The via
stacks keep to four columns or rows at a 114 nm cut pitch, because wider
stacks break the M6 and M7 width rules and the V6 spacing rule.

Synthesis and placement keep flops and clock gates LVT. Repair from the
clock tree onward may swap any cell to SLVT, flops and clock gates included,
within the specification's limit of 32% of the cells. The release layouts
of run R28 hold 370 SLVT flops of 19,278 and 98 SLVT clock gates of 147 at
three lanes, and 751 of 21,650 and 104 of 154 at four lanes. Every clock
buffer is LVT.

Clock tree
----------

The clk tree starts at the north centre pin. Macro clock pins join the
register tree after it is built, so that their hold stays small. The
ring_clk tree is small and local to the ring logic near the north-west
pins.

Design for test
---------------

There are 16 scan chains in shift mode. Chains 0 to 14 hold the clk flops
and chain 15 the ring_clk flops, so no chain crosses a clock. ASAP7 scan
flops have only an inverted output, so the chains invert. No chain ends on
the first stage of a synchroniser. The scan ports are declared in the RTL
with the outputs tied low, and are connected when the chains are stitched.

Four-lane derivative
--------------------

The derivative ``clary_fdu_l4`` is the planned configuration: the same RTL
with ``CLARY_FDU_LANES`` defined as 4, four candidates a block and nine
macros, at the same clock, modes, port budgets, edges, layers, drop limit,
SLVT share and throughput. Its design description and bench take the define,
and the bench reads the four-candidate vectors of ``tests/cases/l4``. The
floorplan, grid and flow scripts find lanes, macros and pins by query and
serve both levels unchanged.

============================== ============================ ============================
Item                           Three lanes (release 1.0)    Four lanes (derivative)
============================== ============================ ============================
sign-off level                 clary_fdu                    clary_fdu_l4
macros                         3 + 3 regfile 64x64,         4 + 4 regfile 64x64,
                               1 ram 128x64                 1 ram 128x64
residual beats a block         24                           32
synthesised cells              67,214                       80,596
cell area at scan-flop size    12,468.7 um2                 14,514.3 um2
macro area                     1,765.6 um2                  2,233.8 um2
core                           234.04 x 117.72 um           253.85 x 128.52 um
die                            238.36 x 122.04 um           258.17 x 132.84 um
                               (29,089 um2)                 (34,296 um2)
utilisation at the floorplan   52.1%                        51.8%
============================== ============================ ============================

The outline follows from the first synthesis as for three lanes. The core
height is the square root of half the cell and macro area at 52%, rounded up
to whole rows and then raised by whole rows until the pins of the north
macros fall on M4 tracks (six rows at four lanes, two at three). The width
is twice the first height, rounded to sites, and a 2.16 um margin surrounds
the core. The four-lane synthesis has 0.180 um2 a cell at scan-flop size.
The same rule at 51% and 53% gives dies of about 34,800 and 33,500 um2,
which is the range of the outline goal for the derivative's limits.

With four candidates the transform engine has no idle slot. The column pass
of a candidate runs interleaved with the row pass of the next, so a row
result has eight slots to reach the transpose buffer. The four-lane
workload shows blocks 64.0 cycles apart with the transform busy on every
cycle.

The transform and the lanes now both take 64 cycles a block, which leaves
the coefficient regions a fixed margin. The first column word of a block
claims its region, and the region stays in use for 173 cycles: 65 until
the last coefficients of the block are written, 44 while the rate unit
builds its table, and 64 in the lanes. Before the transform claims the same
region again it must write two more blocks, which takes at least 128 cycles
after the block's last word, so the region is free 19 cycles before it is
needed. The margin does not depend on the input timing, because the
transform never takes a block in fewer than 64 cycles and the lanes start
each block 44 cycles after its last coefficient write once its snapshot is
complete. A low lvl_ready with a beat waiting holds the transform and the
lanes on the same cycles, and the table build, which is not held, can only
finish earlier. Under the interface's ordering rules the transform
therefore never waits for a region at four lanes.

A block whose snapshot is late is the exception. The interface lets such a
block wait at the rate unit until its slot is complete, while the blocks
behind it keep arriving. The late block and the next two then hold all
three regions, and the transform must wait with the third block behind it.
The bench run ``reuse`` sends four snapshots late at four lanes, and the
transform waits for 167 to 513 cycles in each trial while every level
still matches the model. Assertions in the RTL fail any coefficient write
into a region that a lane still reads or holds for a queued block.

The broadcast of the rate unit now reaches four lanes, whose entries lie up
to about 130 um from the rate unit. Each lane registers the broadcast where
it enters, so the hop is a single wire of the cycle in every case.

Release 1.2: candidate exclusion
--------------------------------

Release 1.2 lets the sender exclude a candidate with res_mvbits = 255 on
its row 0 beat (see the interface). The change is made as an ECO on the
routed layouts of both release levels, whose sources stay locked at release
1.1. The RTL, model, bench and vector changes are a patch series in
``eco/``, which make applies to a copy of the sources in the build folder.

Each lane forms the flag where its read stage loads the mv_bits register
at block start (``a_valid`` and ``a_n`` = 63), as ``seq_mvbits`` = 255. The
lanes take blocks back to back, so the flag must travel with its block: the
loop stage copies it with the half flag (``h_valid`` and ``h_n`` = 63), and
the account stage copies it again where the half flag enters the tail
(``i_valid`` and ``i_n`` = 0). That copy holds from the block's tail until
the next block's, 64 advancing cycles later, and leaves the lane beside the
total.

The decision orders candidates by the 41-bit key (excluded, total), then by
index. The key is split across the decision's two stages. The compares of
the totals keep their stage, since they set the clock there (20 ps of setup
slack at three lanes), and the select stage, one cycle later, ranks each
compared pair by its flags first. Every stage advances on the same enable,
so the flags still belong to the compared block there. A missing fourth
lane counts as excluded with a saturated total.

At three lanes the missing lane's three compare registers never load a 1,
but they are kept, so the select stage keys them too (a flag and a compare,
one gate each). The change adds three flip-flops a lane and none to the
decision stage, and it changes no port, memory, transform, rate unit or
output stage. A lane's share is 18 gates: three for the mark, four for
each of the three load conditions and one load gate a flag.

============================== ==================== ====================
Item                           Three lanes          Four lanes
============================== ==================== ====================
ECO level                      clary_fdu_eco        clary_fdu_l4_eco
flip-flops added               9                    12
gates added                    62                   81
release cells moved or removed 0                    0
nets given new pins            190                  247
fillers replaced               348                  470
fillers placed in the gaps     36                   58
router slack at SS, release    +13.9 ps             +23.1 ps
router slack at SS, ECO        +13.8 ps             +23.1 ps
============================== ==================== ====================

ECO
~~~

``eco/eco.tcl`` serves both levels. It finds the lanes, registers and clock
gates of the routed release database by query, and saves a database after
each step:

1. Netlist. For each lane it builds the three load conditions from the
   complemented outputs of the condition registers (OR, AND and NOR gates),
   and a load gate (AOI22) and scan flip-flop for each flag. The select
   stage's inputs move from each compare register to a majority gate of the
   register and the two flags, or to an OR gate of the register and one
   flag where the first lane is the missing one. Scan flops have only QN, and synthesis keeps
   every register's polarity, so QN is the complement of a register's value.
2. Clocks and chains. Each new flip-flop takes the clock net of the release
   register of its stage with the same load condition (``mv_bits``,
   ``i_half``, and ``t_half`` in lane 0, where the other lanes keep only
   the total at the tail). The script traces that net back through the
   tree to its clock gate and stops unless it is the stage's own gate. The
   flip-flop enters the scan chain just ahead of that register, so every
   chain stays on one clock and the 16 chains keep their ports.
3. Placement. Each cell goes to the nearest room in a row that only LVT
   fillers take, flip-flops beside their reference register and gates at
   the centre of their placed connections. Fillers come out only under the
   new cells' sites, and the gaps are filled again; no release cell moves.
4. Routing. Wires of the nets whose pins changed are removed and routed
   again in an incremental global route and a detailed route that keeps
   every other wire.
5. Repair. The ends of the change are judged against the release's hold
   margins by class (9 ps at data pins, 7.5 ps at scan inputs). A short
   end gets a delay cell where setup has room. Neither level needed one.

The final stage, the GDS merge and the views then run as for the release
levels.

Ring crossing repair
--------------------

The core answers every request of the ring, in reset too, so that a transfer
ends within its bound whatever rst_n does. The request synchroniser has no
reset, and the acknowledge register takes the synchronised request on every
clk edge. Only the copy of the sets, their valid flag and need wait for
rst_q_n. After rst_n rises the core asks for the sets through need, as
before. A request that powers up high reaches the acknowledge on the third
clk edge of the minimum reset, while rst_q_n is still low, so the core never
takes it for a transfer.

The change is patch 05 of the series, and the ECO's netlist step makes it
with one cell at each level. The gate ahead of each synchroniser stage and
of the acknowledge is an AND2 with rst_q_n or a NOR2 with its complement, as
synthesis mapped it, and its reset input moves to its other input, which
leaves the gate passing that input. An AND2 of the old enable and rst_q_n
drives the enable of the copy's clock gate. The three registers keep their
release names in the layout, and the proof of the final netlist reads them
under the names that synthesis now gives them.
