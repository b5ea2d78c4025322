011: column ports timed from the instances' registers
=====================================================

Run 010 left the column open on port slack. The column has no register of its own, so
at_mean_arrival gave the bare clock, and the sign-off command timed every port from the
ideal edge at the ``clk`` pin while the registers of the instances see it about 370 ps later
at SS. The column's constraints now place the outside registers at the mean arrival at the
instances' registers: the instance clock pin nearest the mean of all eight, plus the
partition's own mean late arrival where the outside register launches and its mean early
arrival where it captures. The partition's views session writes these per corner (clk at
SS: early 169.6, mean 186.8, late 203.9 ps; at FF: 104.4, 113.6, 122.9 ps). The column's flow
then repairs port setup at SS and hold at FF (10 ps margin), each in a session of its own,
which added 1,074 hold buffers in the channels. The bump array was set to the two rows per
instance that the column notes derive.

The whole run was made on commit 031381b with ``--record``::

    PASS  slack        36 of 36 items passed, 157 s
    OPEN  sdc          17 of 21 items passed, 593 s
          fail input_delay/func: ... s_axis_tdata[0] ... [0.1694, 0.6268] ns against the mean clock arrival at SS (min at most 0, max at least 0.423)
          fail output_delay/func: ... m_axis_tdata[0] ... [-0.2038, 0.4426] ns against the mean clock arrival at SS (min at most 0, max at least 0.612)
    FAIL  ir           0 of 2 items passed, 2118 s
          fail drop/VDD: 2.6243 % (at most 2), 18.4 mV at u_carrier_4 (104.128, 529.2)
          fail drop/VSS: 2.6243 % (at most 2), 18.4 mV at u_carrier_4 (100.928, 529.2)
    PASS  gatesim      18 of 18 items passed, 2154 s
    PASS  mutants      2 of 2 items passed, 4367 s
    PASS  drc          3 of 3 items passed, 4818 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL doppler_column (not signed off): 25 passed; failed: ir; open: sdc; ...

Every port slack passes at SS, TT and FF (setup 31.6 ps, hold 15.7 ps). The command's sdc
check reads the budgets against the instance clock pins, where the views' arcs already hold
the partition's tree, and sees input minimum delays above 0 and output maximum delays below
the specification's. That is the one ``tool:`` row of ``signoff/pending``.

The two feed rows failed the command's drop check at 2.62%, four times the flow's own figure
at the instances (0.69%). The cause is not found. The configuration went back to the three
rows of run 010 (0.39% and 0.20% there), and the column notes ask the chip for three rows.
The partition's own whole run on the same day passed with the new die area goal
(``SIGNOFF PASS doppler: 29 passed``, die area 22,121 um2 at most 22,121).

Port slack against flat timing
------------------------------

Worst slack per interface in ps, the command's (views and its own extraction) against flat
timing (``make flat-timing``, both levels' netlists and the flow's parasitics):

======  ======  ==========  =====  =======  ======  ======
Mode    Corner  Interface   Check  Command  Flat    Diff
======  ======  ==========  =====  =======  ======  ======
func    SS      stream_in   setup  47.6     35.3    12.3
func    SS      stream_in   hold   53.6     69.0    -15.4
func    SS      stream_out  setup  31.6     21.6    10.0
func    SS      stream_out  hold   49.6     59.7    -10.1
func    SS      slot_ends   setup  330.8    323.3   7.5
func    SS      slot_ends   hold   57.7     60.5    -2.8
func    SS      apb         setup  1336.4   1322.8  13.6
func    SS      apb         hold   45.0     61.7    -16.7
func    FF      stream_in   setup  244.4    241.2   3.2
func    FF      stream_in   hold   17.4     25.7    -8.3
func    FF      stream_out  setup  150.8    147.6   3.2
func    FF      stream_out  hold   20.1     26.9    -6.8
func    FF      slot_ends   setup  445.8    443.4   2.4
func    FF      slot_ends   hold   23.3     27.9    -4.6
func    FF      apb         setup  1603.0   1613.5  -10.5
func    FF      apb         hold   15.7     25.0    -9.3
shift   SS      scan        setup  4731.8   4725.7  6.1
shift   SS      scan        hold   49.8     65.1    -15.3
shift   FF      scan        setup  4858.9   4852.3  6.6
shift   FF      scan        hold   18.1     26.3    -8.2
======  ======  ==========  =====  =======  ======  ======

The differences over 10 ps were traced on the worst paths:

* The command extracts the column itself, and its spine reads 20 to 23 ps slower at SS than
  the flow's extraction that flat timing uses (the last spine buffer at 199.5 against 176.1 ps
  late). For hold, the launch takes the early spine and the capture the late one, so the
  difference leaves 10 to 17 ps on the pessimistic side (``apb`` hold: launch 6 ps later,
  capture 22 ps later than flat).
* Flat timing counts from one register whose midpoint lies nearest the mean. At SS its late
  arrival (411.6 ps on ``m_axis_tready``) lies 13 ps after the instance pin plus the mean late
  arrival, since its path runs through a clock gate and more tree levels, so flat is 10 to
  14 ps tighter on setup. The inner part of each path agrees within 2 ps (the view's setup
  arc at ``m_axis_tready`` is -27.2 ps, flat gives -29.0 ps from the pin).

The table was read from the command's ``sta.tsv`` of this run and flat timing's summaries.
The picture is the column of this run (``011-column.png``).

After the run the column's bench took its one-copy runs from the run's seed and its cuts
from the case files (commit 6f85f69). Its coverage and mutant checks were then run alone
(``--only coverage,mutants``): lines 99.7%, branches 99.3%, mutants 24 of 30 (80%, at
least 85%) and control mutants 14 of 20 (70%). The survivors are ``mult_block_2x2.sv:11``,
``cluster.sv:453``, ``axis_out.sv:43``, ``lag_multiplier.sv:40``, ``sram_256x64.sv:11`` and
``cla_adder.sv:32``, and among the control mutants ``cluster.sv:345``, ``cluster.sv:164``,
``correlator.sv:42``, ``tap_round.sv:226``, ``twiddle.sv:63`` and ``doppler.sv:370``.
