004: column of eight, routed, and timed flat
============================================

This is the first run of the column through floorplan, grid, clock spines, routing, fill,
GDS and flat timing. It stacks eight copies of the routed six-lane partition of run 003
(views of its 193.536 x 120.96 um outline, from before its scan outputs were gated with
``test_mode``). We wanted to know whether the column routes clean around the abstracts,
whether a hand-built spine holds the instances within 10 ps of each other, whether a bump
array keeps the grid drop under 2%, and whether the specification's I/O delays hold at the
column's pins once the instances are timed flat.

The die is 209.952 x 976.32 um. It holds 1,594 port buffers, 18 spine buffers and 675
repeaters on the shared APB bus and the resets, and routes 57,822 um of wire. The whole
flow from synthesis to GDS takes under a minute, and flat timing takes about 35 s a mode.

Spine skew
----------

In the first route the two halves of each spine differed by up to 11.7 ps at SS. The wires
were equal in length, but the router put one half of ``pclk`` on the track next to
``clk`` and the APB repeater chains beside the other, and the extracted wire load of the
two repeater nets differed by 28% (17.5 against 13.6 fF). We moved signals off M7, kept
the clock nets on M6 and M7 and set the two spines 2.7 um apart::

    PASS clk ss skew 1.6 ps, arrivals 183.3 183.0 184.3 184.0 184.3 184.2 182.7 182.7
    PASS pclk ss skew 3.0 ps, arrivals 176.5 176.2 178.7 178.0 177.7 177.5 175.8 175.7

Router and parasitics
---------------------

The first detailed route left 169 violations. pdngen reads a strap offset as the strap's
centre, so the column's M9 pattern lay 0.8 um off the instances' pins. The end channels'
M8 pair sat 0.16 um from the instances, and pdngen's M9 pieces ran 9 nm past the die. The
partition's abstract blocks 23 nm beyond its outline, which shorted every wire into a
``slot_in`` or ``slot_out`` pin. We read the pattern from the abstract as centres, moved
the M8 pair to 1.16 um, clipped M9 to the die, and clipped and opened the abstract's
blockage at its edge pins.

Sign-off's parasitics check then failed on the 168 nets of the slot bus between abutted
instances, whose pins meet at the boundary and get no wire::

    fail SS: 168 of 3848 loaded nets have no or partial parasitics (unrouted or open?): _0001_, ...

Each now gets a short M5 wire inside both pins.

Grid drop
---------

The straps over the instances meet no other wire of their net, so every strap needs its
own bumps. With the partition taken at 169 mW, rows of bumps 60.48 um apart gave 2.97%
of drop. Rows 40.32 um apart give 0.98% at SS::

    PASS VDD drop 0.98 % of the supply at SS, at most 2.0 %

Results
-------

=======================================  ===============  ==================
Figure                                   First route      This run
=======================================  ===============  ==================
Router violations                        169              0
Loaded nets without parasitics           168              0
Spine skew at SS, clk and pclk           11.7, 11.7 ps    1.6, 3.0 ps
Grid drop at SS (169 mW per instance)    2.97%            0.98%
Flat setup slack, func, SS               n/a              12.1 ps
Flat hold slack, func, FF                n/a              5.5 ps
Worst slot bus hold between neighbours   n/a              75.2 ps (FF)
=======================================  ===============  ==================

The worst setup path of the flat run enters at ``m_axis_tready[6]`` with the 612 ps input
delay and ends in the east output register of ``u_carrier_6`` with 12.1 ps to spare. In
shift mode the worst setup is 337 ps and the worst hold 5.5 ps, and with the ``clk``
period cut to 700 ps flat timing fails at -228.9 ps, as it must.

Sign-off's placement, routing, grid, macros, power, ir, parasitics, electrical, clocks,
sdc and exceptions checks pass, and the early run passes with and without the partition's
views.

What failed or went unchecked:

* Sign-off's slack check fails at the column (-274 ps on outputs at SS, -329 ps of hold on
  ``scan_in``). It times the instances by their views, whose arcs hold their own clock
  latency, against the ideal edge, because ``at_mean_arrival`` finds no register at this
  level. Flat timing times the same budgets against the mean arrival and passes.
* Sign-off's constrained check fails on the 64 ``scan_out`` ports, which have no arc in
  the partition's views.
* The partition has no sign-off power figure yet, so the 169 mW per instance is our
  estimate, now given to sign-off as ``macro_mw``. Sign-off's power check then counts
  1,352 mW, and its drop check finds 0.28%, at a spine buffer. The flow's own analysis,
  which loads the instances' straps, finds 0.98%.
* The DRC and LVS decks were not run. In the merged GDS we checked only the top cell, the
  eight instances, the outline, and that the column's M9 over the instances lies exactly
  on the partition's own M9 (46,449 um2 of it). The partition's GDS reaches 63 nm past its
  own outline, into its neighbours.
* The spines' rule of twice the width was not kept by the router, which wrote their wires
  at the default width.
