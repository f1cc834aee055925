.. ==========================================================================
.. README.rst : functional ECO stages on a routed layout
.. ==========================================================================

Functional ECO
==============

1 Use
=====

The stages in this folder change a routed release layout to match patched
RTL while every other cell keeps its place and most wires keep their
route. Release 1.1 was made with them on release 1.0's layout (run E1,
``runs/release_1_1.rst``), and its patch and sign-off configuration are
kept at commit ``5bbdfdb``. Release 2.1 was made on release 2.0's spare
cells in metal alone (section 3); its patch and configuration are kept at
commit ``15378e7``, and release 3.0 carries the change in its RTL. Main
holds no patch, so the stages stop at once until one is added, and their
base is main's own layout.

For a new change:

1. Check out the commit of the release to be changed and build its layout
   with ``make final``. That layout is the base (``ECO_BASE`` in
   ``tools/eco.mk``), with its synthesized netlist.
2. Write the change as a patch for ``patch -p1`` against the sources, with
   a header that gives its reason and the report or test that found it,
   and save it as ``eco/NAME.patch``. Every patch in the folder is applied
   in name order.
3. Run ``make eco-cone``. It copies the sources to ``build/eco/src``,
   applies the patches, synthesizes the copy with the release's script,
   and writes ``build/eco/patch.txt``: the changed register and port
   inputs, the patch cells, the gates of the old cone that die, and the
   goals for cells added, removed, moved and rerouted. Read it before the
   layout stages.
4. Run ``make eco``. The stages run in order, each on the database of the
   one before, in ``build/eco/orfs``: patch, placement of the new cells
   with every other cell locked, incremental routing, setup repair,
   routing of what the repair changed, fill, then the flow's final report
   and GDS.
5. Write a sign-off configuration for the ECO release. Release 1.1's
   (``signoff/lufira_gcr_1_1.toml`` at ``5bbdfdb``) is the pattern: the
   ECO's design file and netlist in ``[files]``, ``[frozen]`` ports, pins,
   outline, placement and clock tree, with the removed cells listed under
   ``except`` (``frozen_except.py --write`` prints the list), and the
   change's own test as an extra bench.

2 Files
=======

The table lists the stages and scripts of a change that adds cells.

===================  ======================================================
File                 Step
===================  ======================================================
``cone.py``          changed inputs, patch cells and dead gates, by
                     simulation of the old, new and routed netlists
``eco_patch.tcl``    adds the patch cells and nets, removes the dead gates
``eco_place.tcl``    places the new cells near their drivers and loads,
                     others locked
``eco_route.tcl``    incremental global and detailed routing of the
                     touched nets
``eco_repair.tcl``   setup repair on the extracted ECO, new and resized
                     cells only
``eco_fill.tcl``     fill cells again around the changed rows
``frozen_except.py`` the removed cells for ``[frozen] except``, and the
                     check that the configuration lists the same ones
===================  ======================================================

3 Metal-only change
===================

Release 2.0 places 55 clusters of spare cells across the core
(``runs/release_2_0.rst``). Release 2.1 is made on them in metal alone
(run E2, ``runs/release_2_1.rst``): no cell is added, removed, moved or
resized, and fill and decap stay. Its patch was ``counter_clear.patch``.

``make eco-metal`` runs the stages below on the routed release database
in ``build/eco/metal``, after the patched copy is synthesized as above.

=========================  ==================================================
Stage                      Work
=========================  ==================================================
``cone.py --rectify``      keeps each changed register input's old logic and
                           finds a select (one net of the patched netlist, or
                           two nets of its cone) under which the new input is
                           a constant or a layout net; the patch is the
                           select's cone and one correcting gate per input
``spare_map.py``           maps the patch onto the free spare kinds, buffers
                           nets over the fanout limit with spare ``buf_2``
                           cells, assigns each gate to the nearest free
                           spare of its kind or of a kind that can stand in
                           for it, shortens the wire by moving gates between
                           free spares, and checks the wired spares against
                           the patch on random patterns
``spare_rewire.tcl``       moves the spares' inputs from their tie nets to
                           the cone, drives new nets from their outputs,
                           moves the changed register inputs, disconnects
                           the outputs of retired gates, and fails if any
                           cell's master, place or orientation changed
``eco_route.tcl``          incremental global and detailed routing of the
                           nets whose pins changed, with no antenna diodes
``layers_touched.py``      the wire and via layers that the change touched
                           against the release's DEF, which are the masks
                           that it costs
=========================  ==================================================

``build/eco/spares/spares.txt`` lists the spares used (name, kind, the
function that it takes, place, distance from its gate's drivers and
loads) and the spares left in each cluster, for the next change.

The routing stage cannot hold the upper masks: lowering the top routing
layer for the change made the detailed router route 26,331 unchanged nets
anew (run E2c). A change that must keep masks has to route its
nets in a session in which every other net is special.

From release 3.0 each cluster also holds ``nor2b_1``, ``nand2b_1`` and
``mux2_1``, which take a correcting gate in one cell, and its flop is a
scan flop on a chain, with the clock, reset and scan enable of the chain
flop after it. A change that takes a spare flop onto another clock
rewires its clock and takes it off the chain in the same change, since a
chain must not cross clocks without a lockup latch.

4 Mapping-only run
==================

``make eco-spares-map`` maps release 2.1's cone onto the current layout's
spares with the reach, mapper, stand-ins and wire refinement of the
metal-only change, and rewires and routes nothing. The cone is kept in
``release_2_1_cone.json``, written by ``cone_anchor.py`` from release
2.1's cone on release 2.0's layout: each old net is named by the
registers or ports nearest to it in its fan-in and fan-out, so a new
layout places it at their centroid. The report compares the spares used,
the stand-ins and the distances with release 2.1's own mapping, and the
table lists the spares left in each cluster. A register name that the
layout lacks and a spare kind that no cluster holds both stop it
(``make eco-spares-map-fault``). The places of anchored nets are
estimates, within a median of 9 um and at most 197 um of the real
drivers on release 2.0's layout.
