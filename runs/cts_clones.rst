Clock gate clones on placement rel4
===================================

These trials built the clock tree of ``flow/cts.tcl`` on a copy of run
``rel4``'s legal placement (``3_4_place.odb``), each in a folder of its own,
and routed the result globally, for most trials only as far as
``5_1_grt_unrepaired.odb``::

   KIT_DIR=<rel4 kit> FLOW_DIR=<trial> THREADS=4 openroad -no_init -no_splash -threads 4 -exit flow/cts.tcl
   KIT_DIR=<rel4 kit> FLOW_DIR=<trial> THREADS=4 ROUTE_STEP=global openroad -no_init -no_splash -threads 4 -exit flow/route.tcl

The clock figures are read by ``scripts/clock_report.tcl``, one corner to a
session, on the global routes (``CLOCK_DB=5_1_grt_unrepaired.odb
CLOCK_GLOBAL_ROUTES=1``) and on the tree stage's own placement estimate
(``CLOCK_DB=4_cts.odb``). Trials whose name ends in ``q`` stopped after the
tree (``CTS_STOP_AFTER_TREE=1``, or a copy of the tree database of a whole
run), and their global routes were made from ``4_1_tree.odb``.

Cause
-----

On ``rel4``'s global routes ``clk_core`` read 121.2 ps of skew at SS and
115.0 ps at FF, with the latest sink at 391.9 ps, while the same report on the
tree stage's estimate read 55.1 ps and 328.8 ps. The late tail sat below the spread
buffers that drove a register file gate's leaves across the file, for example
``u_regfile.gen_reg[28]`` through ``clk_spread_74`` (13 loads, 86 fF) to
``clk_leaf_715`` in 116 ps. Regrouping those leaves behind buffers at each
group's centre (commit 542dd43) left 120.2 ps, because the long net only moved
above the group buffers.

A comparison of every clock cell's stage delay, placement estimate against
global routes on the same database, shows where the two part. Short nets
agree within a picosecond or two, while nets that cross the data columns or
run along them take up to 25 ps more on the global routes than in the
estimate. The estimate for ``clk_core_tree_1_12``, which sat in the channel and
drove six of its sixteen loads west of the inner data column, gave 13 ps of
wire to ``clk_core_tree_0_193``, and the global routes 35 ps::

   clk_core_tree_1_12/Y     214.2 (estimate)   211.5 (global routes)
   clk_core_tree_0_193/A    227.3, slew 74.0   247.0, slew 124.0

The router keeps the tree on M6 and M7, and instead of crossing the column at
the loads' height it led the net north along the channel to the column's end
(y = 217 um) and back south on the far side. The wire capacitance hardly
changes (21.0 fF against 23.9 fF), so the extra delay is the detour's
resistance. The data macros' own nets, a root and four pads along both
columns, showed the same, 10 to 25 ps over the estimate.

Fix
---

* A gate or pad whose flops spread over more than 60 um is no longer moved
  and given a spread buffer. It is cloned instead, one copy for each part of
  its flops within 60 um, placed at that part's centre, with ``CLK``, ``ENA``
  and ``SE`` on the original's nets. The flops of the first part stay on the
  original gate. Each copy then gets leaves like any other gate, and the
  upper levels reach the copies as ordinary sinks. On ``rel4``'s placement
  106 of 205 gates and pads were cloned into 726.
* The enable pins of a cloned gate and its copies are driven by one
  ``BUFx4`` at the centre of its flops, so that the enable's driver sees one
  load and the long wire lies on a data net. Without it the pipe's
  ``in_advance`` inverter drove 20 gate enables over 80 by 100 um and took
  166 ps in the tree stage's report before repair.
* The data macros' root hangs on the nearest net of the top level and is
  padded down to the flops like any gate, because its column-long nets made
  the macros the latest sinks on the global routes (340.1 ps).
* Padding aims at 20 ps below the latest sink instead of 30 ps.

The copies are logic clones of a clock gate, which the sign-off equivalence
check proves as enables, and scan shift keeps its control because every
copy's ``SE`` is on ``scan_en``'s net.

Trials
------

.. list-table:: ``clk_core`` on the global routes (ps)
   :header-rows: 1

   * - Trial
     - Change
     - SS max, min, mean
     - SS skew
     - FF max, skew
   * - ``rel4``
     - Spread buffers
     - 391.9, 270.7, 296.1
     - 121.2
     - 294.9, 115.0
   * - ``t1`` (542dd43)
     - Group buffers below the spread buffers
     - --
     - 120.2
     - --
   * - ``cl1q``
     - Clones
     - 340.1, 263.4, 286.5
     - 76.7
     - 235.3, 62.0
   * - ``cl2q``
     - Clones, data macros' root on the top level, padding toward 20 ps
     - 339.6, 271.4, 294.1
     - 68.2
     - 246.6, 68.4
   * - ``cl3q``
     - As ``cl2q``, tree groups split at macro columns
     - 360.4, 286.3, 318.0
     - 74.2
     - 260.3, 64.7

The rows of ``rel4`` and ``t1`` are whole tree stages, the others tree
databases. In ``cl1q`` the twelve latest sinks were data macros (332.6 to 340.1 ps). In
``cl2q`` 373 of the 400 latest sinks lay below ``clk_core_tree_1_12``, the
detour described above, and without that branch the latest sink would have
read about 329 ps. ``cl3q`` tried to keep every group below the top level on
one side of a macro column. The lower levels then needed 24 buffers in place
of 16, the top level drove six to eight of them each over 100 um, and those
nets took 24 to 33 ps more on the global routes than in the estimate, so the
split was dropped.

Results
-------

Run ``cl4`` is the committed stage (commit 325a5d1) run whole from
``3_4_place.odb``, then routed globally. Its tree is that of ``cl2q`` to the
last padding line, since the enable buffers touch no clock net::

   cts: 726 gates and pads after cloning the 106 that spread over 60 um
   cts: tree level 0 drives 726 inputs from 256 buffers
   cts: 542 delay buffers ahead of drivers more than 20 ps before 335.3 ps (latest 335.3 ps)
   tree: slow max worst slack -121.2 ps, TNS -9198.9 ps
   tree: fast min worst slack -49.4 ps, TNS -78402.6 ps
   repaired: slow max worst slack -82.5 ps, TNS -1614.9 ps
   repaired: fast min worst slack -23.5 ps, TNS -123.9 ps
   global-route-repaired: slow max worst slack -60.2 ps, TNS -661.1 ps
   global-route-repaired: fast min worst slack -34.6 ps, TNS -843.0 ps
   clock_report: PASS slow clk_core: 15660 sinks, 2437 tree buffers, insertion max 346.2 min 276.6 mean 303.3 ps, skew 69.6 ps
   clock_report: PASS fast clk_core: 15660 sinks, 2437 tree buffers, insertion max 250.5 min 182.3 mean 206.5 ps, skew 68.1 ps

.. list-table:: Before and after, placement ``rel4``, whole tree stage
   :header-rows: 1

   * - Figure
     - ``rel4`` (spread buffers)
     - ``cl4`` (clones)
   * - ``clk_core`` at SS on the global routes: max, min, mean, skew (ps)
     - 391.9, 270.7, 296.1, 121.2
     - 346.2, 276.6, 303.3, 69.6
   * - ``clk_core`` at FF on the global routes: max, skew (ps)
     - 294.9, 115.0
     - 250.5, 68.1
   * - ``clk_core`` at SS in the tree stage's estimate: max, min, mean, skew (ps)
     - 328.8, 273.7, 293.4, 55.1
     - 319.3, 276.8, 294.7, 42.5
   * - ``clk_core`` at FF in the tree stage's estimate: max, skew (ps)
     - 228.5, 45.9
     - 220.5, 36.4
   * - Clock-pin slew at TT on the global routes, worst (ps)
     - 59.0, none over 60 ps
     - 60.4, 2 pins over 60 ps
   * - Tree stage before repair: setup WNS at SS, hold WNS at FF (ps)
     - -96.2, -50.8
     - -121.2, -49.4
   * - Tree stage after repair: setup WNS at SS, hold WNS at FF (ps)
     - -80.9, -20.0
     - -82.5, -23.5
   * - Global route before its repair: setup at SS, hold at FF (WNS, TNS)
     - -154.8 ps, -14.07 ns and -66.4 ps, -4.13 ns
     - -187.7 ps, -25.46 ns and -34.6 ps, -0.81 ns
   * - Global route after its repair: setup at SS, hold at FF (WNS, TNS)
     - -62.7 ps, -0.71 ns and -66.4 ps, -4.22 ns
     - -60.2 ps, -0.66 ns and -34.6 ps, -0.84 ns
   * - Clock tree cells, area after the stage
     - 1,751, 23,094 um2 (62%)
     - 3,145, 23,351 um2 (63%)

``clk_cfg`` read 309.0 ps and 19.3 ps at SS and 182.2 ps and 12.8 ps at FF on
``cl4``'s global routes. The estimate and the global routes now part by
26.9 ps at the latest sink and 27.1 ps in skew at SS, against 63.1 ps and
66.1 ps for ``rel4``. The global routes of the repaired database read 6.6 ps
later at the latest sink and 1.4 ps wider than those of ``cl2q``'s tree
database, on the same tree. Global routing left no overflow in either run.

Open
----

The targets at global route, 50 ps of skew and 320 ps of insertion at SS,
are not met. The tail is again the branch of ``clk_core_tree_1_12`` (287 of
the 400 latest sinks). On ``cl4``'s global routes the top level's net above
it, ``clk_core_tree_2_3``, takes 16.0 ps more than estimated, and the
level-zero buffers below ``clk_core_tree_1_3``, near the tag column, up to
16.0 ps more, while nine in ten clones and leaves agree within 1 ps. A fix
must keep each level's nets from crossing the data columns, where the router
detours on M6 and M7, without widening the top level, which is where
``cl3q`` failed. The tree stage reads the enable paths of the fill data
register's clones as its worst setup (``l2_fill_valid`` through the enable
buffer to ``u_fill_data.gen_group[1]``, -121.2 ps before repair, against
-96.2 ps for ``rel4``'s worst), because a gate's enable is checked against
its own clock, one gate and leaf ahead of the flops. After repair the stage
is within 2 ps of ``rel4`` in setup and 3.5 ps in hold, and after the
routing stage's repair on the global routes it is ahead of ``rel4`` in both
(hold -34.6 ps against -66.4 ps). Two clock pins reach
60.4 ps of slew at TT on the global routes, against the sign-off limit of
60 ps, where ``rel4`` read 59.0 ps.

None of these trials was routed in detail or extracted, and the scan shift
simulation, the equivalence check and the rest of sign-off were not run on
the cloned netlist.
