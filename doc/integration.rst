Clary-FDU integration notes
===========================

Clary-FDU is delivered as a hard block for the encoder's top level. This
note gives what the top must provide and what it can expect. The port
list, beat formats and reset behaviour are in the interface document.

Views
-----

===================== ===============================================
View                  Use
===================== ===============================================
GDS                   merged layout with the kit's cells
LEF                   abstract with pins, obstructions and M9 supply
Liberty               timing view at SS and at FF, one file each
netlist               scan-inserted, flat
SDC                   func and shift, in ps and fF
SPEF                  extracted parasitics of the routed block
===================== ===============================================

The timing views are written one corner at a time, from constraints without
the port driving cells, so that each view holds its own corner's
clock-to-output and the clock port's driver is not counted twice.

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

clk and ring_clk are asynchronous to each other. Each reset is synchronous
to its own clock and must be held low for at least three of its cycles.
The senders on the residual and snapshot links mark the first beat of each
transfer (res_first, ctx_first) as well as the last. After rst_n the block
discards beats until the next first beat, so a sender that leaves reset
with the block, or was idle, starts with a real transfer, and a sender that
is not reset with the block completes its current transfer, whose beats the
block discards.

The entropy coder may hold lvl_ready low until it sees lvl_valid. A low
lvl_ready holds the block only while a level beat is waiting.

A new parameter set is taken by blocks whose first beat moves at least 9
ring_clk cycles after the ring_clk edge with ring_update, and R may be
shifted again from then on. The block reports no acknowledge, so the
encoder's controller keeps to that time.

After rst_n the block asks the ring for the parameter sets, and res_ready
stays low until they have landed. The ring must therefore hold valid sets,
loaded with ring_shift and ring_update, before residual traffic can start.
Every snapshot slot that a block names must be written again after rst_n.

Scan
----

Sixteen chains, scan_in[i] to scan_out[i], shift on scan_en at 200 MHz.
Chains 0 to 14 hold clk flops and shift on clk, and chain 15 holds the
ring_clk flops and shifts on ring_clk. The scan flops have only an
inverted output, so a chain inverts once for each flop, and a pattern must
allow for the chain's length. The layout log of scan stitching lists each
chain's length and last flop.

Power
-----

The supply pins are the M9 straps, VDD and VSS. The static drop limit of the
specification, 2% of 0.63 V, is for the block alone at its own pins. A top
that adds its own drop must share the budget between the levels.

Pass-through
------------

pt_in_* enter on the west edge and pt_out_* leave on the east edge, in bit
order over the full height. The two register stages sit at the edges, so
the bus crosses the block in one cycle between them, and the top sees a
register at each port.
