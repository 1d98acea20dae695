Clary-FDU integration notes
===========================

Clary-FDU is delivered as a hard block for the encoder's top level. This
note gives what the top must provide and what it can expect. The port
list, beat formats and reset behaviour are in the interface document.

Views
-----

``make handoff`` collects the views of the final layout in
``build/handoff/`` once ``make signoff`` has written it. It only reads the
final database and the views beside it, and it stops with the name of any
file that is missing instead of running the flow again. With
``LEVEL=clary_fdu_l4`` it collects the views of the four-lane derivative in
``build/l4/handoff/`` under the same names (see Four-lane derivative).

========================== ====================================================
File                       Contents
========================== ====================================================
``clary_fdu.gds``          merged layout with the kit's cells, the memories as
                           black boxes
``clary_fdu.lef``          abstract of the block
``clary_fdu_SS.lib``       timing view of the functional mode at SS
``clary_fdu_FF.lib``       timing view of the functional mode at FF
``clary_fdu.v``            flat scan-inserted netlist, without fill and tap
                           cells
``clary_fdu.spef``         parasitics of the routed block, for every corner
``clary_fdu_func.sdc``     func constraints, every value resolved, in ps and fF
``clary_fdu_shift.sdc``    shift constraints, written the same way
``timing/``                setup and hold paths at SS and FF in each mode
``scan_chains.csv``        ports, clock, length and inversion of each chain
``MANIFEST.csv``           each file with its origin, corner, mode and SHA-256
========================== ====================================================

The abstract has the signal pins on M5 at the north and south edges and on
M6 at the west and east edges, as the floorplan places them. M1 to M7 and
the threshold implant layers are obstructed over the whole die. M8 is
obstructed only where the block has M8 metal: the supply straps, the bars
over the memories and the pads of the via stacks under the M9 straps. The
pads of one rail row lie one M9 pitch apart and are joined into a single
bar, which takes from the top only pieces of track shorter than that pitch.
The M8 obstruction thus has 1,348 rectangles and covers 15.6% of the die
at three lanes, and 1,591 rectangles and 15.8% at four (run R23). It is an
obstruction rather than part of the supply pins, since the joined rows are
not metal throughout and the top connects to the supply on M9. VDD and VSS
are pins on the M9 straps, and M9 is left open so that the top can reach
them. The hand-off check requires every M8 and M9 supply shape of the DEF,
vias included, to lie inside the M8 obstruction or a supply pin, and the M8
obstruction to cover at most a quarter of the die.

The timing views are written one corner at a time, from constraints without
the port driving cells, so that each view holds its own corner's
clock-to-output and the clock port's driver is not counted twice. Each
states its corner's nominal conditions, 0.63 V and 100 C at SS and 0.77 V
and 0 C at FF, as the kit's libraries do.

The views have limits that a top must allow for. The Liberty views model
the functional mode only, with scan_en low, and a top that times shift
mode must use the netlist, the SPEF and the shift SDC. The memories' own
timing and power views are typical only and carry a 10% derate here, so
every figure that rests on them (paths into and out of the memories, the
power and the static drop) is an estimate.

The project's constraints place the port budgets at the mean clock arrival
through a procedure of the sign-off setup. Each mode is therefore read on
the final database with its parasitics at SS and FF together and written
out again, and every port delay of the hand-off SDC names its clock and a
reference pin, the register clock pin nearest the mean at both corners.
The driving cells name the SS buffer library, which a session at FF must
read as well. The comments of the exceptions are not carried over.

The SPEF is the router's single extraction with the kit's rule file
(``rcx_patterns.rules``), and it serves SS, TT and FF alike, because ASAP7
has one set of rules. Sign-off extracts the layout again with another
extractor, the same rules and its own via resistances, and finds less wire
capacitance, so the slacks of the hand-off reports differ from its own by a
few picoseconds. The reports list the three worst paths of each path group:
clk, ring_clk, the crossings under set_max_delay (path delay), inputs and
outputs.

Every view is read once by the tool that takes it, and kept only if it
loads. The LEF and the Liberty files are read in a fresh timing session and
compared with the pins and die of the DEF, and the GDS is read in KLayout,
where its top cell and bounding box must match the DEF. Each SDC is read
alone with the hand-off netlist and SPEF, without a warning, and must give
every port the same arrival and required times at SS and FF as the
project's constraints. The netlist must hold as many lanes as the level
names, three for ``clary_fdu`` and four for ``clary_fdu_l4``, so that the
layout of one level is not handed off as the other. The logs are in
``build/handoff/checks/``, and ``make handoff-bad`` shows each check failing
on a broken copy of its view, and the lane check failing when the netlist is
read as the other level.

Port conditions
---------------

The block's timing assumes a BUFx4 (LVT) driver on every input and 4 fF on
every output. The port budgets are counted from the mean clock arrival at
the block's registers, so the top must balance its own tree to the block's
insertion delay, which the Liberty view carries.

========== ============== ===============
Ports      Input delay    Output delay
========== ============== ===============
res_*      380 ps         380 ps (ready)
ctx_*      475 ps         380 ps (ready)
lvl_*      430 ps (ready) 380 ps
pt_in_*    520 ps
pt_out_*                  430 ps
ring_*     4 ns on ring   4 ns on ring
========== ============== ===============

In shift mode every port has 1 ns of the 5 ns period on each side.

Clocks and resets
-----------------

clk and ring_clk are asynchronous to each other. The parameter sets cross
from the ring to the core by a four-phase handshake: the request and the
acknowledge each pass a two-flop synchroniser, and the core copies the
update registers, which hold still from the request until the
acknowledge. The constraints bound each crossing path with a maximum
delay and leave hold unchecked on it, so the top has nothing to time
between the two clocks.

Each reset is synchronous to its own clock and must be held low for at
least three of its cycles. The resets may come in either order. The ring
must hold valid sets, loaded with ring_shift and ring_update after
ring_rst_n, before residual traffic can start after rst_n.
The senders on the residual and snapshot links mark the first beat of each
transfer (res_first, ctx_first) as well as the last. After rst_n the block
discards beats until the next first beat, so a sender that leaves reset
with the block, or was idle, starts with a real transfer, and a sender that
is not reset with the block completes its current transfer, whose beats the
block discards.

The entropy coder may hold lvl_ready low until it sees lvl_valid. A low
lvl_ready holds the block only while a level beat is waiting.

No output shows rst_n, and the level link has no first-beat flag. The senders
and the entropy coder learn of rst_n from the controller that drives it.
The entropy coder drops a block whose lvl_last it has not received when
rst_n falls.

A new parameter set is taken by blocks whose first beat moves at least 9
ring_clk cycles after the ring_clk edge with ring_update, and R may be
shifted again from then on. The block reports no acknowledge, so the
encoder's controller keeps to that time.

After rst_n the block asks the ring for the parameter sets, and res_ready
stays low until they have landed. The ring must therefore hold valid sets,
loaded with ring_shift and ring_update, before residual traffic can start.
Every snapshot slot that a block names must be written again after rst_n.

Link rules that the block does not check
----------------------------------------

The block trusts its senders and the encoder's controller on the
following rules. A break is not reported, and the blocks concerned come
out with wrong levels or are lost.

* Every transfer on the residual and snapshot links starts with a beat
  that has res_first or ctx_first high and ends with a beat that has
  res_last or ctx_last high.
* A snapshot has moved completely before the first beat of the first block
  that uses its slot, and a slot is rewritten only after the first level
  beat of the last block that used it has been accepted, or after rst_n.
* A block that must take a new parameter set moves its first beat at least
  9 ring_clk cycles after the edge with ring_update, and R is not shifted
  again before then.
* lvl_ready does not wait for lvl_valid through logic that lvl_valid
  itself needs. Either order of the two is allowed, because a low
  lvl_ready only holds a beat that is already waiting.
* From release 1.2, every block carries at least one candidate that is
  not excluded. A block with all candidates excluded still gives a winner
  (the least total), and nothing at the ports marks it.

Sender changes for release 1.2
------------------------------

Release 1.2 takes res_mvbits = 255 on a candidate's row 0 beat as the
mark of an excluded candidate, so the sender must change in two places:

* A candidate's motion-vector rate is sent saturated at 254 bits. A real
  rate is far below that, so this only guards against a value that would
  otherwise read as the mark.
* A fractional position that must not be coded (its interpolation window
  leaves a motion-constrained tile set or subpicture, or it clamps to the
  same samples as another position) is sent with res_mvbits = 255. Where
  no fractional position of a block may be coded, the sender puts the
  clamped integer position in one candidate, not excluded.

Ports, pins, pin order, outline and supply straps are those of release
1.1, and the block of release 1.2 drops into a top built for 1.1. Its
views come from the ECO levels (``make handoff LEVEL=clary_fdu_eco`` or
``LEVEL=clary_fdu_l4_eco``, into ``build/eco/handoff`` and
``build/l4_eco/handoff``), so a top takes its timing views and parasitics
again. Each scan chain that holds a new flag register is longer by that
register, so a top must take the chain lengths and parities from the new
``scan_chains.csv``.

Scan
----

Sixteen chains, scan_in[i] to scan_out[i], shift while scan_en is high,
at up to 200 MHz on both clocks. Chains 0 to 14 hold the clk flops and
shift on clk, and chain 15 holds the ring_clk flops and shifts on
ring_clk. scan_en must be low in mission mode, and the functional timing
views assume it. The scan flops have only an inverted output, so a chain
inverts once for each flop, and a pattern must allow for the chain's
length. ``scan_chains.csv`` gives each chain's ports, clock, length and
parity, as the shift check of the final netlist traced them. Each chain
walks the flops of one clock net before the next, so few links cross
between clock-gate subtrees.

Power
-----

The supply pins are the M9 straps, VDD and VSS. The static drop limit of the
specification, 2% of 0.63 V, is for the block alone at its own pins. A top
that adds its own drop must share the budget between the levels.

The power figures of the release run R23 (76.7 mW at three lanes and 96.1
mW at four, at SS on the workload) and the drop analysis use the same power
for every instance. For a memory that
is the internal power of its typical-only Liberty view at the workload's
activity, plus the specification's allowance of 1.2 mW for each 64x64
memory and 1.5 mW for the 128x64. Each 64x64 level or coefficient memory
therefore counts for about 7.0 mW (5.8 mW from the view and 1.2 mW
added), or about 11 mA at 0.63 V, and the 128x64 snapshot memory for
about 4.5 mW (3.0 and 1.5). The 1.2 and 1.5 mW figures are not the
memories' whole power. Because the memory views are typical only, the
power and the drop are estimates.

Pass-through
------------

pt_in_* enter on the west edge and pt_out_* leave on the east edge, in bit
order over the full height. The bus has two register stages, one at each
edge, so pt_out carries pt_in of two clk cycles before, and the bus
crosses the block in one cycle between the stages. The top sees a
register at each port. rst_n does not act on these registers.

Four-lane derivative
--------------------

The derivative ``clary_fdu_l4`` has four lanes and nine memories and is
signed off with release 1.1. Its figures here come from the release run,
R23. ``make handoff LEVEL=clary_fdu_l4`` writes its views into
``build/l4/handoff/`` with the same file names, the same top cell
``clary_fdu`` and the same checks as the three-lane level, so a top that
holds both levels must rename one of them.

The port list and every port width are those of the three-lane level, as
the two levels' netlists show (1,310 signal ports and the two supply
pins). The lane count changes only what the links carry.

=============== ============================ ============================
Port            Three lanes                  Four lanes
=============== ============================ ============================
res_*           24 beats a block             32 beats a block
res_mvbits      read on beats 0, 8 and 16    read on beats 0, 8, 16 and 24
lvl_cand        0 to 2                       0 to 3
=============== ============================ ============================

A block still leaves every 64 cycles of clk, so a residual beat moves in
half of the cycles, against three eighths at three lanes.

The groups of pins keep their edges, layers and order, but every position
moves with the outline, so a top laid out for three lanes must take the
pins again from the abstract. The die is 258.174 x 132.84 um (34,296 um2),
with its origin at the south-west corner. Positions are those of the pin
centres along the edge. Every signal pin is a 0.024 x 0.3 um shape on M5
or a 0.3 x 0.032 um shape on M6.

====== ===== ===================================== ========================= ============
Edge   Layer Pins                                  Position (um)             Pitch (um)
====== ===== ===================================== ========================= ============
north  M5    rst_n, ring_*                         x 39.08 to 40.24          0.192
north  M5    res_*                                 x 108.40 to 127.98        0.192
north  M5    clk                                   x 129.08
north  M5    ctx_*                                 x 218.94 to 232.38        0.192
south  M5    scan_en, scan_in                      x 66.40 to 72.54          0.384
south  M5    lvl_*                                 x 122.56 to 135.61        0.192
south  M5    scan_out                              x 185.82 to 191.58        0.384
west   M6    pt_in_data[0] to [511], pt_in_valid   y 3.152 to 129.680        0.256
east   M6    pt_out_data[0] to [511], pt_out_valid y 3.152 to 129.680        0.256
====== ===== ===================================== ========================= ============

On the west and east edges one step in about seven is 0.192 um instead of
0.256 um, and bit 0 is at the south end. VDD and VSS are M9 straps 1.6 um
wide over the height of the core, each net every 10 um. The west edges of
the VSS straps are at x = 2.78 + 10k um, each VDD strap lies 5 um east of a
VSS strap, and each rail has 26 pin shapes. Every memory lies under a whole
strap of each rail.

The scan ports and clocks are those of the three-lane level, and the
chains are longer. ``scan_chains.csv`` gives the lengths.

========= ========= ========================== ==========================
Chains    Clock     Three lanes                Four lanes
========= ========= ========================== ==========================
0 to 14   clk       1,239 flops, 1,237 in      1,397 flops each
                    chain 14
15        ring_clk  695 flops                  695 flops
========= ========= ========================== ==========================

Power at SS on the workload is 96.1 mW, of which the nine memories take
60.4 mW. It is an estimate made in the same way as at three lanes, from the
memories' typical-only views and the specification's allowance for each
memory.

================================ ========================== ==========================
Figure (R23)                     Three lanes                Four lanes
================================ ========================== ==========================
setup, func, SS / TT / FF        +18.7 / +219 / +268 ps     +31.1 / +212 / +281 ps
hold, func, SS / TT / FF         +19.7 / +12.3 / +6.8 ps    +16.8 / +10.7 / +6.1 ps
hold at the input ports, SS / FF +20.1 / +8.9 ps            +16.9 / +6.6 ps
shift mode, 5 ns, setup at SS    +3.54 ns                   +3.13 ns
static drop, VDD                 0.73% (4.6 mV)             1.02% (6.4 mV)
static drop, VSS                 1.15% (7.3 mV)             1.00% (6.3 mV)
================================ ========================== ==========================

The hold at the input ports is from the hand-off reports, which use the
router's extraction, and the other figures are from sign-off. The drop
limit is 12.6 mV on each rail, so the block leaves 5.3 mV at three lanes
and 6.2 mV at four for the top. The worst VDD cell at four lanes is a slew
buffer at the north-west corner, and the worst VSS cell a clock buffer in
lane 2. At three lanes both are memory clock buffers in lane 2.
