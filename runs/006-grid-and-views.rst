006: supply grid, bank gap and views
====================================

Run 005 left three items open on the routed block: the static drop on VDD, the router's
spacing markers between the bank pairs and the views check. This run closes all three, and
the block passes sign-off's timing, layout, DRC and LVS groups.

Static drop
-----------

Sign-off's drop map of run 005 put every SRAM near or over the 7 mV that the specification
allows (1% of 0.7 V), not only the history table:

====================  =========  =========
Instance              Run 005    Run 006
====================  =========  =========
u_history.u_sram      8.65 mV    2.66 mV
u_bank_0.u_sram       7.42 mV    3.91 mV
u_bank_2.u_sram       7.00 mV    3.92 mV
u_pingpong_1.u_sram   6.46 mV    3.65 mV
====================  =========  =========

The currents in the map showed the same path at each SRAM. Current came down from M8 to
the nearest M6 strap of its net through several um of M7, since the M8 VDD straps lay
2.7 to 3.8 um from every M6 VDD strap. At the history table only one M6 VDD strap reached
the table's M5 straps, and 0.48 mA ran 6.5 um along one M7 strap (about 4 mV). The rest
went in the M5 to M6 vias, which have two cuts, and along the M4 stripes to their middle,
where the SRAM draws its current. VSS, whose M8 straps lay 1 um from M6, dropped 5.4 mV at
most.

The grid now puts every other M6 strap under an M8 strap of its net, alternates the M6
nets every 3.24 um so that the 6 um history table has a strap of each, and halves the M5
pitch over the SRAMs. A first trial with only these changes passed the SRAMs but failed at
1.03% on two clock buffers at the west end of a row beside ``u_bank_0``::

    fail drop/VDD: 1.0297 % (at most 1), 7.21 mV at clkbuf_4_10__f__008017_ (111.834, 13.77)

Rows stop 2 um short of a macro, and the last core M5 strap lay 3.1 um from that row end,
so the buffers were fed along the rails alone. Halving the core M5 pitch is not possible,
because no offset at 2.592 um keeps the VSS straps clear of the ``slot_in`` and
``slot_out`` pins. The flow instead adds an M5 pair 0.5 um inside each row end that has no
strap within 1 um (three ends: 13.068, 33.858 and 112.428 um). Sign-off then passed::

    PASS  ir           2 of 2 items passed, 790 s
    figures: ... ir_drop_pct=0.56 ir_drop_mv=3.92

Bank gap
--------

The bank pairs stood 20 nm apart, and their M1 to M4 obstructions need 72 nm. They now
stand one column step (0.432 um) apart, and the eastern pair ends at 148.35 um, inside its
band. The router's own checker finds no marker after routing or after fill.

Views
-----

Two causes, neither in the layout:

* Synthesis gives about 5,900 AO and OA cells two inputs on one net. The layout tool times
  such inputs as switching together, sign-off's timer one by one, and the views inherited
  the faster arcs. The flat paths of ``s_axis_tlast`` and ``apb_pwdata[16]`` and ``[18]``
  cross such a cell (``_067856_`` has A2 and A3 on ``net1562``, 23.1 ps against 36.2 ps).
  The views stage now times them one by one, and the three hold arcs agree within 1 ps.
* The reset bound uses ``-ignore_clock_latency``, and a Liberty arc counts from the clock
  pin. The check now compares the resets timed to the latency-counted edge in both
  sessions, which is the arc's quantity, and prints the SDC's own bound on ``NOTE`` lines.

::

    NOTE views SS: rst_n setup_fall under the SDC's bound: flat 733.1 view 847.2 ps (+114.0, the clock latency inside the block)
    NOTE views SS: presetn setup_fall under the SDC's bound: flat 708.6 view 762.4 ps (+53.9, the clock latency inside the block)
    PASS views SS: 1076 port checks, 0 over 10 ps, largest difference +1.3 ps (presetn setup_fall)
    PASS views TT: 1076 port checks, 0 over 10 ps, largest difference +0.9 ps (presetn setup_fall)
    PASS views FF: 1076 port checks, 0 over 10 ps, largest difference +0.8 ps (presetn setup_fall)

The ``NOTE`` figures are a real difference: a top that bounds its resets without latency
through the views reads them 114 ps (``rst_n``) and 54 ps (``presetn``) better at SS than
flat timing does.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 306 s
    PASS  sdc          21 of 21 items passed, 695 s
    figures: period_ns=0.941 setup_slack_ns=0.056733 hold_slack_ns=0.008727 ...
    PASS  routing      6 of 6 items passed, 432 s
    PASS  ir           2 of 2 items passed, 790 s
    figures: die_area_um2=23410 core_area_um2=23410 cell_area_um2=7537.4 wire_length_um=3.0037e+05 power_mw=53.143
    PASS  lvs          7 of 7 items passed, 257 s
    PASS  drc          3 of 3 items passed, 626 s
          note: the deck ran on 52 of the die's 260 windows; --seed draws others
          note: 24827 markers lie in 13 rules that stock blocks break too, and are not judged

DRC and LVS of the GDS ran for the first time. The SRAMs have no layout in the kit, so both
decks take them as their LEF pins.

==================================  ===================  ===================
Figure                              Run 005              Run 006
==================================  ===================  ===================
Worst setup slack (sign-off, SS)    +37.6 ps             +56.7 ps
Worst hold slack (sign-off, FF)     +5.2 ps              +8.7 ps
Insertion delay at SS, TT, FF       235.2, 176.2, 143.2  234.9, 173.5, 140.0 ps
Skew at SS, TT, FF                  24.6, 19.9, 19.8     23.9, 18.4, 16.4 ps
Static drop, VDD and VSS            1.24%, 0.77%         0.56%, 0.49%
Router's checker markers            442                  0
Views against flat (largest, SS)    +156.9 ps            +1.3 ps
Standard cell area                  7,531 um2            7,537 um2
SLVT share of cells                 2.0%                 4.5%
Global routing usage, tightest      12.8%, 88%           13.1%, 119%
==================================  ===================  ===================

The own checks pass at every corner and mode and catch each bad input, and the scan shift
and reset X simulations pass on the routed netlist (8 of 8 chains, 16 of 16 outputs).

What failed or went unchecked:

* The tightest global routing spot is now over the west edge of ``u_bank_2``, at 119% of
  what detailed routing can fill, where the denser M5 over the SRAMs meets the banks' pins.
  Detailed routing is clean there, but it has less room than before.
* The drop estimate of the finish stage rose from 6.02% to 7.15%, at cells near the east
  edge with the tool's default activity. Sign-off's map with the workload shows no
  hot spot there.
* The DRC deck ran on 52 of the 260 windows of 10 um, the share that sign-off draws, so
  most of the die is unchecked by it. The SRAMs' own layout is checked by neither deck.
* Sign-off's function, equivalence, crossings and record checks were not run here.
* The column was not rebuilt on these outputs, and its flat timing was not rerun.
