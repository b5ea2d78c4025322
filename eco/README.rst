Patches
=======

A change after release, whether functional or metal-only, is made as a patch to the released
routed database rather than by a new run of the layout flow. Each patch has a folder of its
own here, named after the change, and holds at least ``patch.tcl``.

Running a patch
---------------

::

    make eco-patch PATCH=NAME

copies the released routed database into ``build/doppler-eco/NAME/released/`` and runs the ECO
stage, finish, GDS and views in ``build/doppler-eco/NAME/``. The ECO stage sources the patch,
legalizes and routes what it changed, and then repairs the patched layout on its extracted
wires as it does for the partition (see "Back end", section "ECO"). Every stage of a
patch build has the usual content stamps, so an edit to the patch reruns only the stages after
it.

===============  ===============================  ============================================
Variable         Default                          Meaning
===============  ===============================  ============================================
``PATCH``        none                             the patch folder's name
``PATCH_DIR``    ``eco``                          where patch folders are found
``RELEASED``     ``build/doppler``                the released build
``RELEASED_DB``  ``$(RELEASED)/eco/doppler.odb``  the routed database that the patch starts
                                                  from, or the routing stage's where the
                                                  released build has no ECO stage
``PATCH_BUILD``  ``build/doppler-eco/$(PATCH)``   the patch build
===============  ===============================  ============================================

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

A patch must not place, route or repair. The stage compares the cells and nets with those
before the patch, legalizes only new and resized cells, takes the wires off every net whose
pins changed or moved, and routes them incrementally. The patched database then goes through
the usual repair, and the stage report lists both steps:

::

    patch cells added 0 removed 0 resized 1 moved 0 nets rerouted 2
    patch router violations 0
    before func ss setup wns 35.0 tns 0.0 hold wns 17.6 tns 0.0
    ...
    nothing to repair
    routed database written with the changes

``cells.rpt`` beside it names every cell that the patch or the repair added, removed, resized
or moved, with its cell before and after. The stage fails if the router leaves violations.

Every file of the patch folder is part of the stage's content stamp. A functional change also
needs the resynthesized netlist of the new RTL in the patch folder, since the equivalence
check of sign-off compares the patched layout with it. No tool computes a functional patch,
so the changed registers' fan-in cones are copied into the database by the patch, and dead
gates are removed.

An example, which makes one slew buffer stronger:

.. code-block:: tcl

    replace_cell load_slew2468 BUFx4_ASAP7_75t_L

Sign-off of a patch
-------------------

``signoff/doppler_eco.toml`` signs a patch build off with the partition's locked limits and
settings. It takes the patch name on the command line, and the resynthesized netlist for a
functional change:

::

    signoff run signoff/doppler_eco.toml -D patch=NAME
    signoff run signoff/doppler_eco.toml -D patch=NAME -D synth=eco/NAME/doppler.v

Its ``[frozen]`` table compares the patched layout with the released final DEF. A patch may
add and resize cells and change the signal wires. The ports, pins and their order, the
outline, the clock tree and the places of the released cells must stay as released, because
the column abuts the released outline and balances its clock spine to it. A cell that a
patch removes, or a cell that must move, is listed under ``except`` with its reason. A
metal-only patch adds ``base_layers`` to the kept items.
