Run 015: the 1.2 GHz grade
==========================

Release 1.1's routed database, timed with clk at 833 ps and the grade's constraints, misses
by 73.0 ps at SS over about 520 ends (``build/doppler-1200/eco/summary.rpt``, "before").
The worst ends are the lag multiplier's products, the correlator's sum into the vectoring
CORDIC, the cluster's tap power and the lane multipliers, each at about -70 ps. The block
uses 2.6% SLVT and 53.962% of the outline.

Closure on the partition
------------------------

The closure stage (``flow/grade.tcl``) runs on the routed database in readable steps. These
runs were decisive, each judged at the stage's timing report after routing and extraction:

============================  ==========  ==========  ========  ===========  ==============
Run                           Setup SS    Hold FF     SLVT      Utilization  Result
============================  ==========  ==========  ========  ===========  ==============
release 1.1 at 833 ps         -73.0 ps    +6.1 ps     2.64%     53.962%      start
swap and sizing with buffers  -0.5 ps     +5.5 ps     6.69%     54.045%      over 54%
swap, sizing, useful skew     +1.7 ps     +5.5 ps     5.99%     53.968%      kept
============================  ==========  ==========  ========  ===========  ==============

The swap alone, flops included, took the worst end from -73.0 to -21.3 ps with 873 cells.
Sizing with buffers reached -0.5 ps but added 181 buffers (18.4 um2) and went over 54%, so
sizing now runs without its buffering step (its rebuffering of fanouts still added four
BUFx3). Without buffers the rotator's ``x[17]`` stayed at -5.9 ps on a path of
31 SLVT cells whose capture clock arrives 36 ps before its launch clock. Its hold at FF
(53.3 ps) and the paths that it launches (+21.2 ps) left room for one BUFx2 on its clock
pin, which closed it. The recovery pass to LVT lowered the worst slack by 0.1 ps and was
taken back whole, so no cell returned to LVT.

The correlator's path into the vectoring CORDIC went from -70.7 to +12.8 ps at SS
(``vector_x[38]``), the lag multiplier's ``imaginary_product[26]`` from -73.0 to +9.3 ps, the
cluster's ``power[21]`` from -70.5 to +3.5 ps and the lane multiplier's ``low_low_q[15]``
from -70.1 to +15.5 ps. The stage changed 1,707 thresholds, resized 126 cells, moved 37 of
them by legalization, added 5 cells (the skew buffer and four BUFx3 of sizing), removed one
(``hold3185``) and rerouted 406 nets without router violations. Hold repair found nothing
to do.

.. image:: 015-grade.png
   :width: 640

The grade's block (``make grade-picture``): its SLVT cells in red, the SRAMs in grey and the
five added cells in blue (four of the 3,151 SLVT cells are among them). Most SLVT cells sit in the east, in the rotator and the
correlator's CORDIC, and along the multipliers' product rows.

The partition's sign-off of this build passed every check but the record (no row yet):
setup +6.0 ps at SS, hold +5.4 ps at FF, 58.35 mW, bench 16 of 16.

East port
---------

``hold3185`` went, since the port's hold at FF, 21.7 ps less its 11.4 ps, stays above 3 ps.
The partition then has +3.2 ps from ``m_axis_tready`` at SS and +11.8 ps at FF. In the
grade's column, flat timing still missed on that pin:

======================================================  ===============  ===============
Column run                                              stream_out SS    stream_out FF
======================================================  ===============  ===============
column flow as for release 1.1                          -12.9 ps         hold +28.0 ps
hold margin of the column's repair 5 ps                 -15.1 ps         hold +22.0 ps
hold margin 0 ps                                        -13.1 ps         hold +22.6 ps
partition pin 20 ps early at FF, 582 ps late at SS      -14.9 ps         hold +26.5 ps
spine wires estimated on M6 in the hold session          +13.8 ps         hold +18.1 ps
======================================================  ===============  ===============

The column's repair padded the pin with two hold buffers (53 ps at SS) in the channel. Its
FF session estimates the spines as signal wires, 53 ps a stage against 27 ps routed, which
doubles the spread between the spine's north and south branches that hold at the ports
must cover. Margins and padding inside the partition only moved the buffers. With the
spines estimated on M6 in the hold session, the repair put one buffer on the pin and 512
hold buffers in the column against 1,109. Release 1.1's column keeps its flow as released.

Flat timing of the grade's column (``make flat-timing-1200``):

==============  ===============  ==============
Interface       SS setup/hold    FF setup/hold
==============  ===============  ==============
all             +0.4 / +17.6     +124.4 / +5.5
stream_in       +32.8 / +51.5    +205.6 / +14.7
stream_out      +13.8 / +43.7    +124.4 / +18.1
slot_ends       +262.6 / +48.8   +374.1 / +17.3
apb             +1324.6 / +61.5  +1610.2 / +22.7
slot bus        worst pair       hold +53.9 (u_carrier_3-u_carrier_4)
==============  ===============  ==============

The shift mode passes on all 55 items. The failing runs catch a 625 ps clk (-207.6 ps) and
a west budget of 450 ps (-42.2 ps).

Not done
--------

- No register clock moved for the east port, and the output stage is unchanged.
- The recovery pass returns nothing at this slack, so leakage is that of 3,151 SLVT cells.
- The worst flat slack (+0.4 ps at SS) is a path inside an instance; the partition alone
  reads +1.7 ps in the stage and +6.0 ps at sign-off.
