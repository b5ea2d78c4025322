002: six lanes on a larger outline
==================================

The RTL moved to six MAC lanes (``LANES = 6``) to come near the planned 50,000 placed
cells. Synthesis now gives 48,824 cells, 7,602 of them registers, and 6,606 um2 of standard
cells. On the planned outline of 186.624 x 116.64 um the first placement (run 001's flow on
the new RTL) reached 53% utilization before the clock tree and hold repair, which would
leave the routed block well over the specification's 54%.

We resized the outline from the synthesized area. Placement alone adds 10% to the cells,
mostly the scan flops, and we allow 20% in all for the tree and the hold buffers:
(6,606 x 1.2 + 96 + 4,301) / 0.54 = 22,808 um2, which rounds up to 193.536 x 120.96 um on the
column's grid (1.6:1). The bank column moved from x = 110.16 to 114.48 um so that the lanes
get most of the new width, and the west and east pins moved up by 2.16 um to keep the clock
pins at mid-height. The slot pins keep their x offsets.

Setup still holds at SS with scan, clock gates, OCV and uncertainty. The worst path is now
the rotator's phase accumulator, whose start flop drives a heavy load::

    clk  u_rotator.phase[72] -> u_rotator.phase[95]                          29.2 slack (MET)
    clk  u_rotator.step[3] -> u_rotator.phase[29]                            39.1 slack (MET)
    clk  u_correlator.u_step_divider.divisor[1] -> remainder[2]              54.9 slack (MET)
    clk  u_transform.g_lane[4].u_lane.u_multiply_cs.product[0] -> result_re  55.0 slack (MET)

Port paths keep 125.5 ps into ``s_axis_tready``, 122.6 ps from ``m_axis_tready``,
166.9 ps from ``slot_in`` and 119.7 ps to ``slot_out``.

================================  ==========================  ==========================
Figure                            186.624 x 116.64 um         193.536 x 120.96 um
================================  ==========================  ==========================
Utilization with macros and taps  53.5%                       49.9%
Worst setup slack at SS           +29.4 ps                    +29.2 ps
Setup TNS at SS                   0                           0
Worst hold slack at SS            -10.9 ps                    -10.8 ps
Placed cell area                  7,255 um2                   7,274 um2
Scan chains                       7 x 1,073 to 1,074, and 82  7 x 1,073 to 1,074, and 82
SLVT share of logic cells         n/a                         4.6%
================================  ==========================  ==========================

What was not checked: the clock tree (clocks are ideal), hold repair, the FF corner and
routing, as in run 001. The growth of 1.2 is an allowance, not a measurement; the outline
is to be set again from the routed growth. The column's pitch follows the new height of
120.96 um.
