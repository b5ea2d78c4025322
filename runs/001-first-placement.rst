001: first placement of the full design
=======================================

This is the first run of the whole RTL through synthesis, floorplan, power grid, scan
insertion and placement, on the planned outline of 186.624 x 116.64 um. We wanted to know
whether the pipelining holds 941 ps at SS once the scan flops, the clock gates, 5% OCV and
28 ps of setup uncertainty are in, before the clock tree is built.

Synthesis gave 39,034 cells, 6,307 of them registers, and 5,311 um2 of standard cells
beside 4,203 um2 of SRAM views. Its own estimate missed the clock by 2 ps on
``slot_out``, because it charges the output paths with the depth of a clock tree that the
port delays already leave out. Placement swapped 6,303 flops to ``SDFH`` (the four reset
synchronizer flops stay plain), stitched eight chains and gave the scan enable a tree of
285 buffers.

Nothing fails setup. The worst paths sit in the correlator and the cluster unit, with the
lane multipliers close behind::

    clk  u_correlator.u_lag_multiplier.before_i[3] -> imaginary_product[26]   46.0 slack (MET)
    clk  u_cluster.tap_q[2] -> u_cluster.power[29]                            49.4 slack (MET)
    clk  u_transform.g_lane[3].u_twiddle.e[7] -> u_multiply_ae.low_low_q[15]  52.9 slack (MET)
    clk  u_correlator.u_step_divider.divisor[0] -> remainder[0]               59.3 slack (MET)

The port paths keep room: 108.7 ps into ``s_axis_tready``, 125.2 ps from ``m_axis_tready``,
200.4 ps from ``slot_in`` and 160.3 ps to ``slot_out``, all against ideal clocks.

================================  ================  ==================
Figure                            Synthesis         Placement
================================  ================  ==================
Standard cell area                5,311 um2         5,887 um2 (+10.9%)
Utilization with macros and taps  n/a               47.2%
Worst setup slack at SS           -2 ps (estimate)  +46.0 ps
Setup TNS at SS                   n/a               0
Worst hold slack at SS            n/a               -9.5 ps
SLVT share of logic cells         4.2%              6.1%
Global placement overflow         n/a               0.099
================================  ================  ==================

What was not checked:

* Clocks are ideal. The tree, its skew and the latency that ``at_mean_arrival`` puts into
  the port budgets come with the clock tree stage.
* Hold is not repaired. The worst hold paths run from ``scan_in`` straight into the first
  scan input of a chain.
* Only the SS corner was timed. The SRAM paths rest on the typical-only views with a 10%
  derate, so their slack is an estimate.
* Nothing is routed, so there is no DRC count and no routing overflow yet.

The placed netlist was proved equal to the RTL (scan ports aside, ``scan_en`` at 0), and an
early sign-off run on the placed DEF passed its lock, placement, sdc, constrained and
exceptions checks with the modes and port entries that the flow needs.
