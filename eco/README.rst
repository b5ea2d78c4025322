Patches
=======

A change of function after release is made as a patch, and each patch has a folder of its own
here, named after the change, which holds:

* ``*.patch``, unified diffs of the RTL, bench and model for a functional change. They are
  applied to a copy of the sources and never to the released files.
* ``patch.tcl``, the edits to a copy of the released routed database, for a patch that is made
  in the layout as an ECO.

A patch without ``patch.tcl`` is laid out anew with the partition's flow, outline and pins
(``port_defects``, release 3.0, section "Patch port_defects"). Releases 1.1 and 2.0 build on
the ECO of ``ro_write_error``. The metal-only ECO of ``write_refused_flag`` (release 2.1) is
not part of ``make signoff`` or CI since release 3.0 lays its function out anew; its scripts
stay here and run as committed at 874427f.

The released build is only read, so release 1.0 stays as it was built. A patch may be
stacked on another (``PATCH_BELOW_NAME`` in ``eco/patch.mk``): the lower patch's diffs are
applied to the copy first, and the checks that must fail take the lower patch's copy as the
function before the patch. A metal-only patch (``PATCH_KIND_NAME = metal``) starts from the
final database of the build that ``PATCH_RELEASED_NAME`` names, uses its spare cells, and
routes its changed nets with every other wire held (section "Patch write_refused_flag").

Running a patch
---------------

::

    make eco-patch PATCH=NAME

copies ``rtl``, ``tb``, ``model``, ``tests`` and ``designs`` into
``build/doppler-eco/NAME/source/`` and applies the folder's diffs to the copy in name order.
The copy's model then writes its cases again and checks them, and a design description is
written for the copy that names the copied files. The patched RTL is synthesized into
``build/doppler-eco/NAME/synth/``. The released routed database is copied into
``released/`` of the patch build, and the ECO stage, finish, GDS and views run on it there.

The ECO stage sources ``patch.tcl``, legalizes and routes what it changed, and then repairs
the patched layout on its extracted wires as it does for the partition ("Back end", section
"ECO"). Every stage of a patch build has the usual content stamps. The layout changes through
``patch.tcl`` alone, which is part of the ECO stage's stamp. The diffs are part of the copy's
stamp, so an edit to a diff redoes the copy and synthesis but leaves the layout as it is.

The netlist of the patched RTL is built by make in the patch build and is never committed.
Sign-off and the equivalence targets read it from there. A patch without diffs, such as a
resized cell, gets a copy of the released sources.

=================================  ================================================================
Target (with ``PATCH=NAME``)       What it does
=================================  ================================================================
``make eco-source``                the patched copy of the sources, its cases and its design
                                   descriptions (the partition's and the column's), in
                                   ``source/``
``make eco-synth``                 ``eco-source``, then synthesis of the patched RTL into
                                   ``synth/doppler.v``
``make eco-patch``                 ``eco-synth``, then the ECO stage, finish, GDS and views
``make eco-equivalence``           proves the patched layout's final netlist equal to the patched
                                   RTL
``make eco-equivalence-fails``     the same proof against the function before the patch
                                   (release 1.0's RTL, or the copy of the patch below a stacked
                                   one), which passes only when the proof fails at the port
                                   that ``FAILS_AT_NAME`` names
``make eco-function``              the patched copy's bench, coverage and mutants, judged by the
                                   sign-off command into ``build/signoff-eco-function/NAME``
``make eco-bench``                 the patched copy's bench alone, as CI runs it
``make eco-bench-fails``           the patched copy's bench on the function before the patch, in the runs
                                   of ``BENCH_FAILS_NAME``, which passes only when each run
                                   fails with its expected line
``make eco-bench-lanes``           the runs of ``BENCH_LANES_NAME`` on copies of the patched top and of the
                                   top before the patch built at ``BENCH_LANES`` (3), which must pass
                                   on the first and fail with their line on the second
``make eco-column-bench-fails``    the patched copy's column bench on the function before the patch and
                                   column top, in the runs of ``COLUMN_BENCH_FAILS_NAME``, in the
                                   same form
``make eco-picture``               ``patch.png`` of the patched area, with the cells whose names
                                   begin with ``NAME_`` in red, over ``PICTURE_WINDOW_NAME``
=================================  ================================================================

The equivalence targets read the final netlist, so they run after ``make eco-patch``. The two
targets that must fail show that the change reached the layout and that the bench can tell
the releases apart.

===================  ======================================  ====================================
Variable             Default                                 Meaning
===================  ======================================  ====================================
``PATCH``            none                                    the patch folder's name
``PATCH_DIR``        ``eco``                                 where patch folders are found
``RELEASED``         ``build/doppler``                       the released build
``RELEASED_DB``      ``$(RELEASED)/eco/doppler.odb``         the routed database that the patch
                                                             starts from, or the routing stage's
                                                             where the released build has no ECO
                                                             stage
``PATCH_BUILD``      ``build/doppler-eco/$(PATCH)``          the patch build
``PATCH_SOURCE``     ``$(PATCH_BUILD)/source``               the patched copy of the sources
``RELEASE_PATCH``    ``ro_write_error``                      the patch of the current release
``PARTITION_BUILD``  ``build/doppler-eco/$(RELEASE_PATCH)``  the partition that the column places
===================  ======================================  ====================================

Format of a patch
-----------------

``patch.tcl`` is sourced in the layout tool's session with the released routed database, the
libraries of SS and FF and both modes' constraints loaded, and with ``block`` set to the
database's block. It holds OpenROAD commands and odb calls only, and edits cells and
connections:

* ``replace_cell`` changes a cell's size or threshold voltage.
* ``insert_buffer`` with ``-buffer_name`` and ``-net_name`` adds a buffer.
* ``odb::dbInst_create``, ``dbITerm connect`` and ``disconnect`` add gates and rewire pins.
  A new instance must be given a location and the status ``PLACED``.

A patch must not run placement, routing or repair. The stage compares the cells and nets with
those before the patch, legalizes only new and resized cells while the others are locked,
takes the wires off every net whose pins changed or moved, and routes them incrementally. The
patched database then goes through the usual repair. The stage report ``summary.rpt`` lists
both steps (see the patch ``ro_write_error`` below for an example). ``cells.rpt`` beside it
names every cell that the patch or the repair added, removed, resized or moved, with its cell
before and after. The stage fails if the router leaves violations.

No tool computes a functional patch. The patch builds the changed logic from library cells,
written from the RTL diff, and removes gates that the change leaves without a load. Every flop
of the block has only QN connected, which carries the complement of the register's value, so
logic that reads a register starts from the complement. The proof of ``make eco-equivalence``
checks the result against the patched RTL.

The diffs are written against the repository root (``patch -p1``). A diff of the model must
leave the cases that the copy's model writes in step with the copy's bench, because the copy
regenerates and checks them before synthesis.

An example, which makes one slew buffer stronger:

.. code-block:: tcl

    replace_cell load_slew2468 BUFx4_ASAP7_75t_L

Sign-off of a patch
-------------------

``signoff/doppler_eco.toml`` signs a patch build off with the partition's locked limits and
settings. It takes the patch name on the command line:

::

    signoff run signoff/doppler_eco.toml -D patch=NAME

It reads the patched copy's design description (``source/designs/doppler.json``) and the
netlist of the patch build (``synth/doppler.v``), so the bench, coverage, mutants and
equivalence checks all see the patched design. Both are made by ``make eco-patch``.

Its ``[frozen]`` table compares the patched layout with the released final DEF. A patch may
add and resize cells and change the signal wires. The ports, pins and their order, the
outline, the clock tree and the places of the released cells must stay as released, because
the column abuts the released outline and balances its clock spine to it. A cell that a patch
removes, or a cell that must move, is listed under ``except`` with its reason.

Base layers
-----------

The partition holds no spare cells. Every functional patch therefore places new gates in free
sites, which changes the base layers (the device layers such as active and gate, M1 and the
cells' own layers) along with the routing above them, and needs new masks for all of them.

A metal-only patch would change only the routing layers. It needs cells that are already on
the die to rewire, which the layout flow would have to provide from the start:

* spare cells, or programmable filler or gate-array cells, placed, tied off and kept through
  repair and fill
* a list of the spare cells with their locations, from which a patch takes its gates
* ``base_layers`` in the keep list of the ``[frozen]`` table, so that sign-off checks that the
  base layers are as released

Release 2.0 provides 65 spare groups ("Back end", section "Spare cells
(release 2.0)"): each holds a scan flop, eight gates and a buffer, tied off, and its own tie
cells, named ``spare_<unit>_<index>_<cell>``. ``make handoff-2.0`` lists
them with their places and the nearest leaf net of every clock branch (``spares.csv``).

A metal-only fix on release 2.0 takes its gates and flop from the groups near the logic that it
changes, found by query on the names, and rewires them. The used cells keep their names,
masters and sites, so its ``[frozen]`` table keeps ``base_layers`` with no exception, and its
goals hold cells added, removed, moved and resized at 0. A spare flop needs three more steps:

* Its clock pin joins a leaf net of the clock and of the gated branch that drive the registers
  of the logic it changes: the fix takes the registers that the new flop feeds or is fed by,
  traces their clock pins' nets up the tree to the port and to the first clock gate, and picks
  the leaf net of that branch nearest to the flop. The nearest leaf of any branch is not enough:
  in the west band ``pclk`` leaves of the APB bridge lie beside ``clk`` leaves of the register
  file and ingest, and in the east band the gated branches of the lanes, the post-processing
  and the rotator lie side by side, so the nearest leaf often has the wrong clock or gate.
* Its scan input and output join a chain of that clock, between two neighbours of the chain
  that lie near it, and the chain's length and order go into the fix's notes. Chains 0 to 6
  are on ``clk`` and chain 7 on ``pclk``.
* Its D, SE and SI leave the group's low tie net. The clock tree then has one more sink on one
  leaf net, which the fix's ``[frozen]`` table lists as the clock tree's one exception.

The floorplan and scan check then counts one spare flop fewer out of the chains
(``SPARE_FLOPS``), and the fix's equivalence proof and bench cover the new register under the
name of the spare instance.

Patch ro_write_error
--------------------

From release 1.1 a write to a read-only register completes with ``apb_pslverr`` set and has
no effect, so that a driver's write to the wrong register is reported instead of being
dropped silently. Release 1.0 completes such a write without an error. The read-only
registers are ``ID``, ``TRACK_LIVE``, ``DOPPLER_VALID``, ``POSITION_VALID``,
``PROFILE_COUNT`` and every ``DOPPLER[i]`` and ``STEP[i]``. Everything else on the APB port
behaves as in release 1.0 ("Doppler estimator macro: interface", section "APB").

======================  ========================================================================
File                    Content
======================  ========================================================================
``rtl.patch``           a ``read_only`` decode in the register file, and
                        ``response_error <= !listed || (access_write && read_only)``
``bench.patch``         the bench of the patched copy
``column_bench.patch``  the column's bench of the patched copy (below)
``model.patch``         the model of the patched copy
``patch.tcl``           the same change in a copy of the released routed database
======================  ========================================================================

``patch.tcl`` finds the register file's error flop (``u_reg_file.response_error``) and the QN
nets of ``pending``, ``access_write`` and ``access_address[9:0]`` by query. The address is
held as a word address (byte address bits 11:2). The patch decodes the read-only words, which
are 0x000, 0x008 to 0x00B and 0x010 to 0x02F with bits 9:6 at zero (byte addresses 0x000,
0x020 to 0x02C and 0x040 to 0x0BC), and ORs the decode, qualified by a pending write, into
the flop's D. While ``pending`` is low, D holds the flop's value as before. Eight cells are
added, all LVT (``_ASAP7_75t_L``). Each is named after the net that it drives, with the
suffix ``_gate``, because a netlist may not give a cell and a net the same name:

=========  ===================================  ================================================
Cell       Instance                             Output
=========  ===================================  ================================================
NAND2x1    ``ro_write_error_low_pair_gate``     address bit 1 or bit 0 set
NAND2x1    ``ro_write_error_low_bits_gate``     bit 3 set, or bits 1:0 clear
AND4x1     ``ro_write_error_first_page_gate``   bits 5, 4 and 2 clear and the above (``ID``,
                                                and ``TRACK_LIVE`` to ``PROFILE_COUNT``)
XOR2x1     ``ro_write_error_value_pages_gate``  bits 5:4 at 01 or 10 (``DOPPLER[i]`` and
                                                ``STEP[i]``)
AND4x1     ``ro_write_error_upper_zero_gate``   bits 9:6 clear
OA21x2     ``ro_write_error_read_only_gate``    either page decode, with bits 9:6 clear
NOR2x1     ``ro_write_error_write_gate``        ``pending`` and ``access_write``
AO21x1     ``ro_write_error_d_gate``            a pending write to a read-only register, or
                                                the flop's former D
=========  ===================================  ================================================

Each cell takes the free site nearest to the flop, found by scanning the rows within five rows
of it for gaps between the placed cells, on the site grid and in the row's orientation. In
the patch build all eight lie within three rows and 1.4 um of the flop. No released cell
moves, the clock tree is untouched, and no flop is added, so the scan chains stay as released.

The ECO stage routed the patch without violations and found nothing to repair on its own
extraction::

    patch cells added 8 removed 0 resized 0 moved 0 nets rerouted 21
    patch router violations 0
    before func ss setup wns 35.0 tns 0.0 hold wns 17.6 tns 0.0
    before func ff setup wns 121.9 tns 0.0 hold wns 6.1 tns 0.0
    ...
    nothing to repair
    routed database written with the changes

The patched LEF abstract has the same SHA-256 as release 1.0's, and the patched layout's
final netlist is proved equivalent to the patched RTL.

The column's bench
~~~~~~~~~~~~~~~~~~

A column places the patched partition, so its bench must expect the patched function.
``column_bench.patch`` (54 lines) changes ``tb/doppler_column_tb.sv`` in the patched copy only;
the released bench stays as it is. It changes what follows from the new write rule and
nothing else:

* ``read_only`` and ``refused`` decode the read-only words as the partition's bench does, and
  an access clear of resets must end with ``apb_pslverr`` equal to ``refused`` (before: set
  only for an unlisted address). The message gives the value expected.
* A write to a read-only register that is refused near a reset may return the register's value
  on ``prdata``, since the register file refuses it and not the reset; only a refusal by the
  reset is still held to 0.
* The cases are read from the folder that ``+cases=`` names, so that the column plays the
  patched model's cases, where the ``registers``, ``clusters`` and ``resets`` cases write to
  the read-only registers and read back that nothing changed; without it they are read from
  ``tests/cases`` as before.

No run, case, check or length is removed or shortened, and the run list is the released
column's. Both columns' design descriptions are the patched copy's: ``doppler_column``
(release 1.1) and ``doppler_column_1200`` (release 1.2) name the patched partition RTL, the
patched column bench and the patched cases. Until release 1.2.1 the column's description named
release 1.0's RTL and bench, so its bench, gate-level runs, coverage and mutants in runs 014
and 016 checked release 1.0's write rule, not the function of the layout they signed off
(design review, section "Faults found after release").

``make eco-column-bench-fails`` runs the patched column bench on release 1.0's RTL in three
runs; each must fail with its expected line::

    PASS column registers: caught, ERROR at 6561.337 ns, cycle 6920: u_carrier_0: APB write of 0x000 ended with pslverr 0, expected 1
    PASS column clusters: caught, ERROR at 5917.337 ns, cycle 6235: u_carrier_4: APB write of 0x02c ended with pslverr 0, expected 1
    PASS column resets: caught, ERROR at 14407.647 ns, cycle 15258: u_carrier_6: APB write of 0x02c ended with pslverr 0, expected 1

Targets of ro_write_error
-------------------------

The patch's targets are goals in ``signoff/doppler_eco.toml``. Their bounds follow from the
change's logic, with the slacks of release 1.0 (run 013) as the starting point.

* Cells added, at most 8. The decode reads twelve nets (ten address bits, ``pending`` and
  ``access_write``) and feeds one existing D. With gates of up to four inputs the eight gates
  above are what the logic takes. A patch that needs repair cells on top of them misses the
  target on purpose, so that its repair is looked at before release.
* Cells moved, removed and resized, none. The change only adds logic, and the column abuts the
  released placement.
* Setup at SS, at least +33.0 ps. The change adds one AO21 to the error flop's D path and one
  input load to each of the twelve nets it reads, which costs a path through them about one
  gate delay (20 to 30 ps at SS). In release 1.0 every path through those nets had at least
  211 ps of setup slack at SS, and the error flop's D had 425 ps, so none of them can become
  the block's worst path. The worst stays at release 1.0's +38.0 ps, and 5 ps are kept for
  the extraction of the 21 rerouted nets.
* Hold at FF, at least +5.1 ps. The added loads slow the paths through the twelve nets, which
  only raises their hold slack, and the new path through the decode has at least three gates.
  The worst hold stays where release 1.0 had it (+6.1 ps), less 1 ps for the rerouted nets.

On the patch build, static timing of the final netlist and parasitics gives what the bounds
assume. The error flop's D has 385 ps of setup at SS (425 ps in release 1.0) and 43.2 ps of
hold at FF (55.6 ps). The paths through the twelve nets lost up to 24.8 ps of setup at SS
(``access_address[1]``, from 250.2 to 225.4 ps) and keep at least 196.7 ps, and their hold at
FF rose from at least 18.3 to at least 23.3 ps.

Patch write_refused_flag
------------------------

From release 2.1 bit 5 of ``STATUS``, ``WRITE_REFUSED``, is set in the cycle in which the
register file refuses a write (an unlisted address, or a read-only register as in release
1.1), and cleared by writing 1 to it or by ``rst_n``. The chip's system bus completes a posted
write before the APB access ends, so software polls this flag to learn of a refused write
("Doppler estimator macro: interface", section "Registers"). The patch is stacked on
``ro_write_error``: its diffs apply to the copy after that patch's diffs, and its layout
starts from release 2.0's final routed database (``build/doppler-spares``), fill included. It
is the first metal-only fix: it uses release 2.0's spare cells and changes wires and vias on
M1 to M6 and V1 to V5 only.

======================  ========================================================================
File                    Content
======================  ========================================================================
``rtl.patch``           ``status`` and ``status_events`` six bits wide, with
                        ``write_refused = pending && access_write && refused``, where
                        ``refused`` is the condition that sets ``response_error``
``model.patch``         the model of the patched copy
``bench.patch``         the bench of the patched copy
``column_bench.patch``  the column's bench of the patched copy
``patch.tcl``           the same change made from spare cells in release 2.0's final database
``spares.txt``          the spare cells that the fix uses, and the register that the used flop
                        holds
======================  ========================================================================

The function
~~~~~~~~~~~~

The flag's next state and its read term are, with ``error_next`` the D of
``response_error``, which during ``pending`` holds the refusal::

    next = !rst & (pending & access_write & error_next | flag & !(write_status & data[5]))
    read_data[5] next = old read_data[5] next | pending & (address == STATUS) & flag

A refused write is never a write to ``STATUS``, so the set and the clear cannot meet. The
read term is ORed behind the read-data flop's hold multiplexer: while ``pending`` is low the
term is 0 and the flop keeps its value as before.

How the objects are found
~~~~~~~~~~~~~~~~~~~~~~~~~

``patch.tcl`` uses the queries of ``flow/metal_procs.tcl`` and finds every object from the
register names of the RTL. It writes what it found and every connection that it made to
``eco/changes.rpt`` of the patch build.

* Registers: the five ``u_reg_file.status[*]`` flops, ``pending``, ``access_write``,
  ``access_data[5]``, ``response_error`` and ``response_read_data[5]``, by name.
* Clock leaf: the one net on the clock pins of the five status flops,
  ``clknet_leaf_3_clk``. It is a leaf of the ungated ``clk``, which runs in every cycle in
  which the flag can change. The nearest leaf is not taken as such (design review SR-2).
* Write strobe and address decode: ``pending & access_write`` is a NOR2 of the two flops' QN
  nets (release 1.1's patch added a second one). The ``STATUS`` write strobe is the AND2 of
  such a net and an address decode, found within three gates of every status flop's D, and
  the AND2's other input is the decode of ``STATUS``.
* Reset: the inputs of the status flops' next-state gates that lead back to
  ``rst_registers`` through inverters and buffers only are ``net162`` (bits 1, 2 and 4) and
  ``net163`` (bits 0 and 3, through the inverter ``rebuffer163`` from ``net162``). The flag
  takes ``net162``, through which the other passes, active high. In test mode this reset
  comes from the pin as for every other flop. Had the net carried wires on a held layer, the
  query would have walked up the inverter and buffer path to the first net without.
* Spare groups: the register file's group nearest to the status flops (``spare_reg_file_3``,
  about 4 um away) takes the flop and its next-state logic; of the others, the group nearest
  to ``response_read_data[5]`` (``spare_reg_file_1``, about 9 um from it) takes the read term.
* Scan: the flop joins the chain that holds the status flops between the two consecutive
  flops of that chain that make the shortest detour through it, ``status[1]`` and
  ``status[4]``. It takes ``status[1]``'s output net on its SI, gives its QN to ``status[4]``'s
  SI, and takes ``status[4]``'s scan enable net. The chain grows by one flop, and its
  ``scan_out`` flop and every other chain stay.

Change list
~~~~~~~~~~~

The connections that ``patch.tcl`` made, as it wrote them (run 022)::

    connect spare_reg_file_3_sdfh/QN (SDFHx1_ASAP7_75t_L) to write_refused_flag_n
    disconnect spare_reg_file_3_inv_0/A from tie net spare_reg_file_3_low
    connect spare_reg_file_3_inv_0/A (INVx1_ASAP7_75t_L) to write_refused_flag_n
    connect spare_reg_file_3_inv_0/Y (INVx1_ASAP7_75t_L) to write_refused_flag
    disconnect spare_reg_file_3_inv_1/A from tie net spare_reg_file_3_low
    connect spare_reg_file_3_inv_1/A (INVx1_ASAP7_75t_L) to _001015_
    connect spare_reg_file_3_inv_1/Y (INVx1_ASAP7_75t_L) to write_refused_data_5
    disconnect spare_reg_file_3_nand2_0/A from tie net spare_reg_file_3_high
    connect spare_reg_file_3_nand2_0/A (NAND2xp5_ASAP7_75t_L) to _037464_
    disconnect spare_reg_file_3_nand2_0/B from tie net spare_reg_file_3_high
    connect spare_reg_file_3_nand2_0/B (NAND2xp5_ASAP7_75t_L) to write_refused_data_5
    connect spare_reg_file_3_nand2_0/Y (NAND2xp5_ASAP7_75t_L) to write_refused_kept
    disconnect spare_reg_file_3_nor2_0/A from tie net spare_reg_file_3_low
    connect spare_reg_file_3_nor2_0/A (NOR2xp33_ASAP7_75t_L) to _007465_
    disconnect spare_reg_file_3_nor2_0/B from tie net spare_reg_file_3_low
    connect spare_reg_file_3_nor2_0/B (NOR2xp33_ASAP7_75t_L) to _007516_
    connect spare_reg_file_3_nor2_0/Y (NOR2xp33_ASAP7_75t_L) to write_refused_write
    disconnect spare_reg_file_3_aoi22/A1 from tie net spare_reg_file_3_high
    connect spare_reg_file_3_aoi22/A1 (AOI22xp5_ASAP7_75t_L) to write_refused_write
    disconnect spare_reg_file_3_aoi22/A2 from tie net spare_reg_file_3_high
    connect spare_reg_file_3_aoi22/A2 (AOI22xp5_ASAP7_75t_L) to ro_write_error_d
    disconnect spare_reg_file_3_aoi22/B1 from tie net spare_reg_file_3_high
    connect spare_reg_file_3_aoi22/B1 (AOI22xp5_ASAP7_75t_L) to write_refused_flag
    disconnect spare_reg_file_3_aoi22/B2 from tie net spare_reg_file_3_high
    connect spare_reg_file_3_aoi22/B2 (AOI22xp5_ASAP7_75t_L) to write_refused_kept
    connect spare_reg_file_3_aoi22/Y (AOI22xp5_ASAP7_75t_L) to write_refused_next_n
    disconnect spare_reg_file_3_nor2_1/A from tie net spare_reg_file_3_low
    connect spare_reg_file_3_nor2_1/A (NOR2xp33_ASAP7_75t_L) to net162
    disconnect spare_reg_file_3_nor2_1/B from tie net spare_reg_file_3_low
    connect spare_reg_file_3_nor2_1/B (NOR2xp33_ASAP7_75t_L) to write_refused_next_n
    connect spare_reg_file_3_nor2_1/Y (NOR2xp33_ASAP7_75t_L) to write_refused_next
    disconnect spare_reg_file_3_sdfh/D from tie net spare_reg_file_3_low
    connect spare_reg_file_3_sdfh/D (SDFHx1_ASAP7_75t_L) to write_refused_next
    disconnect spare_reg_file_3_sdfh/CLK from tie net spare_reg_file_3_low
    connect spare_reg_file_3_sdfh/CLK (SDFHx1_ASAP7_75t_L) to clknet_leaf_3_clk
    disconnect spare_reg_file_3_sdfh/SE from tie net spare_reg_file_3_low
    connect spare_reg_file_3_sdfh/SE (SDFHx1_ASAP7_75t_L) to scan_enable_0_2391967
    disconnect spare_reg_file_3_sdfh/SI from tie net spare_reg_file_3_low
    connect spare_reg_file_3_sdfh/SI (SDFHx1_ASAP7_75t_L) to _000162_
    disconnect u_reg_file.status\[4\]$_DFF_P_/SI from net _000162_
    connect u_reg_file.status\[4\]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) to write_refused_flag_n
    disconnect spare_reg_file_1_nand2_0/A from tie net spare_reg_file_1_high
    connect spare_reg_file_1_nand2_0/A (NAND2xp5_ASAP7_75t_L) to _036774_
    disconnect spare_reg_file_1_nand2_0/B from tie net spare_reg_file_1_high
    connect spare_reg_file_1_nand2_0/B (NAND2xp5_ASAP7_75t_L) to write_refused_flag
    connect spare_reg_file_1_nand2_0/Y (NAND2xp5_ASAP7_75t_L) to write_refused_read_n
    disconnect spare_reg_file_1_nor2_0/A from tie net spare_reg_file_1_low
    connect spare_reg_file_1_nor2_0/A (NOR2xp33_ASAP7_75t_L) to _007465_
    disconnect spare_reg_file_1_nor2_0/B from tie net spare_reg_file_1_low
    connect spare_reg_file_1_nor2_0/B (NOR2xp33_ASAP7_75t_L) to write_refused_read_n
    connect spare_reg_file_1_nor2_0/Y (NOR2xp33_ASAP7_75t_L) to write_refused_read
    disconnect spare_reg_file_1_nor2_1/A from tie net spare_reg_file_1_low
    connect spare_reg_file_1_nor2_1/A (NOR2xp33_ASAP7_75t_L) to _049821_
    disconnect spare_reg_file_1_nor2_1/B from tie net spare_reg_file_1_low
    connect spare_reg_file_1_nor2_1/B (NOR2xp33_ASAP7_75t_L) to write_refused_read
    connect spare_reg_file_1_nor2_1/Y (NOR2xp33_ASAP7_75t_L) to write_refused_read_data_n
    disconnect spare_reg_file_1_inv_0/A from tie net spare_reg_file_1_low
    connect spare_reg_file_1_inv_0/A (INVx1_ASAP7_75t_L) to write_refused_read_data_n
    connect spare_reg_file_1_inv_0/Y (INVx1_ASAP7_75t_L) to write_refused_read_data
    disconnect u_reg_file.response_read_data\[5\]$_DFFE_PP_/D from net _049821_
    connect u_reg_file.response_read_data\[5\]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) to write_refused_read_data

Eleven spares are used (``spares.txt``): the group's flop, both inverters, a NAND2, both
NOR2 and the AOI22 of ``spare_reg_file_3``, and a NAND2, both NOR2 and an inverter of
``spare_reg_file_1``. Every other spare input stays on its tie net. No cell is added,
removed, moved or resized, and fill stays. The spares keep their names and their dont-touch
marks.

Held layers
~~~~~~~~~~~

The router also moves wires of nets that a change does not touch, and neither the wire type
FIXED nor dont-touch stops it. The changed nets are therefore routed in a session of their
own (``flow/metal_route.tcl``) on the patched DEF, in which every other net has its wires
turned into special wiring, which the router keeps as it is. The changed nets route on M2 to
M6 alone. ``scripts/def_splice.py`` then takes their wires from that session's DEF into the
patched DEF, checking that each has the same connections in both, and the spliced DEF is read
back as the routed database (``flow/metal_load.tcl``), where the spares get their dont-touch
marks again. A DEF written from the released database and read back is the same file, byte
for byte, so the splice changes nothing else. ``patch.tcl`` fails if a changed net had wires
on a held layer before the change.

26 nets are rerouted:

=====================================  =====  ================================================
Kind                                   Nets   Names
=====================================  =====  ================================================
new nets of the flag and read term     11     ``write_refused_*``
tie nets of the two groups             4      ``spare_reg_file_1_low``, ``_1_high``,
                                              ``spare_reg_file_3_low``, ``_3_high``
register outputs with a new load       4      QN of ``pending``, ``access_write``,
                                              ``access_data[5]`` and ``status[1]`` (the scan
                                              link)
logic nets with a new load             4      the write strobe, the ``STATUS`` decode, the
                                              error flop's D and the reset
read data bit 5                        1      the former D of ``response_read_data[5]``
clock leaf                             1      ``clknet_leaf_3_clk``, one sink more
scan enable                            1      the scan enable net of ``status[4]``
=====================================  =====  ================================================

``make fix-layers`` counts the nets changed on each layer from the two final DEFs: M1 to M6
and V1 to V5 change, and M7, M8, M9 and V6 to V8 show no difference, nor does any cell's
master or place. Its bad input moves one M7 wire by 80 nm (``make fix-layers-fails``).

Patch port_defects
------------------

The patch repairs three defects at the ports of the function of release 2.1 (both patches
above), and release 3.0 lays the result out anew (``flow/release3.mk``, ``make release3``).
It has no ``patch.tcl``: the valid bits of the history table lose two flops and gain logic in
every track, which no set of spare cells near the cluster could carry.

======================  ========================================================================
File                    Content
======================  ========================================================================
``rtl.patch``           the three repairs below
``model.patch``         the model of the patched copy: the history position counts the slot
                        strobes, with two self-tests of it
``bench.patch``         the bench of the patched copy: a test of each repair inside the runs
                        ``slot`` and ``reset_apb`` (the command takes twelve runs, which the
                        bench has), also run alone as ``slot_history``, ``slot_aging`` and
                        ``reset_stream``, and ``+lanes=N`` for a macro built at another LANES
======================  ========================================================================

The tests, each seen to fail on the function before the patch (``make eco-bench-fails
PATCH=port_defects``) and, at LANES = 3, to pass on the patched copy and fail before it
(``make eco-bench-lanes PATCH=port_defects``):

* ``slot_history``: clusters at taps 12 and 33 allocate tracks 0 and 1 of antenna 0 in slot 8,
  and the strobe of slot 12 is placed at every cycle from the end of the transform to 32 cycles
  after the last entry write, each time after a fresh reset; then again with four strobes in
  consecutive cycles, so that the last one clears the position being written. Each track must
  have a beat in the strobe's sweep or read live after it. ``slot`` probes only the cycles
  around each entry write.
* ``reset_stream``: ``rst_n`` falls at four phases of the ``clk`` period at beats 0, 85 and 170
  of a block at full rate, and the stream may take no beat from the second edge after the fall.
  A block follows each reset at once and must count no error. The bench's output monitor checks
  the same rule in every run.
* ``slot_aging``: slots numbered 0 to 9, 0, 1, 2, and again in a random order, with one track
  seen in slot 6, which must read dead after the fourth strobe without it; then entries in slots
  7 and 9 at taps 10 and 14 and a cluster at tap 18 in slot 0, which must match the entry of
  slot 9.

What each diff of ``rtl.patch`` changes, with the rule that it keeps ("Doppler estimator
macro: specification", sections "History table" and "Resets"):

* ``rtl/cluster.sv``: a slot strobe clears the new slot's position of the valid bits at the edge
  that ends the strobe's cycle, and an entry write sets its bit at the next edge, with no
  pending flops between. The rotator takes the live tracks at that same edge, so every entry is
  in the strobe's sweep or live after it.
* ``rtl/ingest.sv`` and ``rtl/doppler.sv``: the ``s_axis_tready`` flop is also cleared by
  the synchronizer's output, so the stream takes at most the beat at the first edge after
  ``rst_n`` falls. It samples the reset's asynchronous assertion with no second stage, which
  ``signoff/doppler_release3.toml`` lists as a crossing with its reason.
* ``rtl/slot_timing.sv``: the history position counts the slot strobes, 0 after ``rst_n``,
  instead of taking the slot number modulo 4, so a track dies four slots after it was last
  seen whatever the numbering of the slots.
