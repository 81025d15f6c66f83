Releases
========

A release of Heliotrope-SCE is the block ``heliotrope_sce`` at a tagged
commit: the frozen RTL, its testbench and reference model, the constraints of
FULL, LOW and SHIFT, the layout flow from synthesis to GDS with the hold ECO
and the metal-only ECO stage, the sign-off configuration, and the hand-off
views that integration reads. Both releases have the same RTL, constraints,
outline, pins and interface.

========= ======== ==================================================================
Release   Tag      What changed
========= ======== ==================================================================
1.1       ``v1.1`` the hold repair with the kit's hold cells at the ends that need
                   them, macro clocks ahead of their write registers, hold margins
                   from the measured estimate error, output ports timed in the flow
                   as sign-off times them (runs/hold_cells_01.rst); 1,774 hold
                   cells where 1.0 had 5,706
1.0       ``v1.0`` first release
========= ======== ==================================================================

Contents
--------

==================================== ===========================================================
Item                                 Where
==================================== ===========================================================
RTL and memories' wrappers           ``rtl/``, with the macros' simulation models in ``models/``
testbench and reference model        ``tb/``, with the planted faults in ``tests/faults/``
constraints                          ``constraints/``
layout flow and hand-off             ``flow/``, ``scripts/``, the tool commands in ``tools/``
sign-off configuration               ``signoff/``
hand-off views kept in the release   ``handoff/``: LEF, Liberty of FULL and LOW at SS and FF,
                                     plain SDC of each mode and corner, the pin order of each
                                     neighbour and ``MANIFEST``
documents                            ``doc/``: the specification, interface, integration notes,
                                     verification, scan chains and design review
run records                          ``runs/``
==================================== ===========================================================

The GDS, netlist and SPEF are not kept in the repository. ``make handoff``
builds them, and ``handoff/MANIFEST`` gives the size and SHA-256 that each
must have.

Rebuilding and checking
-----------------------

With the tools that ``tools/README.rst`` lists, check out the release's tag
into a clean folder, make ``build`` a link to an empty folder outside it, and
run:

.. code-block:: sh

   git checkout v1.1        # or v1.0
   make signoff SIGNOFF_ARGS=--release
   make handoff handoff-checks

The first command builds the layout and the kept views from the sources,
runs the whole sign-off with the release bars and then the project's own
checks. The second builds every hand-off view and checks the constraints,
the timing models, the pin order and the manifest. Both use the thread
counts that ``make`` sets, at which the layout and the views repeat bit for
bit, so each release rebuilds its own ``handoff/MANIFEST``. The record of
figures that the release bars compare with (``runs/signoff.csv``) is written
by its own run, ``make signoff SIGNOFF_ARGS=--record``, before the release
run.

Figures
-------

The README's table of targets gives the figures of release 1.1's layout, with
release 1.0's beside each row that moved. ``runs/release_1_1.rst`` and
``runs/release_1_0.rst`` give the verdict lines of the runs that built and
checked each release.

Estimates and limits
--------------------

Power and static drop rest on the specification's macro power figures, and
every path through a macro on the macros' typical timing views with a 10%
derate, so those results are estimates. What else is open is listed in the
README.
