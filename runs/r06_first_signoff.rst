R06 first full sign-off run
===========================

The sign-off command ran in full on the routed layout of R05, in func and
shift, at SS, TT and FF, with parasitics extracted from the layout. Every
check passed but the static drop.

=========== ======================================================
Check       Result
=========== ======================================================
slack       pass in both modes at every corner (table below)
clocks      pass: built trees, clock-pin slew, port register skew
electrical  pass: slew, capacitance, port buffers
sdc         pass: budgets, derates, drivers and loads
constrained pass, exceptions have reasons and match paths
crossings   pass: three synchronisers and the qualified copy
equiv       pass: final netlist against the synthesised one
gatesim     pass: every bench run on both netlists, four starts each
bench       pass: twelve runs, block_cycles 64
coverage    pass: 98.9% of lines, 98.5% of branches
mutants     pass: 27 of 30 and 16 of 20
structure   pass: no latch, loop, constant or unread input
placement   pass, grid pass, macros pass, routing pass
drc         pass: no rule beyond a stock block's (63 windows sampled)
lvs         pass: metal and vias traced to every cell and macro pin
power       pass: the workload gives the activity of the pins
ir          fail: VDD 40.76%, VSS 38.83% (limit 2%)
=========== ======================================================

Worst slack by clock group, in ns, from the sign-off timing reports::

    mode   corner  clk setup  clk hold  ring_clk hold
    func   SS      0.0218     0.0223    0.0109
    func   TT      0.2014     0.0118    0.0110
    func   FF      0.2529     0.0076    0.0088
    shift  SS      3.5237     0.0223    0.0109
    shift  FF      3.7200     0.0076    0.0088

The drop report names the memories::

    fail drop/VDD: 40.755 % (at most 2), 257 mV at u_lane[2].u_core.u_coef_mem.u_macro
    fail drop/VSS: 38.83 % (at most 2), 245 mV at u_lane[0].u_core.u_coef_mem.u_macro

The memories' current reaches the M9 pins only through 0.1 um M8 straps
with two-cut vias, so the grid at the memories was changed (R07).
