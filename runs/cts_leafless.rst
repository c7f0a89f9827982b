Clock budget and a tree without leaf buffers
============================================

``clk_core`` missed its insertion limit of 350 ps at SS in every whole run
since the tree was built in ``flow/cts.tcl``: ``rel8`` read 359.2 ps and
76.7 ps of skew on its final wires. This record first takes the insertion
apart level by level on run ``rel9`` (commit aba578a, the same tree as
``rel8``), and then records the fifth tree, in which every clock gate drives
its flops without a leaf buffer, tried on a copy of ``rel9``'s legal
placement.

Budget
------

``scripts/clock_budget.tcl`` loads one corner as the clock report does,
without the SDC's derates, sorts the ``clk_core`` sinks into data macros,
tag macros, flops in the channel between the two data columns and other
flops, and walks the path of the latest sink of each group from the clock
pin, one stage a cell (the wire into the cell, the cell's delay, its loads
and the span of the net it drives)::

   FLOW_DIR=<run folder> CLOCK_DB=4_1_tree.odb openroad -no_init -no_splash -exit scripts/clock_budget.tcl
   FLOW_DIR=<run folder> CLOCK_DB=5_1_grt.odb CLOCK_GLOBAL_ROUTES=1 openroad ... scripts/clock_budget.tcl
   FLOW_DIR=<run folder> CLOCK_DB=6_final.odb CLOCK_SPEF=<run folder>/6_final.spef openroad ... scripts/clock_budget.tcl

The tree stage's own line for ``rel9`` (``cts: ... before 326.5 ps``) is
timed with the SDC's 5% late derate. Without it the same tree reads 311.0 ps
at its latest sink, so on ``rel8``'s identical tree routing added about
48 ps up to the final wires, not 33 ps.

``rel9`` at SS, latest flop (other flops) and latest data macro, on its tree
database (placement estimate), on its global routes, and for the data macro
also on its routed wires (``5_route.odb`` with the routing stage's
extraction ``5_3_routed.spef``, before the ECO); cell delay and the wire into
the cell, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Purpose
     - Cell
     - Flop, estimate
     - Flop, global routes
     - Data macro, estimate
     - Data macro, global routes
     - Data macro, routed wires
   * - ``clk_core_trunk_0`` to ``_2``
     - trunk, corner pin to the centre of the top level (206 um)
     - 3 ``BUFx16f``
     - 73.1 + 27.3
     - 69.8 + 19.3
     - 73.1 + 27.3
     - 69.8 + 19.3
     - 71.0 + 31.2
   * - ``clk_core_tree_2_*``
     - top level, four buffers
     - ``BUFx12f``
     - 30.4 + 26.5
     - 30.4 + 28.6
     - 29.3 + 12.0
     - 29.1 + 13.6
     - 30.0 + 15.5
   * - ``clk_core_tree_1_*``
     - second level, 16 loads each
     - ``BUFx12f``
     - 36.9 + 6.4
     - 37.9 + 7.7
     - --
     - --
     - --
   * - ``clk_core_tree_0_*``
     - lowest level, 2 to 4 gates each
     - ``BUFx12f``
     - 22.5 + 12.6
     - 22.8 + 13.3
     - --
     - --
     - --
   * - ``clk_core_delay_*``
     - padding
     - ``BUFx2``
     - --
     - --
     - 2 x, 40.8 + 10.1
     - 2 x, 42.1 + 11.2
     - 2 x, 41.8 + 13.7
   * - gate or copy
     - clock gate, here 7 leaves over 54 um
     - ``ICGx5``
     - 35.7 + 0.5
     - 35.5 + 0.6
     - --
     - --
     - --
   * - ``clk_leaf_*``
     - leaf buffer, 25 flops
     - ``BUFx12f``
     - 26.7 + 11.3
     - 26.9 + 12.3
     - --
     - --
     - --
   * - ``clk_core_macro_root``
     - data macros' root
     - ``BUFx12f``
     - --
     - --
     - 21.9 + 0.4
     - 20.7 + 0.5
     - 19.4 + 0.2
   * - ``clk_core_macro_pad_*``
     - data macro pad, 4 macros
     - ``BUFx8``
     - --
     - --
     - 36.0 + 7.1
     - 45.7 + 38.0
     - 49.2 + 51.6
   * - ``clk_core_macro_*``
     - macro's own buffer
     - ``BUFx12f``
     - --
     - --
     - 26.5 + 3.7
     - 26.3 + 4.2
     - 28.3 + 4.6
   * - sink
     - wire to the clock pin
     -
     - 1.1
     - 2.8
     - 3.4
     - 4.6
     - 2.5
   * - Total
     -
     - 8 stages
     - 311.0
     - 307.9
     - 291.5 (9 stages)
     - 325.3 (9 stages)
     - 359.2 (9 stages)

The latest flop of the estimate is ``s5_group_rd_select[302]`` and of the
global routes ``s5_group_rd_select[334]``; the latest data macro is in bank 0
in the estimate and in bank 6 on routes. On the routed wires the data macros
are the latest sinks (342.7 to 359.2 ps, the figure of ``rel8``'s final
wires), the channel flops reach 331.3 ps and the other flops 338.6 ps
(``u_regfile.file_value[997]``, with 42.8 ps of wire into its top-level
buffer). Every flop passes eight stages: three trunk buffers, three levels,
a gate and a leaf. Averaged, a stage costs 28 ps of cell and 10 ps of wire,
so a level removed is worth more than any level made faster. Two things in
the table are spare:

* The leaf level. Every gate drove at most 32 flops through leaf buffers,
  and the leaf with its wire cost 28 to 38 ps on every path.
* The data macros' root padding. The stage padded the root with two
  ``BUFx2`` (51 to 55 ps) to meet the flops in the estimate, and the routes
  then added 31 ps (global) and 58 ps (routed) of wire and cell to the pad
  stage, whose net runs along both columns. The data macros became the
  latest sinks at global route (325.3 ps, flops 307.9 ps) and on the routed
  wires (359.2 ps, flops 338.6 ps).

``rel9``'s final wires (``6_final.odb`` with ``6_final.spef``, after the ECO)
read as ``rel8``'s: ``clock_report: FAIL slow clk_core: ... insertion max
359.5 min 282.9 mean 309.6 ps, skew 76.6 ps``, and 258.4 ps with 66.7 ps of
skew at FF. The budget there names three nets whose wire grows most from the
estimate: the data macros' root to a pad (46.7 ps against 7.1 ps, the
latest sink at 359.5 ps), a lowest-level net near the channel
(``clk_core_tree_0_127``, 56.1 ps against about 10 ps, channel flops to
347.8 ps), and the trunk's end to a top-level buffer (``clk_core_tree_2_3``,
50.7 ps against 26.5 ps, other flops to 344.0 ps). From the estimate to the
final wires the latest flop gained 33 to 37 ps, the tag macros 29 ps and
the data macros 68 ps.

The trunk is not spare: its 206 um from the corner pin to the centre lie on
the shortest path to the northwest corner, and a trunk of two buffers would
trade a 25 ps stage for about 40 ps of wire (a reckoning from the layer
resistance of M6, not a trial).

The fifth tree
--------------

* Every clock gate and free-flop pad is cloned into copies of at most 20
  flops within 30 um, each placed at its flops' centre, and each copy drives
  its flops itself. The leaf level is gone: 1,824 gates, pads and copies
  (``rel9``: 660 gates and pads with 1,220 leaves).
* Gates and pads are sized for their flops' clock pins and a wire of the
  net's half perimeter times the square root of its loads, 2.5 fF for each
  unit of drive.
* The lowest level takes up to eight gates within 30 um (276 buffers), the
  second and top levels are as before (16 and 4).
* The data macros' root and leaves are not padded. The tag macros keep their
  pads on the lowest level.
* ``clk_cfg``'s tree builder runs without ``-repair_clock_nets``. That repair
  runs over every clock net and, in trial ``t1``, put a ``BUFx16f``
  (``wire7200``) into the net from the trunk to ``clk_core``'s top level,
  28 ps ahead of every sink; on ``rel9`` it had found nothing.

Trials
~~~~~~

Each trial ran ``flow/cts.tcl`` as the Makefile's ``cts`` recipe does, on a
copy of ``rel9``'s ``3_4_place.odb`` in a folder of its own with three
threads, the ``t`` trials with ``CTS_STOP_AFTER_TREE=1``. The figures are
``scripts/clock_report.tcl`` on the tree database (``4_1_tree.odb``), one
corner a session.

.. list-table:: ``clk_core`` on the tree database (ps)
   :header-rows: 1

   * - Trial
     - Change
     - SS max, min, skew
     - FF max, skew
     - Delay buffers
   * - ``rel9``
     - commit aba578a
     - 311.0, 283.6, 27.4
     - 216.3, 29.3
     - 700
   * - ``t1``
     - copies of 20 flops within 30 um without leaves, lowest level in
       groups of eight
     - 309.3, 276.3, 33.0
     - 219.4, 34.8
     - 2,569
   * - ``t2``
     - ``t1`` without the long-wire repair
     - 294.1, 270.4, 23.7
     - 211.4, 29.8
     - 2,136
   * - ``t3``
     - ``t2``, data macros' root unpadded, 2.5 fF a unit of drive
     - 293.5, 270.6, 22.9
     - 209.3, 27.4
     - 2,134
   * - ``t4``
     - ``t3`` with the lowest level in fours (512 buffers), 32 at the
       second level and eight loads on each top buffer
     - stopped, latest 314.8 ps (derated) before padding against 299.8
     - --
     - --
   * - ``t5``
     - ``t3``, lowest level within 30 um, tag macros without pads, data
       macros' leaves unpadded
     - 286.3, 256.0, 30.3
     - 202.6, 30.5
     - 636

In ``t1`` to ``t3`` the lowest level drove seven or eight gates over up to
69 um, and its wire took 21 to 23 ps; bounded to 30 um in ``t5`` it took 10
to 12 ps, the gates arrived closer together, and padding needed 636 buffers
in place of 2,134. ``t4``'s wider upper levels cost more than the narrower
lowest level saved.

Whole tree stage and global route
---------------------------------

``f1`` (``t3`` with the data macros' leaves unpadded too), ``f2`` (``t5``,
to the last padding line) and ``f3`` (``f2`` with the tag macros behind
their pads again, the committed stage) ran the whole tree stage and then the
routing stage's global step, each in its own folder on three threads::

   FLOW_DIR=<trial> THREADS=3 openroad -no_init -no_splash -threads 3 -exit flow/cts.tcl
   FLOW_DIR=<trial> THREADS=3 ROUTE_STEP=global openroad -no_init -no_splash -threads 3 -exit flow/route.tcl

The ``rel9`` column is that run's own stages (``4_cts.log`` and
``5_route.log``, four threads for the tree stage and twelve for routing),
on the same ``3_4_place.odb``. Clock figures are the clock report on
``4_cts.odb`` (placement estimate) and on ``5_1_grt.odb`` with
``CLOCK_GLOBAL_ROUTES=1``; timing is the stages' own summary lines.

.. list-table:: Before and after, ``rel9``'s placement
   :header-rows: 1

   * - Figure
     - ``rel9`` (commit aba578a)
     - ``f1``
     - ``f2``
     - ``f3`` (this tree)
   * - ``clk_core`` at SS after the tree stage: max, min, mean, skew (ps)
     - 311.1, 283.5, 293.8, 27.6
     - 293.5, 258.8, 280.6, 34.7
     - 286.4, 256.0, 269.8, 30.4
     - 290.8, 256.0, 276.1, 34.7
   * - ``clk_core`` at FF after the tree stage: max, skew (ps)
     - 216.4, 29.4
     - 209.2, 31.5
     - 202.7, 30.7
     - 203.6, 28.6
   * - ``clk_core`` at SS on the global routes: max, min, mean, skew (ps)
     - 325.3, 276.8, 289.6, 48.6
     - 292.4, 264.0, 276.1, 28.4
     - 288.3, 251.0, 265.8, 37.3
     - 288.8, 257.7, 271.9, 31.1
   * - ``clk_core`` at FF on the global routes: max, skew (ps)
     - 224.6, 44.1
     - 210.0, 34.2
     - 202.3, 36.2
     - 200.0, 29.8
   * - ``clk_cfg`` on the global routes, SS and FF: max, skew (ps)
     - 320.0, 22.0 and 193.6, 20.6
     - 295.6, 21.5 and 179.3, 20.1
     - 295.1, 21.5 and 179.0, 20.1
     - 295.6, 21.5 and 179.3, 20.1
   * - Tree before repair: setup at SS, hold at FF (WNS ps, TNS ns)
     - -112.6, -5.60 and -37.6, -71.74
     - -109.7, -8.15 and -41.2, -61.83
     - -117.6, -7.65 and -40.0, -62.04
     - -100.7, -7.63 and -36.0, -61.58
   * - Tree stage after repair: setup at SS, hold at FF (WNS, TNS ps)
     - +3.0, 0.0 and -7.3, -18.1
     - +4.2, 0.0 and -11.0, -79.3
     - +6.0, 0.0 and -15.9, -168.6
     - +12.2, 0.0 and -8.4, -22.5
   * - Hold buffers of the tree stage (``RSZ-0032``, and delay cells put
       straight ahead of inputs)
     - 452 and 2
     - 35 and 2
     - 844 and 2
     - 940 and 2
   * - Global route before its repair: setup, hold (WNS ps, TNS ns)
     - -165.4, -22.66 and -11.0, -0.27
     - -207.9, -49.42 and -11.5, -0.04
     - -206.1, -40.40 and -17.0, -0.15
     - -206.3, -43.41 and -3.9, -0.01
   * - Global route after its repair: setup, hold (WNS, TNS ps)
     - -13.4, -47.4 and -11.0, -268.4
     - -7.2, -24.5 and -11.5, -38.8
     - -6.0, -24.1 and -17.0, -153.4
     - -1.2, -3.0 and -3.9, -9.3
   * - Clock tree cells fixed for repair, delay buffers
     - 2,914, 700
     - 4,275, 2,134
     - 2,811, 636
     - 3,823, 1,646
   * - Area after the tree stage
     - 23,269 um2 (63%)
     - 23,307 um2 (63%)
     - 23,188 um2 (62%)
     - 23,294 um2 (63%)
   * - Tree stage, global route (s)
     - 876 (4 threads), about 400 (12 threads)
     - 1,042, 514
     - 1,204, 557
     - 1,191, 570

With ``f3``'s tree, insertion at SS falls by 20.3 ps after the tree stage and
by 36.5 ps on the global routes, where skew falls from 48.6 to 31.1 ps. The
data macros are no longer the latest sinks on the global routes (267.5 to
279.0 ps, flops up to 287.6 ps, tag macros 288.8 ps). The estimate and the
global routes now part by 2.0 ps at the latest sink, against 14.2 ps for
``rel9``.

Setup after the global route's repair is better (``f3`` -1.2 ps, ``f2``
-6.0 ps, against -13.4 ps, the same retire port path into
``u_front.u_port.head``). Before that repair
the worst paths are ``scan_en`` into the clock gates' ``SE`` pins (-206.1
ps): ``scan_en`` now reaches 1,824 gates and copies in place of 660, and the
flow times it as an input where sign-off holds it by case analysis; the
repair buffers it.

``f2`` made hold worse in its worst endpoint and is not adopted. After the
tree stage it read -15.9 ps at FF against -7.3 ps, at the write data of a tag
macro (``l2_req_addr[24]`` into ``u_front.gen_tag_copy[1].gen_tag_way[1]``,
``wd_in[18]``, 50 ps of library hold): its tag macros hung on the lowest
level without pads, and their clock came 30 ps after that of the register
that feeds them. The stage's hold repair had brought it within its 15 ps
margin, and the setup repair that follows undid part of it. On the global
routes it read -17.0 ps against -11.0 ps (TNS -0.15 ns against -0.27 ns),
and read again in a session of its own on the global routes (SDC read
first), five endpoints below zero at FF, all tag macro write data, where
``rel9`` has none. ``f3`` puts the tag macros back behind their pads: hold
reads -8.4 ps after the tree stage and -3.9 ps (TNS -9.3 ps) on the global
routes, for 4.4 ps more insertion than ``f2`` after the tree stage and
0.5 ps more on the global routes. The tag macros are then the latest sinks,
by 2.7 ps after the tree stage (290.8 ps against the flops' 288.1 ps) and by
1.2 ps on the global routes.

On the final wires
------------------

``rel9``'s gains from the estimate to the final wires, applied to ``f3``'s
estimate after the tree stage (flops to 288.1 ps, tag macros to 290.8 ps,
data macros to 260.4 ps), give about 325 ps for the flops, 320 ps for the
tag macros and 328 ps for the data macros, and with the earliest flop near
265 ps a skew of about 63 ps at SS. That is an estimate from another tree's
wires, not a measurement: the insertion would keep about 22 ps in hand and
the skew about 17 ps. Against the tree stage alone, ``f3``'s 290.8 ps plus
the 48.5 ps that ``rel9`` gained at its latest sink (311.0 to 359.5 ps)
leaves 10.7 ps.

Not checked
-----------

``f3`` was neither routed in detail nor extracted, and the ECO and sign-off
did not run on it, so insertion and skew on the final wires, clock-pin slew
at TT, the spread of the port registers around the mean arrival, and hold
after the ECO are not known. The scan shift simulation and the equivalence
check were not run on the netlist with 1,824 gates, pads and copies; the
copies' ``SE`` pins are on ``scan_en``'s net and their ``ENA`` pins on one
buffer per gate, as before. Clock power grows with the copies' internal
power and shrinks with the leaves removed; it was not measured. Every trial
ran from ``rel9``'s own placement, so how much of the gain holds on another
placement is not known.
