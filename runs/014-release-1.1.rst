014: release 1.1
================

Release 1.1 is commit 8e0566b. It was cloned afresh into an empty folder, with an empty
build folder, and ``make signoff`` ran once on it, from 23:27 to 01:19 UTC (1 h 52 min). The
target rebuilt release 1.0 from the RTL, applied the patch ``ro_write_error`` to a copy of
its routed database, built the column on the patch build, and ran the partition's, the
patch's and the column's sign-off with the project's own checks of both builds. It ended
with exit status 0, since an open verdict exits 0.

Verdicts
--------

::

    SIGNOFF PASS doppler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler-eco-ro_write_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN doppler_column (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults

The column stays open on one check, the row of ``signoff/pending`` whose reason starts with
``tool:``, which was tried again in this run and stands::

    OPEN  sdc          17 of 21 items passed, 186 s
          fail input_delay/func: apb_paddr[0] ... [0.05437, 2.064] ns ...; s_axis_tdata[0] ... [0.1694, 0.6268] ns against the mean clock arrival at SS (min at most 0, max at least 0.423); ...
          fail output_delay/func: apb_prdata[0] ... [-0.06371, 1.946] ns ...; m_axis_tdata[0] ... [-0.2038, 0.4426] ns against the mean clock arrival at SS (min at most 0, max at least 0.612); ...

No check failed at any of the three configurations. Release 1.0, the patch build and the
column were built to GDS and views by 23:33. The partition's run took 23:33 to 23:58, the
patch's 23:58 to 00:24, and the own checks and both hand-offs beside them ended at 00:28.
The column's run took 00:28 to 01:19, most of it in the DRC deck (3,037 s) and the mutants
(2,907 s).

The patch's configuration was also run with ``--release`` on the same build (01:34 to 01:58
UTC, its own output folder), which ends with::

    SIGNOFF PASS doppler-eco-ro_write_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of commit 5401f83, empty ``HOME``) passed 16 of 16 steps in
1,162 s, beside that run. The patch's bench took 111 s there and its runs on release 1.0's
RTL 15 s.

Release 1.0 again
-----------------

The partition's final DEF has the SHA-256 ``ed0959b318c08fe1…`` of release 1.0, so ``make``
still rebuilds release 1.0's routed database byte for byte, and its sign-off figures equal
run 013's (setup +38.0 ps at SS, hold +6.1 ps at FF, drop 0.57%). ``make
equivalence-routed`` proved its routed netlist equal to release 1.0's RTL, and
``make handoff-1.0`` rebuilt its views: the LEF (``50fe9290925cdb13…``) and netlist
(``c29ca9567a374f64…``) equal run 013's manifest. The GDS is now written with a fixed time
in its headers and reads ``5e68c4a7e88b1783…`` in this build and in the working tree's
build of the same layout, where run 013's carried its time of writing.

The patch
---------

The ECO stage's report on the patch build::

    patch cells added 8 removed 0 resized 0 moved 0 nets rerouted 21
    patch router violations 0
    before func ss setup wns 35.0 tns 0.0 hold wns 17.6 tns 0.0
    before func ff setup wns 121.9 tns 0.0 hold wns 6.1 tns 0.0
    before shift ss setup wns 640.2 tns 0.0 hold wns 17.6 tns 0.0
    before shift ff setup wns 771.8 tns 0.0 hold wns 6.1 tns 0.0
    before limits slew 0 capacitance 0 fanout 0
    nothing to repair
    routed database written with the changes

The eight gates lie within three rows and 1.4 um of the error flop (``runs/014-patch.png``,
added cells in red, the flop in blue). The sign-off command's frozen check compared the
patched layout with release 1.0's final DEF::

    PASS  frozen       6 of 6 items passed, 554 s
          ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
          clock_tree 0 changes, placement 0 changes
          cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 21

Slack by sign-off, release 1.0 (partition run) against the patch (ECO run), in ps:

=====  ======  ===============  ===============  ==============  ==============
Mode   Corner  Setup, 1.0       Setup, 1.1       Hold, 1.0       Hold, 1.1
=====  ======  ===============  ===============  ==============  ==============
func   SS      +38.0            +37.8            +18.0           +18.0
func   TT      +96.1            +96.1            +10.5           +10.5
func   FF      +124.9           +124.9           +6.1            +6.1
shift  SS      +647.8           +647.8           +18.0           +18.0
shift  TT      +731.8           +731.8           +10.5           +10.5
shift  FF      +776.8           +776.8           +6.1            +6.1
=====  ======  ===============  ===============  ==============  ==============

The patch's goals all pass (cells added 8 of at most 8, moved, removed and resized 0,
setup at SS +37.8 ps against at least +33.0, hold at FF +6.1 ps against at least +5.1).
Its bench passes 16 of 16 runs, coverage is 99.7% of lines and 99.3% of branches, and its
mutants check catches 30 of 30 and 19 of 20 control mutants. The control survivor is release
1.0's equivalent one (``cluster.sv:104``). No mutant that the command draws falls in the new
decode. Ten mutants of the decode written by hand (each register's flag removed, an error
on reads, release 1.0's rule and every address flagged read-only) were each caught by the
``registers`` run, outside this run.

The project's own checks of the patch::

    patch-equivalence        Verdict: EQUIVALENT (exit 0)
    patch-equivalence-fails  Verdict: NOT-EQUIVALENT (exit 1)
                             differs: the designs differ at apb_pslverr in frame 26; ...
                             PASS the patched layout differs from the released RTL at apb_pslverr
    patch-bench-fails        PASS registers: caught, ... APB write of 0x000 ended with pslverr 0, expected 1
                             PASS clusters: caught, ... APB write of 0x02c ended with pslverr 0, expected 1
                             PASS resets: caught, ... APB write of 0x02c ended with pslverr 0, expected 1
                             PASS reset_apb: caught, ... read-only write to 0x020 3 pclk edges after rst_n
                             rose: the write ended with pslverr 0, not 1
    patch-own-checks         PASS clock tree at SS, TT and FF, both modes (clk insertion 249.9 ps,
                             skew 25.8 ps at SS), SLVT 2.6% (1,391 of 52,633), utilization 54.0%,
                             views within 0.6 ps of flat timing
    patch-scan-shift         PASS, eight chains at their traced lengths
    patch-reset-xcheck       PASS on the patched RTL and the patched routed netlist

Hand-off of release 1.1
-----------------------

``make handoff`` wrote the views of the patch build. The manifest begins::

    "design": "doppler",
    "release": "1.1",
    "commit": "8e0566b610dc12a015058a91d63e48b6a9e80882",
    "modified_files": [],
    "patch": "ro_write_error",
    "released": doppler.lef 50fe9290925cdb13... equal, doppler_pins.csv 1638abfbe68c2629... equal
    doppler.gds   84222760 bytes  sha256 1a6c5c31ecaac848...
    doppler.lef   46523 bytes     sha256 50fe9290925cdb13...
    doppler.v     6776777 bytes   sha256 6838f31c87f3e219...

``PASS manifest: 17 files listed, 0 faults``. The Liberty views against flat timing of the
patched block, 1,108 port checks at each corner::

    PASS views SS: 1108 port checks, 0 over 10 ps, largest difference -0.6 ps (m_axis_tdata[43] hold_fall)
    PASS views TT: 1108 port checks, 0 over 10 ps, largest difference -0.5 ps (scan_out[2] setup_rise)
    PASS views FF: 1108 port checks, 0 over 10 ps, largest difference -0.5 ps (m_axis_tdata[32] hold_fall)

The patch build's DEF (``ec2f4b1798f29f15…``) and GDS (``1a6c5c31ecaac848…``) equal those
of the working tree's build.

The column on the patched partition
-----------------------------------

The column's flow read the patch build's views, GDS and parasitics. Its final DEF has the
SHA-256 ``10082d9f30030057…`` of release 1.0's column, since the abstract, the pin order
and the port timing of the views are unchanged; its GDS (``737494509a097508…``) holds the
patched partition and equals the working tree's build.

============================================  ==========================================
Check                                         Result
============================================  ==========================================
Flat timing of the column (106 items)         PASS, setup +21.6 ps (SS), hold +6.1 ps (FF)
Column spines, SS                             PASS, skew 2.6 ps (clk), 3.3 ps (pclk)
Column feed, flow's analysis, three rows      PASS, 0.64% and 0.30% (0.30% at the instances)
Port slack by sign-off                        +31.6 ps setup (SS), +15.7 ps hold (FF)
Drop by sign-off                              0.32% (2.25 mV at hold1458), 0.20%
Coverage, mutants                             99.7%, 99.3%; 27 of 30 and 15 of 20
DRC deck                                      0 violations on 399 of 1,995 windows
============================================  ==========================================

The drop reads 0.32% as in run 013. In run 012, with the check alone, it read 0.42%: both
runs load each instance with the same 53.1 mW, and the worst VDD point is a hold buffer in
the east channel, whose cells take their power from the column bench's workload. Run 012
played the workload before the long output stalls were added, under which the east outputs
toggled 791 M times a second against 157 M, and the channel drew 13.95 uW against 10.64 uW
(1.311 times). 2.25 mV x 1.311 gives 2.95 mV, the 0.42% of run 012 ("Column layout",
section "Drop and workload").

What went unchecked
-------------------

* The ECO configuration's goals are those of ``ro_write_error``. Another patch needs its own.
* The new tests sit inside the bench's existing twelve runs, since the command takes at most
  twelve, so no run of the list is only about the change.
* The copied cases' notes (``tests/cases/README.rst`` in the patch build) still give release
  1.0's case lengths; the cases themselves are regenerated and checked.
* The DRC deck ran on a sample of windows at each level, as in release 1.0.
