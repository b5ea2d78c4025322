003: first clock tree and route
===============================

This is the first run of the six-lane placement of run 002 through the clock tree, repair
at SS and FF, routing, fill and the final outputs. We wanted to know whether the tree meets
the specification's 350 ps of insertion and 80 ps of skew, whether hold closes at FF once the
SRAM inputs and scan paths are in, and whether the block routes at 51% utilization.

The tree is built of ``BUFx12f`` in LVT, estimated with M5 wire, six levels deep for the
7,518 registers of ``clk``. The seven SRAM clock pins were taken off the net for the tree
builder and hung on the register tree afterwards. Two of them found a leaf buffer within
15 um, the other five got a copy of the nearest leaf beside their pin. The tree builder
reaches the three clock gates 167 ps ahead of the last register.

Timing closed at both corners on the flow's own extraction, and sign-off's timing group
agreed (setup and hold, both modes, SS, TT and FF)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.941 setup_slack_ns=0.034673 hold_slack_ns=0.00873

Global routing ran without overflow, and detailed routing left two violations, both of
them the 20 nm gap between the bank pairs. The router's checker lists 442 markers in all,
every one of them M4 spacing between the supply stripes of ``u_bank_0`` and ``u_bank_2``
and the edge of their eastern neighbours::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_bank_1.u_sram
        bbox = (131.1520, 0.0000) - (131.2200, 0.0960) on Layer M4

Sign-off's electrical check failed at 57 ports whose nets met logic with no buffer between
(``apb_paddr[10]`` and 52 more). Placement does not buffer ports and no later step did.
Run 005 adds port buffers before the tree.

==================================  ===================  ===================
Figure                              Placement (002)      Routed
==================================  ===================  ===================
Worst setup slack at SS             +29.2 ps (ideal)     +34.7 ps (sign-off)
Worst hold slack                    -10.8 ps (SS, ideal) +8.7 ps (sign-off)
Insertion delay at SS (late)        n/a                  242.8 ps
Skew at SS (late arrivals)          n/a                  25.7 ps
Utilization with macros and taps    49.9%                51.0%
SLVT share of cells                 4.6%                 1.8%
Global routing overflow             n/a                  0
Router's checker markers            n/a                  442 (bank pairs)
==================================  ===================  ===================

What failed or went unchecked:

* The bank pairs stand 20 nm apart (``east_banks`` in the floorplan), and the M4 rules ask
  for 24 nm and more at line ends. This belongs to the floorplan and is not cured here.
* Sign-off's sdc check fails on port entries that the configuration lacks (scan ports, the
  clock and reset drivers, and every port in shift mode), not on the layout.
* The grid drop was estimated with the tool's default activity at about 5%, against the
  specification's 1%. The workload's power has not been run.
* The Liberty views read the reset recovery arcs up to 167 ps better than flat timing,
  because ``set_max_delay -ignore_clock_latency`` cannot take the clock latency out of a
  view's arc. ``s_axis_tvalid`` read 22 ps worse at SS.
* DRC and LVS of the GDS were not run.
