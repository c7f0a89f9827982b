Ninth run: the whole run of the patch step
==========================================

Run ``rel9`` is ``make signoff SIGNOFF_ARGS=--record`` of aba578a, the
commit that adds the ECO's patch step, from a clean clone with an empty
build folder under /var/cache. It started at 14:36 UTC on 22 December on a
machine of the usual kind with an AMD EPYC processor (family 25, model 1),
15 cores and 47 GB. The stages ran as the Makefile pins them: four threads
from synthesis to the tree stage, in the swap steps and the final stage,
twelve in routing and the other ECO steps, and sign-off with ``-j 8``. Trial
runs of the tree stage, global routing and the ECO (three to eight threads)
shared the machine from the tree stage on, so the stage times below are
longer than the run alone would take. No stage was moved to another commit.

The run ended one picosecond short: sign-off reads setup -1.8 ps at SS on
one port path into a tag macro, and clk_core's insertion 359.5 ps at SS
against the 350 ps target. Hold and slew are met, so their pending rows
are removed. Nothing here is released.

Stage figures
-------------

Every figure up to the ECO's swap step equals ``rel8``'s, and the patch
step equals trial p2 on ``rel8``'s ECO database (the Eighth runs record),
though p2 ran on six threads and ``rel9`` on twelve. The third column is a
run of the same commit from a clean clone on another machine of this kind,
with an Intel Xeon processor at 2.00 GHz (05:45 to 12:42 UTC the same day).

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - ``rel9`` (AMD EPYC)
     - ``rel8``
     - aba578a on the Intel machine
   * - Synthesis, cells
     - 98,398
     - 98,398
     - 98,398
   * - Placement, setup at SS
     - -75.1 ps
     - -75.1 ps
     - -75.1 ps
   * - Tree stage: setup, hold before and after its repair
     - -112.6, -37.6 ps; +3.0, -7.3 ps
     - the same
     - the same
   * - Global route before repair, setup at SS
     - -165.4 ps
     - -165.4 ps
     - -165.6 ps
   * - Global route after repair, setup and TNS
     - -13.4 ps, -0.05 ns
     - -13.4 ps, -0.05 ns
     - -41.1 ps, -1.91 ns
   * - Detailed route, violations by round
     - 43,578, 10,612, 9,544, 458, 25, 6, 6, 0
     - the same
     - 1 left after eight rounds
   * - Routed wires (ECO extraction), setup and hold
     - -76.6, -35.4 ps
     - -76.6, -35.4 ps
     - -51.9, -36.6 ps
   * - ECO repair, cells added or resized
     - 6,766
     - 6,766
     - --
   * - ECO route, violations by round
     - 45,214, 11,031, 9,966, 508, 22, 9, 8, 7, 7, 0
     - the same
     - clean in eleven rounds
   * - Swap step, setup after it
     - -15.9 ps (195 cells to SLVT)
     - -15.9 ps
     - -17.2 ps
   * - Patch: delayed registers, cells changed, nets routed again
     - 6 registers, 1,050 cells, 2,029 nets
     - (trial p2) the same
     - 6 registers, 779 cells, 1,490 nets
   * - Final stage, setup at SS and hold at FF
     - -0.7, +1.6 ps
     - (trial p2) -0.7, +1.6 ps
     - +2.2, +1.2 ps
   * - Sign-off, setup at SS and hold at FF
     - -1.8, +8.5 ps
     - (trial p2) -1.8, +8.5 ps
     - +3.0, +1.8 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 225
   * - Floorplan, global placement, placement
     - 16, 64, 299
   * - Tree stage
     - 876
   * - Routing (global route with repair, detailed route in eight rounds)
     - 2,986
   * - ECO: extraction, repair, route of every net, swap, patch, swap
     - 6,740 (about 90, 650, 3,770, 170, 1,910, 160)
   * - Final stage with the GDS
     - 228
   * - Sign-off (``-j 8``, beside ``make checks``)
     - 3,640

The whole flow took 3 hours 11 minutes here, against about 5.5 hours for
``rel8``: the processor is about twice as fast on every stage, the
synthesis most (225 s against 583 s).

Repeatability
-------------

The run repeated ``rel8`` exactly where the figures can be compared, on
another processor. To find where runs can differ, the routing stage's
global route and repair (``ROUTE_STEP=global`` from ``rel9``'s tree
database) was run again beside the main run, three times on twelve threads,
once on four and once on one. All five wrote a ``5_1_grt.odb`` equal byte
for byte to ``rel9``'s, with -165.4 ps before and -13.4 ps after repair.
The patch step's detailed route gave the same violations on six threads
(p2) as on twelve (``rel9``). Within this machine, and between it and
``rel8``'s, neither the thread count nor thread timing changes a result.

The run on the Intel machine read the same figures through the tree stage,
to the tenth of a picosecond, and first differs in the estimate after the
routing stage's global route (-165.6 ps against -165.4 ps, at the same
42.47% usage). Its databases were not kept, so whether its tree database
already differed in a bit, or whether the estimate on that processor
rounds differently, was not found. The installed tools, the kit set-up and
the flow come from the same commit and the same machine image, so the
processor is the one difference known. What it costs is measured: the two
runs end 4.8 ps apart in setup (-1.8 and +3.0 ps at sign-off) and 6.7 ps in
hold at FF (+8.5 and +1.8 ps). Closure therefore needs at least 5 ps of
setup and 7 ps of hold margin at sign-off before it can be called
repeatable.

Sign-off
--------

The sign-off run of ``make signoff`` (with ``--record``) gave
**SIGNOFF FAIL**: 26 checks passed, and slack and electrical failed only
because nothing failed under the pending rows of hold and slew ("remove the
row"), besides the setup miss on its pending row. Commit 83a5aa7 removed
those two rows and nothing else, and ``signoff run --record`` ran again on
the same build (``-j 8``, 3,180 s): **SIGNOFF OPEN**, 27 checks passed and
slack open, its one failure the setup miss on the pending row. That run
renewed ``runs/signoff.csv``. No release run was made, since the release
bars allow nothing open.

The only miss is the port path from ``rt_insn[13]`` to the tag macro of
copy 1, way 3, whose cells are all SLVT (sign-off's ``func/SS/setup.rpt``)::

  Startpoint: rt_insn[13] (input port clocked by clk_core)
  Endpoint: u_front.gen_tag_copy[1].gen_tag_way[3].u_tag.u_macro
                                0.4700    0.7950 ^ input external delay
                      0.0227    0.0024    1.3831 ^ ...u_macro/addr_in[2] (fakeram7_64x28)
                                         -0.0500    1.3813   library setup time
                                         -0.0018   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Item
     - ``rel9`` sign-off
   * - Setup, func, SS, TT, FF
     - -1.8 ps on 1 of 33,547 endpoints, +152.7 ps, +224.1 ps
   * - Hold, func, SS, TT, FF
     - +32.5 ps, +17.0 ps, +8.5 ps
   * - Setup and hold, scan_shift
     - +1,110 ps at SS; hold as func
   * - Output setup and hold
     - +18.2 ps at SS, +32.9 ps at FF
   * - Slew, capacitance
     - no pin over at any corner (worst 297.7 ps at SS, limit 320 ps)
   * - Clocks
     - 16 of 16; clock-pin slew 50.5 ps at TT; port registers within
       32.8 ps of the mean at SS
   * - Routing, DRC, LVS, antennas
     - no router violation, no open, no short; DRC 0 (70,616 markers of
       the 20 rules that stock blocks break); LVS 7 of 7; the kit has no
       antenna rules
   * - IR drop
     - 1.33% on VDD, 1.01% on VSS (limit 3%)
   * - Power (workload, TT)
     - 162.9 mW, 114.1 mW of it in the macros
   * - Area
     - die 38,897 um2, core 37,167 um2, standard cells 17,266 um2;
       1,264,292 um of wire

The worst path of each check in the second sign-off run (``report.json``
of the run with the rows removed; the first run read the same):

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - Slack (ps)
     - Path
   * - setup, func, SS
     - -1.8
     - ``rt_insn[13] to u_front.gen_tag_copy[1].gen_tag_way[3].u_tag.u_macro/addr_in[2]``
   * - hold, func, SS
     - +32.5
     - ``rt_insn[46] to u_front.u_port.gen_skid_entry[0].gen_skid_lane[1].u_skid_lane.gen_group[3].held[311]$_DFF_P_/D``
   * - setup, func, TT
     - +154.7
     - ``rt_insn[5] to u_front.gen_tag_copy[1].gen_tag_way[3].u_tag.u_macro/addr_in[2]``
   * - hold, func, TT
     - +17.0
     - ``u_front.gen_pipe[0].u_pipe.s2_pair$_DFF_P_/QN to u_front.gen_pipe[1].u_pipe.s2_pair$_DFF_P_/SI``
   * - setup, func, FF
     - +236.8
     - ``l2_fill_valid to u_front.u_cache.u_fill_data.gen_group[0].u_cg.u_icg/ENA``
   * - hold, func, FF
     - +8.5
     - ``u_front.gen_pipe[0].u_pipe.s2_ctl[70]$_SDFF_PN1_/QN to u_front.gen_bank[7].u_bank.gen_pair[0].u_sram.u_macro/wd_in[55]``
   * - setup, scan_shift, SS
     - +1110.0
     - ``rst_core_n to u_rst_core.stage_n[0]$_DFF_P_/D``
   * - hold, scan_shift, SS
     - +32.5
     - ``rt_insn[46] to u_front.u_port.gen_skid_entry[0].gen_skid_lane[1].u_skid_lane.gen_group[3].held[311]$_DFF_P_/D``
   * - setup, scan_shift, TT
     - +1131.2
     - ``rst_core_n to u_rst_core.stage_n[0]$_DFF_P_/D``
   * - hold, scan_shift, TT
     - +17.0
     - ``u_front.gen_pipe[0].u_pipe.s2_pair$_DFF_P_/QN to u_front.gen_pipe[1].u_pipe.s2_pair$_DFF_P_/SI``
   * - setup, scan_shift, FF
     - +1141.8
     - ``rst_core_n to u_rst_core.stage_n[0]$_DFF_P_/D``
   * - hold, scan_shift, FF
     - +8.5
     - ``u_front.gen_pipe[0].u_pipe.s2_ctl[70]$_SDFF_PN1_/QN to u_front.gen_bank[7].u_bank.gen_pair[0].u_sram.u_macro/wd_in[55]``

Own checks
----------

``make checks`` passed six of seven scripts: scan shift through all 16
chains, the four-state simulation (13 of 13 control outputs known), the
SLVT share (9.5% of 119,498 cells, 8.9% of their area), the floorplan (10 of
10), the withdrawn macro (none in 98,423 synthesised or 119,523 final
instances) and the clock report at FF. The clock report at SS fails:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion max, min, mean (ps)
     - Skew (ps)
     - Verdict
   * - clk_core, SS
     - 359.5, 282.9, 309.6
     - 76.6
     - FAIL (over 350 ps)
   * - clk_cfg, SS
     - 305.9, 290.0, 298.2
     - 15.9
     - PASS
   * - clk_core, FF
     - 258.4, 191.7, 215.6
     - 66.7
     - PASS
   * - clk_cfg, FF
     - 183.6, 168.9, 175.9
     - 14.7
     - PASS

The run on the Intel machine read clk_core at 337.6 ps with the same tree
stage, so the routes alone move the latest sink by about 22 ps.

Logs
----

The swap step's round lines read -478.4 ps in rounds 2 and 3, where the
session's ``report_checks`` read -15.9 ps, the stale running figure noted
in the ECO record. HEAD's flow reads every summary from the worst path of
each endpoint instead.

What is open
------------

- Setup at SS, -1.8 ps on one port path into a tag macro, which the patch
  step does not delay because it only delays registers.
- clk_core insertion at SS, 359.5 ps.
- Neither closure has the margin that the spread between machines asks
  for.

After the run: macro clocks in the patch
----------------------------------------

The miss that ``rel9`` left ends at a tag macro, and the patch step only
delayed registers. Trial p4 ran the patch step again on a copy of
``rel9``'s ECO database after its first swap, with the step now taking
macros too (a ``BUFx12f`` of its own at the macro's clock pin, since a
``BUFx2`` there added 61 ps on ``rel9``'s tree) and every endpoint within
5 ps of a miss, then the second swap, the final stage and sign-off's slack
and electrical checks (eight threads, 41 minutes to the final database):

- Skew: the tag macro of copy 1, way 3, and the same six
  ``u_front.u_port`` registers as ``rel9``; 1,051 cells added, resized or
  moved, 2,031 nets routed again, clean after eight rounds (7,409 in the
  first).
- The session read +2.4 ps after the route and +3.0 ps after the swap;
  sign-off read **setup +2.0 ps** at SS (now ``rt_insn[35]`` to
  ``skid_any``), hold +8.5 ps at FF, +17.0 ps at TT, and no slew pin over.
- Sign-off's clock check was not run on it, so the port registers'
  distance from their mean with the later macro clock is not measured.

This is not a whole run and its margin is below the 5 ps that the spread
between machines asks for.

The fixes together at global route
----------------------------------

Trial i1 ran HEAD's tree stage and the routing stage's global route with
repair, with the leafless tree and the fitted estimate, on a copy of
``rel9``'s placement (four threads, then twelve). The tree stage read
-100.7 ps before and +12.2 ps after its repair, as the tree's own trial
did. The global route read -264.6 ps before repair on the fitted estimate
(``rel9`` -165.4 ps on the kit's values) and -17.0 ps after it, TNS
-0.20 ns on 27 endpoints, hold -6.3 ps at FF, with 42.59% usage and no
overflow. The worst paths are the retire ports into ``u_front.u_port``
(-17.0 ps), a data macro's enable from ``op_set_hot`` (-15.3 ps) and
``scan_en`` into clock-gate clones (-13.3 ps, a path that only the flow
times, since sign-off holds ``scan_en`` in both modes). On the fitted
estimate these figures stand for routed wires, where ``rel9``'s -13.4 ps
became -76.6 ps.

Trial i1 went on to the routing stage's detailed route (twelve threads,
about 38 minutes): 44,337 violations after the first round, then 10,953,
9,774, 506, 40, 19, 14, 14 and none. On its routed wires, extracted as the
ECO extracts them, setup read **-5.7 ps** at SS (TNS -0.04 ns on 11
endpoints) and hold -12.7 ps at FF (TNS -0.09 ns), against ``rel9``'s
-76.6 ps and -35.4 ps at the same point. The fitted estimate had read
-17.0 ps there, so it is now about 11 ps pessimistic, where the kit's
values were 63 ps optimistic. On the same routed wires at SS, ``scripts/clock_report.tcl`` read clk_core's
insertion at **317.7 ps** (min 272.7 ps, mean 291.7 ps, skew 45.0 ps) and
clk_cfg's at 280.2 ps (skew 16.7 ps), where ``rel9``'s routing stage read
359.2 ps and 73.3 ps: the fifth tree keeps 32 ps in hand before the ECO.
The trial's ECO was still running when this record was written, and the
fast corner was not read.

Pictures
--------

``runs/pictures/route.png`` is ``rel9``'s final layout,
``runs/pictures/congestion_rel9.png`` the routing stage's global routes
before detailed routing, with no overflow (the same picture as ``rel8``'s),
``runs/pictures/clock_map_rel9.png`` the clk_core arrival at every sink on
the final wires at SS (``scripts/clock_map.tcl``), and
``runs/pictures/ir_drop_rel9.png`` the static drop on VDD
(``scripts/ir_drop.tcl`` on the final database, with the 48.7 mW of logic
power that sign-off reports beside the macros' 114.1 mW), 1.33% at worst,
as sign-off reads it.
