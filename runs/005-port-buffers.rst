005: port buffers and the layout checks
=======================================

Run 003 failed sign-off's electrical check at 57 ports that met logic with no buffer
between. The clock tree stage now puts a ``BUFx2`` on every data port first (153 inputs and
125 outputs). Scan enable and test mode leave case analysis for that step, which skips
constant inputs. This run also takes the netlist synthesized from the RTL of commit
7e81627, so the cell counts moved a little against run 003.

The electrical check passes, and timing still closes in both modes at all three corners.
The tightest hold is now at FF, just above the 5 ps that the repair keeps for the column::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    setup_slack_func_SS_ns=0.037555  hold_slack_func_FF_ns=0.00515  hold_slack_func_SS_ns=0.019029

Sign-off's layout group passed placement, grid, macros, routing and power, and failed the
static drop on VDD by a quarter of a point, at the history table in the south-east corner::

    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 1.2361 % (at most 1), 8.65 mV at u_history.u_sram (186.221, 3.12)
    figures: cell_area_um2=7531 wire_length_um=2.946e+05 power_mw=52.989

Global routing is far from full. Every layer keeps under a fifth of its tracks, and the
tightest spot, in the channel between the ping-pong buffers at (30.8, 66.1) um, reaches
88% of what detailed routing can fill::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3              888055        141420           15.92%             0 /  0 /  0
    M4              664180        110551           16.64%             0 /  0 /  0
    Total          4097804        523956           12.79%             0 /  0 /  0

The own checks pass on the tree, SLVT share and utilization at every corner and mode, and
each of them catches its bad input.

==================================  ===================  ===================
Figure                              Run 003              Run 005
==================================  ===================  ===================
Worst setup slack (sign-off, SS)    +34.7 ps             +37.6 ps
Worst hold slack (sign-off, FF)     +8.7 ps              +5.2 ps
Ports without a buffer              57                   0
Insertion delay at SS, TT, FF       242.8, 180.7, 145.5  235.2, 176.2, 143.2 ps
Skew at SS, TT, FF                  25.7, 20.4, 18.9     24.6, 19.9, 19.8 ps
Utilization with macros and taps    51.0%                51.0%
Standard cell area                  7,649 um2            7,531 um2
SLVT share of cells                 1.8%                 2.0%
Router's checker markers            442 (bank pairs)     442 (bank pairs)
Static drop on VDD (sign-off)       not run              1.24%
==================================  ===================  ===================

The routed cell area is 1.16 times the synthesized 6,505 um2, against the 1.20 that the
outline allows, so the routed utilization stays 3 points under 54%.

What failed or went unchecked:

* The static drop fails at the history table, whose clock and supply pins sit in the die's
  south-east corner. The grid there needs more straps over that SRAM or a strap closer to
  the east edge.
* The 442 markers of the router's own checker are still the 20 nm gap between the bank
  pairs. Sign-off's routing check does not count them, and the kit has no SRAM layout, so
  the DRC deck cannot see them either. They are real spacing faults in the floorplan.
* The views check still fails on the reset recovery arcs (up to 157 ps better in the views
  than flat, the clock latency that ``-ignore_clock_latency`` leaves in a view's arc), on
  ``s_axis_tlast`` hold (14 ps worse in the views) and on two ``apb_pwdata`` hold arcs at
  SS (13 ps worse).
* Sign-off's sdc check was not rerun. It failed in run 003 on port entries that the
  configuration lacks, not on the layout.
* DRC and LVS of the GDS, equivalence of the routed netlist and the crossings check were
  not run.
