Eighth runs: the ECO's patch step
=================================

This record covers trials of a new step of the ECO stage, the patch, on a
copy of run ``rel8``'s ECO database (the database of release 1.0), made
beside ``rel8``'s record and release runs on 22 December. None is a whole
run, and nothing here is signed off: the figures judge the step before a
whole run spends five hours on it.

What rel8 left
--------------

On ``rel8``'s ECO database after its swap step, with the ECO route's
extracted parasitics (``5_3_eco.spef``) read ahead of the SDC, as the ECO and
sign-off read them, the project's session read -15.9 ps at SS and -10.1 ps
at FF, where sign-off read -17.7 ps and -9.5 ps. The misses, by class:

- Setup: five registers of ``u_front.u_port`` (``skid_any``,
  ``from_skid[1]``, ``from_skid[2]``, ``head`` and ``head_entry[2]``, -15.9
  to -5.9 ps) on port paths from ``rt_insn[35]`` whose cells are all SLVT
  already. Every path that starts at one of them has slack to spare (49.7
  to 640.0 ps at SS), and their hold checks at FF 33.8 to 70.8 ps.
  ``skid_any``'s clock arrives 46 ps before the clock pin that the input
  delay counts from.
- Hold: nine endpoints below zero at FF (six scan inputs fed straight from
  a flop's ``QN``, -10.1 to -6.2 ps, and two write data pins of one data
  macro, -3.3 and -2.1 ps) and about 60 below 10 ps.
- Slew: 97 pins over 0.32 ns at SS (``report_check_types -max_slew``),
  worst 403 ps, on nets whose wires the ECO's route of every net had made
  longer than the parasitics that its repair read.

Each class needs a change that moves few wires, while every earlier ECO
routed every net again and so moved the skew and the wires that its own
repair had just read.

The patch step
--------------

``ECO_STEP=patch`` (``flow/eco.tcl``) runs after the swap step, on its
database and the ECO route's extracted parasitics:

1. ``global_route -start_incremental``, then ``repair_design`` with 10%
   slew and capacitance margins.
2. Useful skew: for each register that misses setup at SS, and from which
   every path keeps at least 25 ps, one ``BUFx2`` (LVT, the clock tree's
   flavour) is put on its leaf clock net ahead of its clock pin, one buffer
   for the registers of each leaf net, at their centroid.
3. ``repair_timing -hold`` with a 20 ps margin at FF.
4. Only cells that the repair added or resized are legalised; every other
   cell is locked meanwhile. The nets whose pins changed or whose cells
   moved lose their wires; ``global_route -end_incremental`` routes them
   with every other wire kept; the step fails if any of those nets' guides
   reaches far beyond its pins (the ECO's guide check); then the detailed
   router, antenna repair, fill and a new extraction.

The swap step runs once more after it, on the patched database and its new
parasitics. The final stage now reads the SPEF ahead of the SDC, as the ECO
and sign-off do, so that its report measures the port budgets as sign-off
does (``rel8``'s final report read -39.9 ps where sign-off read -17.7 ps).

Trial p1
--------

The first trial asked 40 ps of slack from a delayed register's own paths
and a 15 ps hold margin, on six threads:

- ``repair_design``: 77 slew violations, 103 buffers and 13 resized cells.
- Skew: two buffers, before ``skid_any`` and ``head``, and before
  ``from_skid[1]``, ``from_skid[2]`` and ``head_entry[2]``;
  ``head_entry[1]`` was left out with 27.8 ps on its own paths. Setup went
  from -15.9 to -2.7 ps in the session.
- Hold: 228 buffers for 219 endpoints; 346 cells added, resized or moved,
  655 nets routed again.
- Detailed route: 3,938 violations after the first round, 0 after seven.
  The step took 66 minutes, 37.5 of them in the detailed router, whose
  first round visits the whole die whatever the number of changed nets.
- On the new extraction: setup -3.2 ps (``head_entry[1]``), hold -0.1 ps at
  FF on a scan input that the 15 ps margin had not covered. The second swap
  changed six cells and neither figure.

Trial p2
--------

The second trial, with the committed settings (25 ps on the delayed
register's own paths, since a buffer delays a clock by about 19 ps at SS,
and the ECO's 20 ps hold margin):

- ``repair_design``: the same 77 violations, 103 buffers, 13 resized cells.
- Skew: two buffers, the second now before ``head_entry[1]`` too; setup
  -2.1 ps in the session.
- Hold: 932 buffers for 902 endpoints; 1,050 cells added, resized or
  moved, and 2,029 nets routed again; no net's guides reached far beyond
  its pins.
- Detailed route: 7,301 violations after the first round, then 700, 461,
  33, 8, 7, 7 and 0 after the eighth, in 39.6 minutes; the step took 69
  minutes on six threads.
- On the new extraction: setup -0.6 ps, hold +1.6 ps at FF. The second
  swap moved six cells to SLVT and left -0.7 ps, on a port path from
  ``rt_insn[13]`` to the address of the tag macro
  ``u_front.gen_tag_copy[1].gen_tag_way[3]``, whose cells are all SLVT.
- The final stage (with the SPEF read first) read -0.7 ps and +1.6 ps.

Sign-off's slack, electrical and clocks checks on p2's final database
(``signoff run signoff/thaw_chk.toml --only slack,electrical,clocks``, an
output folder of its own):

.. list-table::
   :header-rows: 1

   * - Item
     - ``rel8`` (release 1.0)
     - Trial p2
   * - Setup at SS
     - -17.7 ps on 7 endpoints
     - -1.8 ps on 1 endpoint, ``rt_insn[13]`` to the tag macro's
       ``addr_in[2]``
   * - Setup at TT and FF
     - +154.4 ps, +226.6 ps
     - +152.7 ps, +224.1 ps
   * - Hold, both modes
     - FF -9.5 ps on 7, TT -5.9 ps on 5, SS +0.6 ps
     - FF +8.5 ps, TT +17.0 ps, SS +32.5 ps: nothing fails under the
       pending row
   * - Slew at SS
     - 97 pins over, worst 0.403 ns
     - none: nothing fails under the pending row
   * - Clocks (clock-pin slew at TT, port registers)
     - pass
     - pass (16 of 16 items; clock-pin slew 50.5 ps)

The own clock report on p2's final wires reads clk_core 359.5 ps insertion
and 76.6 ps skew at SS (``rel8`` 359.2 and 76.7 ps), 258.4 and 66.7 ps at
FF; clk_cfg 305.9 and 15.9 ps, 183.6 and 14.7 ps. The delayed registers were
among the earliest sinks, so neither the latest sink nor the skew moved.

The miss left comes from the skew itself. The SDC measures the port budgets
from the register clock pin whose arrival lies nearest the mean of all
registers' arrivals; the two buffers moved that pin from 323.2 to 323.9 ps
and every port path lost 0.7 ps, after the patch session had read its
budgets with the old mean.

The sign-off check also reports that nothing fails any more under the
pending rows of hold and slew ("remove the row"), which is how it reads a
trial's database against the release's pending list; the rows stay, since
the release's build still fails them.

Trial p3
--------

The third trial added two things to p2's step, after the later clocks: it
read the SDC again, so that the port budgets would follow the moved clock
pin, and it repaired setup with a 5 ps margin (``repair_timing -setup``).
That repair swapped pins on 4 cells and resized 11 (9 to SLVT, 2 larger),
on the port path to the tag macro among others, and the session read
+5.6 ps afterwards, with the repaired nets still timed without wires. 932
hold buffers, 1,061 cells added, resized or moved and 2,057 nets routed
again; the router ended clean after seven rounds (7,366 in the first). On
the new extraction the path read -1.4 ps (``load_slew1815`` and
``load_slew1817``, now BUFx4f, drive rerouted wires), and the second swap
changed four cells and not the figure. Sign-off (``--only
slack,electrical``): setup -2.8 ps on the same one endpoint, hold met (FF
+8.4 ps, TT +17.0 ps), no slew miss.

p3's additions made the one miss worse, so the committed step is p2's, in
which the session keeps the budgets that it read first. The p2 step's code
was then moved into procedures that the ECO's route and the routing stage
share (``legalise``, ``placement_snapshot``, ``route_in_detail`` and
``write_eco_result``), with the same effect; p3 ran on those procedures.
Continuous integration passed on that code in 27 minutes with an empty
home.

What is left
------------

On ``rel8``'s placement and routes, the patch step leaves one port path,
``rt_insn[13]`` to the address of the tag macro
``u_front.gen_tag_copy[1].gen_tag_way[3]``, 1.8 ps short at SS; its cells
are all SLVT, and its launch is the input delay of 470 ps counted from the
clock pin nearest the mean. Hold and slew are met. Clock insertion at SS
(359.5 ps against 350 ps) is unchanged, since the patch delays only early
sinks. None of this is signed off: a whole run of the commit that adds the
step, from a clean clone, has to show it, and takes about five and a half
hours before sign-off (``rel8``: 4.5 hours, plus the patch's hour and the
second swap).
