008: the partition on the frozen outline, and the column on its views
=====================================================================

The partition moves to the outline frozen with the RTL, 189.648 x 116.64 um
(22,121 um2), from the 193.536 x 120.96 um of runs 003 to 007. The side pins
move down one row step with it, and the SRAM rows of the north edge follow the
new height. The RTL changes once, for the column's gate-level run: the checks in
the cluster and rotator units now start after the registered reset has acted,
because the column simulates the partition as RTL from random starts and the
cluster's checks fired at time 0. Synthesis gives the same netlist as before
that change.

.. image:: 008-frozen-outline.png
   :width: 480

Stream budgets
--------------

The first layout on the new outline passed the partition's own timing with
+17.3 ps, but flat timing of the column missed by 8.6 ps on ``m_axis_tready``::

    FAIL func ss all setup -8.6
    FAIL func ss stream_out setup -8.6

    612.0 1021.8 v input external delay    (reference: a register of u_carrier_7)
      0.9 1287.0 ^ u_carrier_1/u_axis_out.m_axis_tdata[43]$_DFFE_PP_/CLK

At the column the mean arrival is that of one register in one instance, so a
stream path into another instance shares only the port buffer of ``clk`` with
it, and OCV counts on about 380 ps of tree on each side. Inside the partition
alone the reference and the capture share the root of the tree. The partition
already kept 30 ps of each stream budget for the column's port buffer and
channel. It now keeps 70 ps, and the specification's budget table says so.
Repair then closed the tighter ports, and the partition's slack rose too.

Views for both modes
--------------------

The views were written from the functional SDC, where ``test_mode`` holds the
scan outputs at 0, so the column's 64 ``scan_out`` ports had no arc and stayed
unconstrained. The views are now written with ``scan_en`` and ``test_mode``
free. They gain the scan arcs, and the view check compares 1,108 port checks
in place of 1,076, all within 0.6 ps of flat timing.

Results
-------

Partition sign-off, with ``--record``::

    PASS  slack        42 of 42 items passed, 348 s
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.54829 % (at most 1), 3.84 mV at u_bank_0.u_sram
          drop/VSS: 0.57414 % (at most 1), 4.02 mV at u_bank_3.u_sram
    PASS  drc          3 of 3 items passed
          note: the deck ran on 46 of the die's 228 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1402 s
          note: survivor 96 (control): rtl/cluster.sv:104
    SIGNOFF PASS doppler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ======================  ======================
Figure                              Run 007 (old outline)   Run 008
==================================  ======================  ======================
Outline                             193.536 x 120.96 um     189.648 x 116.64 um
Utilization (own check, sign-off)   51.0%                   53.8%, 54.0%
Setup slack at SS (sign-off)        +56.7 ps                +38.0 ps
Hold slack at FF (sign-off)         +8.7 ps                 +6.1 ps
Clock latency, skew at SS           206, 20 ps              211, 22 ps
Own clock check at SS (all sinks)   235, 24 ps              250, 26 ps
SLVT share of cells                 4.5%                    1.7%
Static drop, VDD and VSS            0.56%, 0.49%            0.55%, 0.57%
Power (workload, TT)                53.1 mW                 53.1 mW
Column flat setup at SS, hold FF    +27.6, +9.0 ps          +35.0, +6.1 ps
Column clock skew (clk, pclk)       2.0, 2.2 ps             2.2, 3.0 ps
Column grid drop at SS              0.98%                   0.68% (VDD), 0.30% (VSS)
==================================  ======================  ======================

The column's drop now takes the partition's measured 53.1 mW for each instance
in place of the earlier estimate of 169 mW. The scan shift simulation passes
on all eight chains and the four-state reset check on all 16 outputs of the
routed netlist.

What was not checked or stays open:

* The sign-off command still times the column's ports against the ideal edge
  (-279 ps at SS on ``m_axis_tdata``, -345 ps of hold from ``scan_in``), since
  the column has no register of its own and the command leaves macros out of
  the mean arrival. Flat timing stands in.
* 425 of 23,411 compare points of the RTL check rest on random cycles.
* The DRC deck ran on 46 of 228 windows, and the SRAMs have no layout.
