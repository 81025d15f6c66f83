Release 1.0
===========

Release 1.0 of Heliotrope-SCE is the block ``heliotrope_sce`` at the commit
tagged ``v1.0``: the frozen RTL, its testbench and reference model, the
constraints of FULL, LOW and SHIFT, the layout flow from synthesis to GDS
with the hold ECO and the metal-only ECO stage, the sign-off configuration,
and the hand-off views that integration reads.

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

With the tools that ``tools/README.rst`` lists, from a clean checkout and a
``build`` link to an empty folder outside it:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release
   make handoff handoff-checks

The first command builds the layout and the kept views from the sources,
runs the whole sign-off with the release bars and then the project's own
checks. The second builds every hand-off view and checks the constraints,
the timing models, the pin order and the manifest. Both use the thread
counts that ``make`` sets, at which the layout and the views repeat bit for
bit. The record of figures that the release bars compare with
(``runs/signoff.csv``) is written by its own run, ``make signoff
SIGNOFF_ARGS=--record``, before the release run.

Figures
-------

The README's table of targets gives the figures of the release's layout, and
``runs/release_1_0.rst`` the verdict lines of the runs that built and checked
it.

Estimates and limits
--------------------

Power and static drop rest on the specification's macro power figures, and
every path through a macro on the macros' typical timing views with a 10%
derate, so those results are estimates. What else is open is listed in the
README.
