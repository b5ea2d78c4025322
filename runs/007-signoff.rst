007: whole sign-off of the partition, and the column on its final views
=======================================================================

This is the first whole sign-off run of ``doppler``, on the layout of run 006
(commit 43127b2, RTL as of commit 599c762). Every check ran, from the bench on
the RTL through gate-level simulation, equivalence, crossings, power, drop,
DRC and LVS.

The first attempt failed two checks on configuration, not on the design::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    9 of 10 items passed
          fail reset/rst_n: presetn to u_apb_bridge.apb_prdata[0]: stage 1 of 2 (u_apb_bridge.apb_prdata[0]) must feed one flip-flop of its own clock and nothing else ...
    ERROR record       runs/signoff.csv has no row for doppler

The byte offset of the address is ignored by the interface and the bridge
tells the access phase from ``apb_psel`` and its own ``apb_pready``, so the
three inputs are listed with those reasons. The bridge takes the synchronized
``presetn`` as a synchronous reset with no fan-out register, so the reset's
asynchronous assertion reaches its flops. Their only reader is the APB master,
which the same pin holds in reset, and the crossing is listed as ``other`` with
that reason. The sign-off command takes such an entry on its reason and prints
it as not verified. The second run, with ``--record``, passes::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS doppler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ===================  ===================
Figure                          First attempt        Recorded run
==============================  ===================  ===================
Verdict                         FAIL (3 checks)      PASS
Setup slack at SS, func         +56.7 ps             +56.7 ps
Hold slack at FF                +8.7 ps              +8.7 ps
Clock latency, skew at SS       206, 20 ps           206, 20 ps
Clock slew at TT                41 ps                41 ps
Utilization                     51.0%                51.0%
Power (workload, TT)            53.1 mW              53.1 mW
Static drop                     0.56%                0.56%
Lines, branches covered         99.7%, 99.3%         99.7%, 99.3%
Mutants caught (all, control)   100%, 95%            100%, 95%
==============================  ===================  ===================

The column was then rebuilt on these views and timed flat with each
instance's netlist and parasitics. Its spines hold the eight clock pins within
2.0 ps (``clk``) and 2.2 ps (``pclk``) at SS, the grid drops 0.98% at SS, and
flat timing passes with 27.6 ps of setup at SS and 9.0 ps of hold at FF in
the functional mode.

What went unchecked or rests on estimates:

* The SRAMs have typical-only timing views with a 10% derate, and their power
  is the specification's 2.0 and 0.5 mW, so slack through them and the drop
  are estimates.
* The DRC deck ran on 52 of 260 windows, the share that sign-off samples, and
  24,827 markers of rules that stock blocks also break are not judged. The
  SRAMs have no layout, so DRC and LVS see only their pins.
* 407 of 23,411 compare points of the RTL check rest on 20,000 random cycles
  (the squares of the cluster unit), not on a proof.
* One control mutant (``rtl/cluster.sv``, line 104) survives. It is
  equivalent, since no state reads the register it changes at that point.

Whole sign-off of the column
----------------------------

The column's first whole run, on the same partition, passed lock, size,
structure, equivalence, design, placement, parasitics, rtl, electrical,
corners, grid, macros, clocks, exceptions, sdc, routing, bench, power, ir and
lvs. It failed these::

    fail output_setup/func/SS: -0.27268 ns ... [open: tool: ...]
    fail hold/func/SS: -0.33215 ns ... [open: tool: ...]
    fail endpoints/func: 64 endpoints are unconstrained: scan_out[0] ... [open: ...]
    FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 80 crossings with no [[crossing]] entry: presetn (asynchronous) to u_carrier_7.presetn ...
    FAIL  gatesim      0 of 2 items passed
          fail synth/default: fails from seed1, seed2, seed3: %Error: cluster.sv:503: Assertion failed in doppler_column_tb.dut.u_u_carrier_0.u_cluster
    FAIL  coverage     1 of 3 items passed
          fail lines: 84.881 % (at least 90), 859 of 1012 covered

* The slack and ``scan_out`` rows were already listed as open (see the
  README). Flat timing stands in for them.
* Crossings: the resets pass through the column to each instance's own
  synchronizers, and the scan outputs leave through the partition's
  ``test_mode`` gate. Both are now listed with their reasons.
* Coverage: the column's short bench counts against the whole partition RTL.
  Leaving the partition's modules out leaves nothing to measure, which the
  command refuses (``error run: the exclusions leave nothing to measure``),
  so coverage and mutants at the column are listed as open. A rerun of
  crossings, coverage and mutants showed crossings passing with the new
  entries (6 of 6).
* Gate-level simulation: the column simulates the partition as RTL, and the
  assertions in ``rtl/cluster.sv`` fire at time 0 from a random start, before
  the registered reset reaches the unit. This needs an RTL change after the
  freeze and a new partition run, and is listed in ``signoff/pending``.

The DRC deck and the mutant
check of this run had not finished when this record was written, so the
column has no verdict yet.
