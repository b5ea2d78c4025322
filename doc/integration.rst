Doppler estimator column: integration notes
===========================================

``doppler_column`` contains eight copies of the hardened ``doppler`` partition,
abutted from ``u_carrier_0`` at the south to ``u_carrier_7`` at the north. Each
copy serves one cell carrier. The column has no registers of its own. It adds
a buffer at every port, one clock spine for ``clk`` and one for ``pclk``,
repeaters on the shared APB bus and resets, and the power grid in its
channels. The behaviour at the ports is given in "Doppler estimator macro:
interface", and the layout of the column in "Column layout".

Hand-off
--------

``make handoff-1.0`` builds the partition's views into ``build/doppler/handoff``, and
``make handoff`` those of the current release (release 3.0, below).
None of them is committed, so they are rebuilt from a checkout. The column is
assembled from the same views by the column's flow (``make column``), which
writes its GDS, DEF, netlist and parasitics into
``build/doppler_column/finish``. The column has no Liberty view or abstract of
its own. The tool behind each step is named in ``tools/README.rst``.

===========================  ===============================================================
View                         Built from
===========================  ===============================================================
GDS                          the routed DEF, merged with the kit's cell GDS in KLayout with
                             cells kept as instances (the SRAM cells are empty, because the
                             kit has no layout for them)
LEF abstract                 the routed database, with every layer in use blocked over the
                             whole block and the supply pins on M9
Verilog netlist              the final routed netlist, without fill and taps
Liberty at SS, TT and FF     the routed netlist and parasitics, one corner per session,
                             under the functional constraints with ``scan_en`` and
                             ``test_mode`` left free
SPEF at SS, TT and FF        the routed database, extracted once for each corner
SDC, ``func`` and ``shift``  ``constraints/doppler_func.sdc`` and ``doppler_shift.sdc``,
                             read on the routed netlist with all three corners and the
                             clock tree built, and written out with plain numbers
Pin order                    ``constraints/doppler_pins.csv``, checked against the pins of
                             the routed DEF
Check reports                the views against flat timing, and the written SDC timed
                             against the source constraints
Mean clock arrival           the Liberty session of each corner, for ``clk`` and ``pclk``
Manifest                     a SHA-256 checksum of every file above
===========================  ===============================================================

Some points about the views:

* The kit has one set of extraction rules, so the three SPEF files carry the
  same parasitics and the corners differ in their cell libraries only.
* In the written SDC the mean clock arrival is resolved to the clock pin of
  the one register whose arrival lies nearest the mean at every corner. The
  file then reads with the netlist alone.
* The Liberty arcs count from the partition's clock pin, so they include its
  own clock latency. The SDC bounds ``rst_n`` and ``presetn`` by one ``clk``
  period with ``-ignore_clock_latency``, which an arc cannot express. A top
  that bounds its resets the same way through the views reads them better
  than flat timing by the latency to the reset flops (114 ps for ``rst_n`` and
  54 ps for ``presetn`` at SS, run 006). The slack is over 700 ps either way.

The kit's SRAM views are typical-only, so these figures are estimates:

* SRAM timing. Every corner reads the typical view with a 10% derate in place
  of the 5% OCV. The partition's setup and hold slack (run 008) and the
  Liberty arcs rest on it wherever a path crosses an SRAM.
* SRAM power. The SRAMs take the power tables of the same typical views. The
  power of 53.1 mW per instance (run 008) and 425 mW for the column (run
  010) rest on these figures, and so do both levels' drop figures, because
  the column takes each instance at 53.1 mW.

Release 1.1 and later changes
-----------------------------

Release 1.1 is release 1.0's routed partition with one patch,
``ro_write_error``, under which a write to a read-only register ends with
``apb_pslverr`` ("Doppler estimator macro: interface", section "APB"). The
patch adds eight gates in free sites beside the register file and reroutes
their nets. No released cell moves, and the outline, pins and clock tree stay
as released ("Patches", section "Patch ro_write_error"). The column of release
1.1 places the patched partition. Its abstract is the same file as release
1.0's (the same SHA-256) and its pin order is the same, so the column's
outline, ports and feed points stay as in release 1.0. The figures in these
notes come from the runs of release 1.0.

The partition holds no spare cells. Every functional change after release
therefore places new gates in free sites and needs new base layers, because
the device layers, M1 and the cells' own layers change as well as the
routing above them. A metal-only change, which leaves the base layers as
released, would need cells to be there from the start:

* spare cells, or programmable filler or gate-array cells, placed, tied off
  and kept when the partition is laid out
* a list of the spare cells with their locations
* a sign-off that checks the base layers against the release

Release 2.0 adds these to release 1.1's block, and release 2.1 is the first fix made with
them (below).

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 is a second grade of the same block, ``doppler_1200``, with
``clk`` at 833 ps (1.2 GHz) and release 1.1's function. It has release 1.1's
outline, pins, pin order, SRAMs and grid, and its abstract and pin order are
the same files as release 1.1's (the same SHA-256, checked by its manifest),
so an instance of either grade fits the same column slot and feed points.
The grade's column, ``doppler_column_1200``, has the same outline, channels and
ports as the 1.0625 GHz column. The port budgets at its edge are the
specification's shares of 833 ps:

==================================  ======  =====================  =====================
Interface                           Clock   At the column (ps)     At the partition (ps)
==================================  ======  =====================  =====================
``s_axis_*``                        clk     375                    478
``m_axis_*``                        clk     542                    629
``slot_in``, ``slot_out`` (ends)    clk     292                    551
``apb_*``                           pclk    2000                   2000
scan chains 0 to 6, ``func``        clk     387                    417
==================================  ======  =====================  =====================

The stream shares are those that release 1.1 measured between the partition
and flat column timing ("Back end", section "The 1.2 GHz grade"). Each
instance draws 58.4 mW with the workload at TT, against 53.1 mW at
1.0625 GHz. A chip that mixes the grades in one column must clock the column
at the slower grade's period.

Release 2.0: spare cells
------------------------

Release 2.0 is release 1.1's block with 65 spare groups, so that a later fix can be made in
the routing layers alone. It keeps release 1.1's function, outline, pins, pin order, SRAMs,
grid and clock tree; released cells keep their sites, and 4,452 of them are one to eight
sizes smaller, which pays for the spares' area. Its abstract and pin order are the same files
as release 1.1's (the same SHA-256, checked by its manifest), so it fits the same column slot,
and its Liberty views are within 10 ps of release 1.1's at SS, TT and FF (7.93 ps at most, at SS, on
``clk`` to ``scan_out[1]``, faster). ``make handoff-2.0`` builds its views into
``build/doppler-spares/handoff`` with one more file, ``spares.csv``: every spare cell with its
cell, place, unit and the nearest leaf net of each clock and gated branch. A group is one
``SDFHx1``, two ``NAND2xp5``, two ``NOR2xp33``, two ``INVx1``, one ``AOI22xp5``, one
``OAI22xp5``, one ``XOR2xp5`` and one ``BUFx2``, with its own ``TIELOx1`` and ``TIEHIx1``;
every spare input is tied, and every logic cell has a group within 20 um. A fix that uses a
spare flop joins its clock pin to a leaf net of the clock and gated branch of the registers
that its logic drives, found by query and not merely the nearest, and stitches it into a chain
of that clock ("Patches", section "Base layers"). Its column,
``doppler_column_spares``, places eight instances with each drawing 52.6 mW with the workload
at TT. The figures are from run 021, release 2.0's release run.

Release 2.1: the WRITE_REFUSED flag in metal alone
--------------------------------------------------

Release 2.1 is release 2.0's block with one more status flag, ``WRITE_REFUSED`` (``STATUS``
bit 5), made from eleven of its spare cells ("Patches", section "Patch write_refused_flag").
It was signed off in development and not released, and release 3.0 carries its function.
For chip integration:

* The base layers and every cell are release 2.0's, and so are the wires and vias of M7, M8,
  M9 and V6 to V8, which carry the grid's upper straps and the top routing layer. Only M1 to
  M6 and V1 to V5 change, so a chip that has taped out release 2.0 needs new masks for those
  layers alone. The hand-off's manifest lists the layers that changed and the ones that did
  not, counted from the two final DEFs.
* The abstract and pin order are the same files as release 2.0's (the same SHA-256, checked
  by the manifest), so the block fits the same column slot and feed points. Its Liberty views
  are within 0.04 ps of release 2.0's at SS, TT and FF, and the views' mean clock arrival
  counts one more ``clk`` register (7,526), 0.01 ps later.
* ``make handoff-2.1`` builds release 2.1's views into
  ``build/doppler-eco/write_refused_flag/handoff``, and ``make handoff-2.0`` release 2.0's.
  ``spares.csv`` gains a column ``used``, which marks the eleven cells that the fix takes.
  The other 54 groups, and the rest of the two groups used, stay tied for later fixes.
* The column ``doppler_column_write_refused`` places eight release 2.1 instances. Its hold
  repair inserts 470 buffers against release 2.0's column's 472, because the instances'
  mean clock arrival moved by 0.01 ps, so its final DEF differs from release 2.0's column in
  those buffers and the fill and wires around them.

For software, which sees the change at the registers ("Doppler estimator macro: interface",
sections "APB" and "Registers"):

* A write that the register file refuses, to an unlisted address or to a read-only register,
  sets ``WRITE_REFUSED``. The error of a posted write does not reach the processor, so a
  driver reads ``STATUS`` after a sequence of writes and clears the flag by writing 1 to
  bit 5. Releases 1.0 to 2.0 read bit 5 as 0.
* The flag cannot see a write that the APB bridge refuses during a reset or before its copy
  of the reset is released (up to 3 ``pclk`` cycles after ``rst_n`` rises, 2 after
  ``presetn``). After either reset, software reads a listed register until a read ends
  without ``apb_pslverr``, and only then posts writes.

Release 3.0: three repairs at the ports, laid out anew
------------------------------------------------------

Release 3.0 has the function of release 2.1 with three repairs ("Patches", section "Patch
port_defects"), laid out anew on release 1.0's outline, pins and pin order ("Back end",
section "Release 3.0: a new layout"). Release 2.1 was not released, so release 3.0 follows
release 2.0 for chip integration:

* Every layer changes, base layers included, so release 3.0 takes a full mask set. Its
  abstract and pin order are the same files as release 1.0's (the same SHA-256, checked by
  the manifest), so it fits the same column slot and feed points.
* It holds no spare cells. A later fix in metal alone would need the spare-cell stage of
  release 2.0 run on its routed database first.
* ``make handoff`` builds its views into ``build/doppler-release3/handoff``. The column
  ``doppler_column_release3`` places eight release 3.0 instances.
* ``s_axis_tready`` is low from the second rising ``clk`` edge after ``rst_n`` falls, where
  earlier releases also took beats at the second and third edges, so the macro takes at most
  one beat of a block that the reset cuts, and a source that is not reset with it keeps the
  rest. The ready flop samples the
  reset's asynchronous assertion directly, so it may resolve late in that cycle.

For software and the chip's slot timing ("Doppler estimator macro: specification", section
"History table"; "Doppler estimator macro: interface", section "Slot-timing bus"):

* The history position counts the slot strobes from reset, so tracks die four slots after they
  were last seen however the slots are numbered (a frame of ten slots, for example). The slot
  and frame numbers on the bus pass through unread.
* A track whose entry is written as a slot strobe arrives is either in that strobe's sweep or
  live after it, so no path drops out of the phasor stream until its next profile.

Outline and pins
----------------

=================================  ===============================================
Item                               Value
=================================  ===============================================
Partition outline                  189.648 x 116.64 um (22,121 um2, 1.63:1)
Grid                               0.432 um across (eight sites, nine M5 tracks),
                                   2.16 um up (eight rows, 45 M4 tracks)
Instance pitch                     116.64 um, no gap, all R0
Instance origins                   (8.208, 4.32 + 116.64 i) um for ``u_carrier_i``
West and east channels             8.208 um (19 grid steps)
South and north channels           4.32 um (16 rows)
Column outline                     206.064 x 941.76 um (194,063 um2)
=================================  ===============================================

The column's outline is a whole number of grid steps (477 across, 436 up), so
it can be placed on the same grid as the partition. Between neighbours the
``slot_out`` pins of one instance meet the ``slot_in`` pins of the next at the
boundary, and rows, tracks and straps run on across it.

A port that serves one instance lies on the die edge straight across from the
instance pin, on the same layer, with its buffer halfway between. The shared
ports are on the west edge near mid-height. ``clk``, ``pclk``, ``rst_n`` and
``presetn`` sit at the mean height of their instance pins (``clk`` at
470.892 um), and the shared APB inputs follow below them at a 0.384 um pitch.

==========================================================  =========  ===========  ======================
Port                                                        Width      Edge, layer  Copy i uses
==========================================================  =========  ===========  ======================
``clk``, ``pclk``, ``rst_n``, ``presetn``                   1 each     west, M4     shared
``apb_paddr``, ``apb_pwdata``                               12, 32     west, M4     shared
``apb_penable``, ``apb_pwrite``                             1 each     west, M4     shared
``apb_psel``, ``apb_pready``, ``apb_pslverr``               8 each     west, M4     bit i
``apb_prdata``                                              256        west, M4     word i (32 bits)
``s_axis_tdata``, ``s_axis_tuser``                          512, 64    west, M4     word i (64, 8 bits)
``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``      8 each     west, M4     bit i
``scan_en``, ``test_mode``                                  8 each     west, M4     bit i
``scan_in``, ``scan_out``                                   64 each    west, M4     bit 8i + c for chain c
``m_axis_tdata``, ``m_axis_tuser``                          384, 64    east, M4     word i (48, 8 bits)
``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``      8 each     east, M4     bit i
``slot_in``                                                 24         south, M5    ``u_carrier_0``
``slot_out``                                                24         north, M5    ``u_carrier_7``
``VDD``, ``VSS``                                            \-         M9 straps    shared
==========================================================  =========  ===========  ======================

The pin-order file ``constraints/doppler_pins.csv`` is the single source of
the partition's pin order and offsets. Each line gives a side, a layer, a bus
or pin, the offset of its first pin along the edge and the step between
pins. The column takes its own pin positions from the instance pins, so the
file fixes both levels.

Layers:

* Inside the partition signals route on M2 to M7, and its clock tree on M5 to
  M7. The supply pins are on M9.
* In the column's channels signals route on M2 to M6, and the two spines on
  M6 and M7, so no signal shares a spine's layer.
* The instances block every layer up to M8. Over the whole column M9 carries
  the supply straps.

Clocks
------

``clk`` (941 ps) and ``pclk`` (4,000 ps) are asynchronous to each other, so
they need no balance between them. Each runs from its port buffer through a
binary tree of nine ``BUFx12f`` buffers in the west channel to the eight
instance clock pins, and on through the partition's own tree to its
registers. Inside the partition the insertion delay is at most 250 ps and the
skew 26 ps at SS (run 008, limits 350 and 80 ps).

The spine figures below come from the finish stage of the column's flow on
the current column layout, midway between early and late arrival. The
partition's mean arrival at its registers, from its clock pin, is that of the
views of run 008, whose layout has not changed since. The last column adds
the mean of the eight spine arrivals to the partition's mean.

=======  ======  ============================  =================  =========================  =======================
Clock    Corner  Spine to instance pins (ps)   Spine skew (ps)    Partition mean (ps)        Column pin to registers
=======  ======  ============================  =================  =========================  =======================
clk      SS      181.6 to 184.1                2.5                186.75                     182.6 + 186.75 = 369 ps
clk      TT      142.2 to 144.5                2.3                139.78                     143.2 + 139.78 = 283 ps
clk      FF      120.6 to 122.7                2.1                113.62                     121.5 + 113.62 = 235 ps
pclk     SS      173.6 to 176.5                3.0                55.49                      175.0 + 55.49 = 230 ps
pclk     TT      136.2 to 138.9                2.7                43.62                      137.5 + 43.62 = 181 ps
pclk     FF      115.5 to 118.0                2.5                36.70                      116.7 + 36.70 = 153 ps
=======  ======  ============================  =================  =========================  =======================

The spread between instances stays within the specification's 10 ps at every
corner.

The column's port budgets count from the mean clock arrival at the registers
of all eight instances, not from its clock pin. The chip's tree must
therefore reach the column's ``clk`` pin earlier than the neighbours'
registers by the column's latency in the last column above, so that the mean
arrival at the instances' registers lines up with the neighbours' registers.
The same holds for ``pclk``, where the APB budgets leave far more room.

* In clock tree synthesis the column's ``clk`` and ``pclk`` pins are best
  treated as sinks that carry these insertion delays.
* The latency changes from 369 ps at SS to 235 ps at FF, and the chip's own
  tree will not scale by the same ratio. The balance is set at one corner, and
  what is left at the others comes out of the port budgets below.
* The column's constraints hold the reference. They take the instance clock
  pin nearest the mean of all eight and add the partition's own arrival from
  its clock pin to every budget.

The sign-off command reads these budgets against the instance clock pins, not
against the registers, and this stays open as a row of the tool
("Ilmenau-PDE: Doppler estimator macro", section "Open items and known
weaknesses"). The project's flat timing (``make flat-timing``) times the
same budgets against the mean arrival at all registers of all instances, and
passes with +35.0 ps of setup at SS and +6.1 ps of hold at FF (run 008).

Port budgets
------------

The I/O delays of the specification ("Doppler estimator macro:
specification", section "Timing budget") hold at the column's edge, in
``constraints/doppler_column_func.sdc`` and ``doppler_column_shift.sdc``. The
partition's own constraints (``constraints/doppler_func.sdc`` and
``doppler_shift.sdc``) keep a share of them for the column. Hold budgets are
zero at both levels, counted from the same mean arrival.

==================================  ======  =====================  =====================  =================
Interface                           Clock   At the column (ps)     At the partition (ps)  Kept (ps)
==================================  ======  =====================  =====================  =================
``s_axis_*``                        clk     423                    493                    70
``m_axis_*``                        clk     612                    682                    70
``slot_in``, ``slot_out`` (ends)    clk     330                    621                    see below
``apb_*``                           pclk    2000                   2000                   0
scan chains 0 to 6, ``func``        clk     440                    470                    30
scan chain 7, ``func``              pclk    2000                   2000                   0
scan chains, ``shift`` (100 MHz)    both    4970                   5000                   30
==================================  ======  =====================  =====================  =================

The 70 ps kept on each stream budget is made of two parts:

* 30 ps for the column's port buffer and channel.
* 40 ps of OCV on clock paths. Flat timing at the column measures from the
  mean arrival, which is that of a register in one instance, so a stream path
  into another instance shares only the ``clk`` port buffer with it, and OCV
  counts on about 380 ps of tree on each side. Run 008 missed by 8.6 ps on
  ``m_axis_tready`` with the earlier 30 ps, and closed with 70 ps.

The slot bus is chained through the instances. Only ``slot_in`` of
``u_carrier_0`` and ``slot_out`` of ``u_carrier_7`` are column ports. Between
neighbours the bus is timed inside the column, from the ``slot_out`` register
of one instance to the ``slot_in`` register of the next, by flat timing. The
partition keeps each half of that path (pin to register, register to pin)
within 320 ps, which is the specification's 330 ps less 10 ps of skew
between instances, so 621 ps lie outside it. Every instance registers the
bus once, so copy i acts on a strobe i cycles after ``u_carrier_0`` does, and
the column's ``slot_out`` is ``slot_in`` eight ``clk`` cycles later. The
column's bench gives copy i its beats and ``m_axis_tready`` i cycles late to
match.

Resets
------

``rst_n`` and ``presetn`` are shared by all copies and repeated in the west
channel. At the column each is bounded by one ``clk`` period (941 ps) from
the pin, without clock latency and with no hold check. Inside every instance
each reset passes through a two-flop synchronizer in its own domain, which
asserts asynchronously and releases on the second clock edge, and a copy is
carried into the other domain through two plain flops.

=============  =========  ==========================================  ===================================================
Reset          Domain     Effect                                      Release
=============  =========  ==========================================  ===================================================
``rst_n``      clk        data path, registers and handshake          ``s_axis_tready`` rises within 6 ``clk`` cycles, the
                          cleared, the bridge answers with an error   ``pclk`` copy releases on the second or third edge
``presetn``    pclk       bridge and handshake cleared, data path     the bridge accepts an access from the first ``pclk``
                          and registers keep running                  cycle after its synchronizer releases
=============  =========  ==========================================  ===================================================

* Each reset must be held low for at least 8 ``pclk`` cycles (32 ns, 34
  ``clk`` cycles). Both clocks must run while it is held, because its copy in
  the other domain and the clearing of the handshake count cycles of both.
* The specification sets no order between the two resets, and either can be
  asserted alone. An APB access that starts while the ``pclk`` copy of
  ``rst_n`` is still asserted (up to 3 ``pclk`` cycles after ``rst_n`` rises)
  ends with ``apb_pslverr``.
* In ``test_mode`` the synchronizers are bypassed and every flop takes its
  reset from the pins, which the tester must hold while the chains shift.

Scan, test and clock gating
---------------------------

Every flop except the reset synchronizers is a scan flop. The chains are
stitched by location, and both ends of each chain lie near the west pins.

=========================  =============================================================
Item                       Value
=========================  =============================================================
Chains per instance        8, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``
Column ports               ``scan_in[8i + c]`` and ``scan_out[8i + c]`` for chain c of
                           ``u_carrier_i``, ``scan_en[i]`` and ``test_mode[i]``
Shift                      both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high
Functional operation       ``scan_en`` and ``test_mode`` low, ``scan_out`` then held at 0
=========================  =============================================================

Only the functional and shift modes are constrained. In shift mode the
neighbours keep their functional budgets on the other ports.

Each instance has three clock gates (``u_gate_lanes``, ``u_gate_post`` and
``u_gate_rotator``) on the kit's ICG cell, which stop the lanes, the
post-processing units and the rotation generator while they are idle. They
are driven from the first levels of the partition's tree, about 170 ps ahead
of the last register, and their branches are balanced with the rest. Their
test enable is ``scan_en``, so they are open during shift. The chip needs to
do nothing else for them.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9. In the partition they are
1.6 um straps at a 12.96 um pitch over the full height. The column draws an
M9 strap on every instance strap over the full height of the die, and one
pair in each side channel, and every M9 strap that spans the die is one of
its supply pins. Below M9 the column's grid lives in the channels, because
the instances block every layer up to M8.

The specification allows 1% of static drop per rail inside the partition and
2% at the column, which add up to the 3% of the chip. The column's analysis
sees each instance as its pins, with its current spread evenly over them.

===============================================  ======  ======  ======  ==========================================
Level and analysis                               Limit   VDD     VSS     Source
===============================================  ======  ======  ======  ==========================================
Partition, its own sign-off                      1%      0.55%   0.57%   run 008
Column, its flow's analysis with three rows      2%      0.64%   0.30%   run 012
Column, the sign-off command's drop check        2%      0.32%   0.20%   run 013
===============================================  ======  ======  ======  ==========================================

=====================================  ===========  ==============
Power at the workload (TT)             Figure       Run
=====================================  ===========  ==============
One instance                           53.1 mW      008
Column of eight                        425 mW       010
=====================================  ===========  ==============

The straps over the instances meet no other wire of their net between the
end channels, so each of them needs a feed of its own over the instances. The
kit ends at M9, so the chip feeds these straps from a layer above them. The
column's sign-off configuration stands in for that feed with a bump on every
full-height M9 strap in three rows to each instance (816 bumps), which is far
denser than any bump pitch. That is also the feed that the chip must provide:

* a feed point on every full-height M9 strap of each net, 1.6 um wide like the
  strap, in three rows to each instance at 19.44, 58.32 and 97.2 um above its
  south edge, so that the points on a strap are 38.88 um apart over the whole
  column;
* over the instances, ``VDD`` at x = 13.408 + 12.96 k and ``VSS`` at
  x = 10.208 + 12.96 k um (k = 0 to 14, column coordinates), and in the side
  channels ``VDD`` at 5.2 um and ``VSS`` at 2.0, 199.856 and 204.608 um;
* 816 points for the column (384 ``VDD``, 432 ``VSS``), about 1.7 mA at each
  point on an instance strap and 607 mA on each net.

"Column layout", section "Supply feed", derives the feed. It takes each
instance at 53.1 mW and 0.7 V, which is 75.9 mA on each net, or 5.06 mA on
each of its 15 straps of a net. An M9 strap of 1.6 um has 0.222 ohm/um, and
the load along it is nearly even, so between feed points p apart the drop
peaks midway at I r p^2 / (8 L), with L the instance height. One row to each
instance (p = L) gives 16.4 mV (2.3%), over the column's 14 mV, and two rows
a quarter of that. Two rows pass the flow's drop analysis but fail the
sign-off command's, whose solver draws each instance's current at the middle
of each of its pin's straps, so the chip must provide three rows, on which
both pass.

The column's flow checks the rows with its own drop analysis at SS
(``make column-feed-rows``), with each instance's current spread along its
straps:

=================  ======  =====================  =====================
Feed               Points  Worst, VDD and VSS     At the instances
=================  ======  =====================  =====================
One row            272     2.82%, 2.81%           2.82%, 2.81%
Two rows           544     0.90%, 0.68%           0.69%, 0.68%
Three rows         816     0.64%, 0.30%           0.30%, 0.30%
=================  ======  =====================  =====================

The sign-off command's drop check read two rows at 2.62% on both nets (run
012) and three rows at 0.32% and 0.20% (run 013). With three rows a feed
point lies where its solver loads each strap, so its figure speaks for the
channels, and the flow's for the straps over the instances.

When the check ran alone in run 012, the same three rows read 0.42% on VDD.
Both runs solved the same grid with the same feed points and the same load
of each instance, and the difference lies in the column's own cells, whose
power the check takes from the column's bench. The worst VDD point is a hold
buffer in the east channel, which has no VDD strap on M9, so the drop there
follows the power of the channel's 480 cells. Run 012 played an earlier
workload with short output stalls, under which the east outputs toggled far
more often, and the channel drew 1.311 times as much as under the released
workload of run 013 (2.25 mV x 1.311 = 2.95 mV, the 0.42% of run 012). The
channel figure must therefore be quoted with its workload ("Column layout",
section "Drop and workload").

Because the specification divides the chip's 3% between the partition and
the column alone, the feed points count as ideal sources, and any drop in the
chip's distribution above M9 must be budgeted by the chip. The kit has no
current density rules, so the current at each point is not checked against a
limit.

Open and estimated
------------------

* The sign-off command times the column's port budgets against the instance
  clock pins, and the column stays open on that row of the tool. Flat timing
  agrees within 17 ps (run 011).
* The spine arrivals and the column's own drop figures above come from the
  layout of runs 011 to 013, which did not change between them. The hand-off
  folder of release 1.0 is recorded in run 013.
* SRAM timing rests on typical-only views with a 10% derate, and SRAM power
  on the same views, so slack through the SRAMs, power
  and drop are estimates.
* The chip's feed is three rows to each instance. The sign-off command's
  drop check loads each instance at the middle of each strap, where one of
  the three rows lies, so its figure does not cover the straps over the
  instances, and the flow's analysis stands in for them (0.64% and 0.30%).
  The current at each point is not checked against a limit.
* The crossing of ``presetn`` into the APB bridge is listed with its reason
  and is not verified by the sign-off command. The bridge's flops see the
  reset's asynchronous assertion, while the APB master is held in reset by
  the same pin.
* The DRC deck runs on a sample of windows (399 of the column's 1,995 in run
  010), and the SRAMs have no layout, so neither DRC nor LVS sees inside
  them.
* 425 of 23,411 compare points of the RTL equivalence check rest on random
  cycles, not on a proof.
* The column's bench does not play the ``backpressure`` and ``fullscale``
  cases, which the partition's bench plays. Played on one copy, they reached
  none of the column's surviving mutants, so the workload run stalls the east
  stream instead, holding each new beat 40 to 71 cycles so that the output's
  skid entry fills.
