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
``runs/release_1_1.rst``). Its patch and sign-off configuration are kept
at commit ``5bbdfdb``, and main carries no patch.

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

The table lists the stages and scripts.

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

Release 2.0 places spare cells across the core (``runs/release_2_0.rst``).
A change that fits them is made by rewiring spares in metal, which these
stages do not do yet: ``eco_patch.tcl`` adds base-layer cells.
