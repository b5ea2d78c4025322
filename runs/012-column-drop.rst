012: the column's drop at two and three feed rows
=================================================

Run 011 read 2.62% of drop with the two feed rows that the column notes derive, four times
the flow's figure at the instances. The worst point of both nets lay at the mid-height of
``u_carrier_4``, on the strap nearest the instance's centre. We ran sign-off's drop check
alone on two and on three rows, each with its own output folder, on the column's layout
built from commit d38640d, and read the solver's own current and voltage files.

======================  =============  =============  ======================================
Feed                    VDD            VSS            Worst point
======================  =============  =============  ======================================
Two rows                2.62% (18.4)   2.62% (18.4)   ``u_carrier_4`` node, (104.128, 529.2)
Three rows              0.42% (2.9)    0.20% (1.4)    channel cells, east and west
Two rows, cut pins      0.51% (3.6)    0.20% (1.4)    channel cells; instances 0.16%
Three rows, cut pins    0.45% (3.2)    0.20% (1.4)    channel cells; instances 0.08%
======================  =============  =============  ======================================

Drops in mV in parentheses. The solver lists each instance once in its voltage file, as one
node on each net, at the middle of a strap::

    u_carrier_4,VDD,M1,104.1280,529.2000,0.681630

Every instance reads between 18.25 and 18.37 mV there with two rows. Along each of the
instance's VDD straps the current stays at 2.51 mA from the lower feed row (500.04 um) up to
that node, and is zero between the instance's south edge and the row::

    M9,104.1280,499.6000,M9,104.1280,500.0400,1.007e-15
    M9,104.1280,500.0400,M9,104.1280,501.2000,2.513e-03
    M9,104.1280,528.4000,M9,104.1280,529.2000,2.513e-03
    M9,104.1280,529.2000,M9,104.1280,530.0000,2.544e-03

All 15 straps of the net carry the same current at that height, so the instance's 75.9 mA
enters at the middle of each pin shape, and none along the strap. The figure is then half a
strap's current over half the row pitch: 2.53 mA x 0.25 ohm/um x 29.16 um = 18.4 mV. With
three rows one feed point lies on that node, which reads 0.00 mV, and the worst of each net
moves to the channels.

As a trial, the column's abstract had its supply pins cut into one piece for each of the
partition's V8 landings (270 pieces), the column's layout was rebuilt from it (the same DEF
and parasitics), and both feeds were read again ("cut pins"). The voltage file still holds
one node for each instance, and along the strap the current falls to about 1 uA between
landings, while 3.3 mA enters the piece next to a feed point. The node thus joins every piece
without resistance, which shorts the strap between landings, and the instances read 0.16%
with two rows against the flow's 0.69% (4.3 mV at SS, 4.4 mV with sign-off's current and M9
resistance). The two analyses did not agree, so the trial was dropped and the abstract keeps
whole straps.

The flow's analysis (``make column-feed-rows``, same layout) read 0.90% and 0.68% with two
rows (0.69% and 0.68% at the instances) and 0.64% and 0.30% with three (0.30% at the
instances), and 2.82% and 2.81% with one. Two rows thus pass the flow's analysis and fail
sign-off's; three rows pass both. The sign-off configuration and the column notes keep
three rows to each instance, and sign-off's figure with three rows says little about the
straps over the instances, for which the flow's distributed figure stands.

The column's sdc check was run alone on the same layout with the command's version 1.6d. It
reads the port budgets against the instance clock pins as in run 011 (west stream inputs at
[0.1694, 0.6268] ns, east stream outputs at [-0.2038, 0.4426] ns at SS), so its ``tool:``
row stands.
