009: first complete whole sign-off of the column
================================================

The column was rebuilt on the partition of run 008 and its views, and the
sign-off command ran every check on it, from the bench through DRC. The bench
was still the short one that checks the wiring between instances. The run took
79 minutes on 8 cores, 66 of them in the DRC deck.

.. image:: 008-column.png
   :width: 120

::

    PASS  gatesim      2 of 2 items passed, 574 s
    PASS  crossings    5 of 5 items passed, 196 s
    PASS  ir           2 of 2 items passed, 881 s
          drop/VDD: 0.29271 % (at most 2), 2.05 mV at spine_clk_sn (5.562, 354.51)
          drop/VSS: 0.19829 % (at most 2), 1.39 mV at spine_clk_ns (5.562, 587.52)
    PASS  drc          3 of 3 items passed, 4718 s
          note: the deck ran on 399 of the die's 1995 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  slack        27 of 36 items passed
          fail output_setup/func/SS: -0.29478 ns (at least 0), u_carrier_2/m_axis_tdata[23] to m_axis_tdata[119]
          fail hold/func/SS: -0.34538 ns (at least 0), scan_in[18] to u_carrier_2/scan_in[2]
    OPEN  coverage     1 of 3 items passed
          fail lines: 85 % (at least 90), 867 of 1020 covered
    OPEN  mutants      0 of 2 items passed
          fail all: 30 % (at least 85), 9 of 30 caught
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for doppler_column: run once with --record, and commit it
    SIGNOFF FAIL doppler_column (not signed off): 24 passed; failed: record; open: coverage, mutants, slack

==================================  ========================  ========================
Check                               Run 007 (not finished)    Run 009
==================================  ========================  ========================
Gate-level simulation               fails at time 0           passes
Crossings                           80 unlisted               pass (5 of 5)
``scan_out`` endpoints              64 unconstrained          all constrained
Slack at the column's ports         open (tool)               open (tool)
Coverage (lines)                    84.9%                     85.0%
Mutants (all, control)              not finished              30%, 45%
DRC                                 not finished              passes
Grid drop at the column (sign-off)  not run                   0.29% (VDD), 0.20% (VSS)
Power of the column (workload)      not run                   425 mW
==================================  ========================  ========================

The gate-level run passes now that the checks of the cluster and rotator units
wait for the reset (run 008), and the scan ports are timed now that the views
keep their scan arcs. The crossing entry for the scan outputs matched nothing
any more and was dropped.

What stays open after this run:

* The slack rows are the command's: the column has no register of its own and
  the mean arrival leaves out macros, so the ports are timed against the ideal
  edge. Flat timing of the same layout passes with +35.0 ps of setup at SS and
  +6.1 ps of hold at FF (run 008).
* Coverage and mutants count the partition's RTL at the column, and the short
  bench exercises only the wiring. A column bench that plays the partition's
  cases on the instances replaces it.
* The record error asks for a first run with ``--record``, which is made once
  the column's bench is final.
* The DRC deck ran on a fifth of the die's windows, and the instances are
  checked as their pins in LVS.
