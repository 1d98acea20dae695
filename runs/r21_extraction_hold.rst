R21 hold in the router's extraction against sign-off's
======================================================

At four lanes hold at FF ended at +2.0 ps in sign-off (R17), at the write
data of the lane 1 coefficient memory, although the ECO stage had seen that
end above its 5 ps margin. ``make extraction-report`` measures the gap. In
one session a corner, it loads the final database with the functional
constraints, reads the router's SPEF, lists every hold end under 30 ps,
reads the sign-off SPEF of the same corner and takes the same ends again
(``scripts/extraction_hold.tcl``). The ends are grouped by class. It ran on
the final layouts of R17 (four lanes) and R19 (three lanes) against their
sign-off parasitics. ``make extraction-report-bad`` shows it stopping on a
missing SPEF, a SPEF cut short, a renamed net and an empty window.

Router slack minus sign-off slack at FF, for ends under 30 ps in the
router's extraction (ps; positive means the router reads more hold):

=================================== ======= ======= ======= ====== ====== ======
Class                               Level   Ends    Median  p99    Max    Worst
                                                                          sign-off
=================================== ======= ======= ======= ====== ====== ======
memory write data                   4 lanes 236     1.29    4.21   4.59   1.91
memory address and enables          4 lanes 70      1.47    4.43   4.43   8.33
flop data                           4 lanes 4,905   0.69    3.36   4.83   3.37
scan input                          4 lanes 20,217  0.32    1.16   3.37   4.36
output port                         4 lanes 427     0.13    1.03   1.40   24.27
memory write data                   3 lanes 254     1.90    4.03   4.39   4.06
memory address and enables          3 lanes 53      1.64    4.67   4.67   10.57
flop data                           3 lanes 4,784   0.59    2.34   3.42   4.85
scan input                          3 lanes 18,023  0.29    1.15   3.21   4.39
output port                         3 lanes 569     -0.38   0.57   0.83   19.16
=================================== ======= ======= ======= ====== ====== ======

The router's extraction gives short and medium nets about 9% more
capacitance (18% under 2 fF) and every net about 2% less resistance, while
long clock trunks agree. Data into a memory runs over short nets and its
clock down long trunks, so the router sees the data late and the capture
clock early, and both raise hold. At ``wdata_in[20]`` of the lane 1
coefficient memory the data arrives 1.86 ps later and the clock 2.59 ps
earlier in the router's extraction, 4.45 ps in all. The three sign-off
SPEFs are identical, so the change from corner to corner comes from the
libraries alone. At TT the largest gap was 5.7 ps, at ends with 9.8 ps or
more of sign-off slack.

A second cause lay in the ECO stage itself: it started only for ends with
negative slack, so the routed layout of the four-lane level went on with
+0.8 ps at FF in the router's own extraction. The stage now repairs every
end short of the margin of its class, and reports its timing when it has
nothing to mend, where it had left an earlier run's report in place.

The margins are the largest gap of each class at FF plus about 4 ps, the
hold that the release kept at FF: 9 ps at memory pins and flop data pins,
7.5 ps at scan inputs and 5.5 ps at output ports. Hold repair runs to the
scan margin, and the ends of the wider classes that it leaves get a delay
cell at the pin where setup has 50 ps to spare. The effect on both levels
is in R22.

Not measured: clock-gate enables had no end under 30 ps. Ends that fall
under 30 ps only in the sign-off extraction (409 to 672 a corner) are not in
the tables. At SS and TT the absolute slacks of ends driven from ports
differ from sign-off's, since these sessions use the flow's libraries and
constraints; the differences between the two extractions are unaffected.
