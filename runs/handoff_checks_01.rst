Hand-off: plain constraints and checked timing models
=====================================================

Run
---

``make handoff-check-sdc handoff-check-models`` on the routed database of
``route_full_03`` (the signed-off layout, commit 7b9dcf0), with the hand-off
views rebuilt from it by the new rules of the hand-off makefile. Every
timing session ran in OpenROAD on the hand-off netlist and the hand-off
parasitics of its corner. The make run took 11 minutes with two sessions at
a time. SHIFT has no timing model, and TT has no hand-off views, so neither
was checked against a model.

What was wrong
--------------

The mode constraints take their port budgets from the mean clock arrival at
the registers through ``at_mean_arrival``, a helper of the sign-off command.
The hand-off SDC of each mode was the mode file with its sourced files
written in place, so it still sourced the helper, and no STA tool at chip
level could read it. The hand-off check rejects that file on the first
line that sources the helper, and the file then leaves 464 inputs and 467
outputs without a delay and 12,446 endpoints unconstrained. The timing models
had not been timed against the block at all.

Fix
---

``flow/handoff_sdc.tcl`` now reads each mode file in a session on the
hand-off netlist and parasitics of one corner, records every constraint
command with its values and its objects by name, and writes plain SDC, one
file for each mode and corner. The port budgets keep the helper's result as
a ``-reference_pin`` on the register clock pin that it chose, and a comment
above them gives the mean arrival and that pin's early and late arrival. The
helper chose another pin at SS and at FF in every mode, so each corner has
its own file.

========= ====== ======== ============ ========= ========= =============================================================
Mode      Corner Clock    Mean arrival Early     Late      Reference pin
========= ====== ======== ============ ========= ========= =============================================================
FULL      SS     clk_a    271.04 ps    250.07 ps 292.01 ps ``u_command.u_intake.head_data[69]$_DFFE_PP_/CLK``
FULL      FF     clk_a    176.31 ps    162.52 ps 190.10 ps ``u_packer.u_update.build_mask[23]$_DFFE_PP_/CLK``
LOW       SS     clk_b    272.63 ps    251.76 ps 293.50 ps ``u_command.u_intake.cmd_ready$_DFF_P_/CLK``
LOW       FF     clk_b    177.36 ps    163.88 ps 190.83 ps ``u_reorder.pair[0].u_pair.address[4]$_DFF_P_/CLK``
FULL, LOW SS     pclk     132.33 ps    121.64 ps 143.02 ps ``u_control.u_apb_registers.prdata[27]$_SDFF_PP0_/CLK``
FULL, LOW FF     pclk     85.70 ps     79.22 ps  92.22 ps  ``u_control.u_apb_registers.prdata[8]$_SDFF_PP0_/CLK``
SHIFT     SS     scan_clk 462.07 ps    430.05 ps 494.10 ps ``u_realigner.current[50]$_DFF_P_/CLK``
SHIFT     FF     scan_clk 314.49 ps    293.41 ps 335.58 ps ``u_reorder.u_queue.entry[0].data_register[231]$_DFF_P_/CLK``
========= ====== ======== ============ ========= ========= =============================================================

The sign-off run of ``route_full_03`` chose other pins (for FULL at SS
``u_realigner.stage3[48]$_DFF_P_/CLK``), because its own extraction uses
other via resistances than the flow's, which the hand-off parasitics come
from. The hand-off figures belong to the hand-off parasitics.

The timing models are now written from the plain SDC of their mode and
corner without the driving cells, and the parasitics of each corner come
from a session of their own. The parasitics and the netlist are the same
files as before, and no table value of the models moved by more than
0.01 ps, since the model writer does not take the port delays into its
arcs. What is found below holds for the earlier models too.

Constraints against the project's
---------------------------------

``scripts/check_handoff_sdc.tcl`` reads each hand-off file in a fresh session
with ``source`` refused, fails on any error, on any warning of the constraint
commands, on an unconstrained endpoint or a port without a delay, and on
any other ``check_setup`` finding that the project's mode file does not give
as well. It then compares the worst setup and hold slack of each port group
with that of the project's mode file, with its helper, on the same netlist
and parasitics. ``scan_clk`` is left out of the scan group. All 42 groups
were equal to 0.01 ps, so each figure below is both the project's and the
hand-off's. A group without a checked path reads "none" (the static scan
inputs have no hold check outside SHIFT, and ``scan_out`` is constant there).

===== ====== ===== ======== ========= ========= ========= ========= ======== =========
Mode  Corner Check ``cmd_`` ``rreq_`` ``mupd_`` ``rret_`` ``prog_`` ``apb_`` ``scan_``
===== ====== ===== ======== ========= ========= ========= ========= ======== =========
FULL  SS     setup 55.17    65.70     63.68     67.53     66.57     2020.82  127.81
FULL  SS     hold  103.92   91.74     88.42     108.40    89.40     142.68   none
FULL  FF     setup 235.58   226.05    217.63    261.98    242.76    2460.33  454.85
FULL  FF     hold  43.50    43.63     42.44     45.54     42.80     66.79    none
LOW   SS     setup 271.56   282.08    280.07    304.75    303.78    2020.82  544.48
LOW   SS     hold  104.10   91.91     88.59     108.57    89.57     142.68   none
LOW   FF     setup 452.14   442.61    434.19    499.38    480.15    2460.33  871.52
LOW   FF     hold  43.86    43.99     42.80     45.90     43.16     66.79    none
SHIFT SS     setup 5299.10  5309.62   5307.61   5269.79   5268.83   4827.01  4753.21
SHIFT SS     hold  81.20    69.01     65.69     85.67     66.67     103.25   67.15
SHIFT FF     setup 5486.70  5477.17   5468.75   5471.44   5452.21   5286.70  5259.20
SHIFT FF     hold  28.03    28.16     26.97     30.07     27.33     32.36    29.71
===== ====== ===== ======== ========= ========= ========= ========= ======== =========

Slacks are in ps. Both the project's file and the hand-off files report
11,614 register clock pins with more than one clock in ``check_setup`` in
FULL and LOW. This comes from the project's mode files and was not traced
here.

Replacing each reference pin by its arrival (the late one for a -max input
delay, the early one for a -min input delay, the other one subtracted for
an output delay) was tried once at FULL SS. The inputs then read the same,
but the outputs lost the common clock path credit between the reference and
the launching register: ``rreq_`` setup fell from 65.70 to 39.49 ps, and
``mupd_`` and ``prog_`` hold by 8.1 and 10.0 ps. The hand-off files keep the
pin.

Models against the flat block
-----------------------------

``scripts/check_models.tcl`` times the flat block with the hand-off file of
the mode and corner and takes every port's worst setup and hold slack. It
then instantiates the model as the only cell of a wrapper whose ports connect
to its pins of the same name, applies the same constraints with each
reference pin replaced by its arrival at the flat block as above, and takes
every port's slack again. Inner pins and the macros' derates have no
counterpart in the wrapper and are left out. The check fails on a missing
model, a port without a pin in the model, and a port whose model slack is
more than 2.0 ps above the flat slack. The models' tables are rounded to
0.01 ps and interpolated between their indices, and 2.0 ps is a quarter of
the hold uncertainty. The four clock pins are timed inside the arcs and are
not compared, and 29 bits of ``apb_pwdata`` drive nothing. 886 setup and 866
hold figures were compared for each model.

The models carry the block's derates. Without them in the wrapper the models
read within 2.2 ps above and 22 ps below the flat block at every functional
port. With the 5% derates applied in the wrapper as well, the medians fell by a
further 9 to 18 ps, as the derates were then counted twice.

========= ====== ===================== ======================= ======================
Model     Corner Check                 Model minus flat,       The same with the
                                       no derates in wrapper   block's derates again
========= ====== ===================== ======================= ======================
FULL      SS     setup (median, least) -3.92, -20.81 ps        -21.64, -42.78 ps
FULL      SS     hold (median, least)  -5.52, -22.02 ps        -21.52, -42.57 ps
FULL      FF     setup (median, least) -3.50, -15.39 ps        -13.28, -28.12 ps
FULL      FF     hold (median, least)  -3.86, -15.67 ps        -12.91, -28.03 ps
LOW       SS     setup (median, least) -3.92, -20.66 ps        -21.64, -42.66 ps
LOW       SS     hold (median, least)  -5.56, -21.64 ps        -21.52, -42.30 ps
LOW       FF     setup (median, least) -3.50, -14.81 ps        -13.28, -27.61 ps
LOW       FF     hold (median, least)  -3.86, -14.94 ps        -12.91, -27.32 ps
========= ====== ===================== ======================= ======================

Worst slack of each functional group, flat and model, without derates in the
wrapper:

==== ====== ===== =============== =============== =============== =============== =============== =================
Mode Corner Check ``cmd_``        ``rreq_``       ``mupd_``       ``rret_``       ``prog_``       ``apb_``
==== ====== ===== =============== =============== =============== =============== =============== =================
FULL SS     setup 55.17 / 55.41   65.70 / 66.25   63.68 / 64.58   67.53 / 67.61   66.57 / 67.15   2020.82 / 2020.21
FULL SS     hold  103.92 / 105.26 91.74 / 92.96   88.42 / 89.62   108.40 / 100.73 89.40 / 90.42   142.68 / 143.37
FULL FF     setup 235.58 / 235.89 226.05 / 226.53 217.63 / 218.09 261.98 / 261.80 242.76 / 243.13 2460.33 / 2460.34
FULL FF     hold  43.50 / 44.09   43.63 / 44.16   42.44 / 41.03   45.54 / 45.92   42.80 / 39.81   66.79 / 67.07
LOW  SS     setup 271.56 / 271.92 282.08 / 282.75 280.07 / 281.07 304.75 / 304.94 303.78 / 304.48 2020.82 / 2020.21
LOW  SS     hold  104.10 / 105.34 91.91 / 93.04   88.59 / 89.70   108.57 / 100.82 89.57 / 90.50   142.68 / 143.37
LOW  FF     setup 452.14 / 452.51 442.61 / 443.16 434.19 / 434.71 499.38 / 499.26 480.15 / 480.59 2460.33 / 2460.34
LOW  FF     hold  43.86 / 44.37   43.99 / 44.43   42.80 / 41.53   45.90 / 46.20   43.16 / 40.31   66.79 / 67.07
==== ====== ===== =============== =============== =============== =============== =============== =================

A group's worst figures can come from different ports in the two timings,
so a model's group figure may lie above the flat one while no single port is
more than 2.0 ps optimistic.

What failed
-----------

``make handoff-check-models`` fails: all four models are optimistic at some
ports.

=================================== ===== ============ ================================================
Ports                               Check Models       Model above flat
=================================== ===== ============ ================================================
``rst_n``                           setup all four     116.2 ps at SS, 77.2 ps at FF
``presetn``                         setup all four     114.0 ps at SS, 75.1 ps at FF
``scan_en``                         setup all four     211.9 to 213.2 ps at SS, 141.7 to 142.7 ps at FF
``scan_in[0]`` to ``scan_in[15]``   setup all four     114.1 to 252.9 ps at SS, 75.2 to 169.8 ps at FF
``apb_pwdata[0]``                   hold  FULL, LOW SS 2.17 ps
=================================== ===== ============ ================================================

These inputs are bounded by one core period from the pin with
``set_max_delay -ignore_clock_latency``, since they are asynchronous or static.
The model turns the bound into a setup arc against the clock pin, which
credits the capture clock's insertion delay that the bound leaves out, so the
model is optimistic by about that delay. ``scan_mode``, under the same bound,
read within 0.4 ps. A chip must time these inputs against the hand-off
constraints' bound, not against the model. The 2.17 ps at ``apb_pwdata[0]``
is the only functional port beyond the tolerance, and its cause was not
traced.

Checks seen to fail
-------------------

The hand-off check was run by hand on the earlier hand-off file of FULL at
SS (the one that sources the helper): it failed on the source line, on 464
inputs and 467 outputs without a delay and 12,446 unconstrained endpoints,
and on every group slack. A copy of the new FULL SS file with ``rst_n``
misspelled failed on three "port not found" warnings and an unconstrained
endpoint. A copy that began with an unknown command failed on the Tcl error.
The model check failed on a model file that did not exist, and on a copy of
the FULL SS model with the pin ``cmd_valid`` renamed.

Not checked
-----------

The hand-off files were read only by OpenROAD. Their names with ``$`` and
brackets are quoted as OpenSTA writes them, and no other STA tool was tried.
TT has neither hand-off constraints nor models. The models were compared with
the flat block in OpenROAD, while the place-and-route tool wrote them, and
its own report in the FULL SS session put the worst clk_a setup at
``rreq_data[18]`` with 54.0 ps, where OpenROAD reads 65.70 ps for the whole
``rreq_`` group on the same constraints and parasitics.

Second part: no arcs from the static inputs
-------------------------------------------

The optimistic ports above are the static and asynchronous inputs, whose
bound counts from the pin without clock latency and is met inside the block.
The constraints from which the models are written now hold a false path from
those inputs in place of the bound, so the models have no arc from them, and
the check times both the flat block and the wrapper without that bound. An arc
that a model still held from them would count as unmatched and fail the check.
The models and the check were rebuilt on the layout of commit df5c8ab (spare
cells, scan order by clock gate, hold ECO on sign-off's extraction).

================ ============================== ============================== ==================
Model            Model minus flat, no derates   Model minus flat, derated      Ports beyond 2.0 ps
                 (median, lowest, highest)      again (median, highest)
================ ============================== ============================== ==================
FULL at SS       -6.4, -21.7, +1.27 ps          -21.6, +0.32 ps                0
FULL at FF       -4.0, -14.8, +0.56 ps          -13.2, +0.08 ps                0
LOW at SS        -6.5, -21.9, +1.10 ps          -21.6, +0.13 ps                0
LOW at FF        -4.0, -13.9, +0.54 ps          -13.2, +0.16 ps                0
================ ============================== ============================== ==================

Each model has 1,732 port checks. ``apb_pwdata[0]``, 2.17 ps over the flat
block's hold at SS in the first part, reads within 1.27 ps on this layout;
its cause was not traced, and the layout differs from the first part's, so
the two figures are not a before and after of one change.
