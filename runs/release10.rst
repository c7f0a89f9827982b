Tenth run: the leafless tree, the fitted estimate and the slew stage
====================================================================

Run ``rel10`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
with an empty build folder under /var/cache, started at 20:47 UTC on 22
December at 90bb86a, the first commit with the leafless clock tree, the
routing stage's fitted estimate and the patch step's macro clocks. The
machine has an AMD EPYC processor (family 25, model 1), 15 cores and 47 GB.
The stages ran as the Makefile pins them: four threads from synthesis to the
tree stage, in the swap steps and the final stage, twelve in routing, the ECO
and the slew stage, and sign-off with ``-j 8``. Trials of three threads
shared the machine up to the ECO.

The flow of 90bb86a reached its final database at 23:12 with one miss: the
scan enable net that the patch step had buffered read 373.9 ps at
``clone17014/A`` on its routed wires, and 8 to 12 clock-gate ``SE`` pins
were over the 320 ps limit at each corner. Setup, hold and the clocks were
met. The sign-off of ``make signoff`` was stopped a minute in, and the fix
went in as a stage of its own after the ECO (below), so that no stage before
it changed its key. ``make signoff`` then resumed in the same clone at
8b4ca02: synthesis to the ECO stayed up to date, and only the slew stage,
the final stage and sign-off ran again.

Stage figures
-------------

Every figure up to the routing stage's extraction equals trial i1's on a copy
of ``rel9``'s placement (the Ninth run's record): the tree database, the
routed database and the figures on its extraction are the same. Synthesis and
placement equal ``rel9``'s byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - ``rel10``
     - ``rel9``
   * - Synthesis, cells
     - 98,398
     - 98,398
   * - Placement, setup at SS
     - -75.1 ps
     - -75.1 ps
   * - Tree stage: setup, hold before and after its repair
     - -100.7, -36.0 ps; +12.2, -8.4 ps
     - -112.6, -37.6 ps; +3.0, -7.3 ps
   * - Global route before and after repair, setup at SS
     - -264.6 ps (fitted estimate); -17.0 ps, TNS -0.20 ns
     - -165.4 ps (kit's values); -13.4 ps, TNS -0.05 ns
   * - Global route usage, overflow
     - 42.59%, none
     - 42.47%, none
   * - Detailed route, violations by round
     - 44,337, 10,953, 9,774, 506, 40, 19, 14, 14, 0
     - 43,578, 10,612, 9,544, 458, 25, 6, 6, 0
   * - Routed wires (ECO extraction), setup and hold
     - -5.7, -12.7 ps
     - -76.6, -35.4 ps
   * - ECO repair, cells added or resized
     - 5,982
     - 6,766
   * - ECO route of every net, violations by round
     - 45,307, 10,820, 9,641, 456, 16, 8, 8, then 3 for rounds 8 to 20
     - 45,214, 11,031, 9,966, 508, 22, 9, 8, 7, 7, 0
   * - Swap step, setup after it
     - -1.3 ps (196 cells to SLVT)
     - -15.9 ps (195 cells to SLVT)
   * - Patch: delayed clocks, cells changed, nets routed again
     - 4 leaf groups (6 registers), 523 cells, 1,005 nets, clean after 7
       rounds
     - 6 registers, 1,050 cells, 2,029 nets
   * - Second swap, setup and hold in the session
     - +6.6 ps (12 cells to SLVT), +5.1 ps
     - -0.7, +1.6 ps (final stage)

The ECO's route of every net ended its twenty rounds with three "Rect Only"
markers on M6 of the clock trunk net ``clk_core_trunk_1_net0``, and the flow
went on without failing. The patch step's route reported none after seven
rounds, but it checks only the regions of the nets that it changes, so the
markers stayed to sign-off (below); an earlier form of this paragraph said
that the patch step had cleared them, which was wrong.

Slew after the patch
--------------------

Sign-off's electrical check on 90bb86a's final database (``--only
slack,electrical,clocks``) failed on slew only::

  fail slew/func/SS: 8 pins over; worst clone17014/A 0.3739 ns (at most 0.32), clone17016/A 0.3713 ns (at most 0.32)
  fail slew/func/FF: 11 pins over; worst clone17014/A 0.3894 ns (at most 0.32), clone17016/A 0.3865 ns (at most 0.32)

The pins lie on ``net7251``, a scan enable net of 42 pins over about 50 by
65 um that the patch step's slew repair had made (its driver ``wire7253``),
and on the clock-gate clones that it feeds. The flow's own timer reads the
same figures on the final SPEF. The patch step repairs slew on the
ECO route's SPEF with ``global_route -start_incremental`` and no parasitic
estimate, so the resizer sizes the nets that it adds with wire load models
(EST-0027), which know nothing of their routes.

The fix is a slew stage after the ECO (``flow/eco_slew.tcl``). It reads the
ECO's database, estimates every net from placement with the fitted M2 and
M3 RC, lets the ECO route's SPEF override that on every routed net, repairs
slew and capacitance with a 10% margin, legalises the new cells only, and
routes only the changed nets again. It lives apart from the ECO stage so that
the ECO and every stage before it keep their keys. Its first form, without
the estimate, added 6 buffers on 4 nets and still left ten ``SE`` pins at up
to 340.1 ps once routed. A second form stopped in repair_design with
EST-0104 (inconsistent parasitics state) because the fillers were removed
after the estimate. A third form, with the fillers out first, added 7
buffers on 4 nets and estimated the worst of those pins at 212 ps.

Sign-off
--------

The sign-off run of ``make signoff`` at 8b4ca02 (``--record``, ``-j 8``,
about 2,940 s beside ``make checks``, the views and a release run) gave
**SIGNOFF FAIL**: 27 checks passed, and routing failed::

  fail rules/Rect_Only/M6: 3 in .../routing/violations.txt: clk_core_trunk_1_net0 at 67.575 123.152 um, clk_core_trunk_1_net0 at 67.580 123.144 um, clk_core_trunk_1_net0 at 67.580 123.160 um

They are the three markers that the ECO's route of every net left. The
patch and slew stages' routes reported none, because an incremental route
works only where the changed nets lie, and the flow does not fail on a
marker left by a route. The routing stage routed the same trunk clean. The
miss is on the pending list. The release run started beside the record
run was stopped, since it fails on the same markers.

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - Slack (ps)
     - Path
   * - setup, func, SS
     - +6.8
     - ``rt_insn[79] to u_lanes.g_lane[2].u_lane.decode[168]$_DFF_P_/D``
   * - setup, func, TT
     - +156.1
     - ``l2_fill_valid to u_front.u_cache.u_fill_data.gen_group[0].u_cg.u_icg_clone_6/ENA``
   * - setup, func, FF
     - +225.8
     - ``l2_fill_valid to u_front.u_cache.u_fill_data.gen_group[0].u_cg.u_icg_clone_3/ENA``
   * - hold, both modes, SS, TT, FF
     - +25.9, +12.9, +6.3
     - ``u_regstage.gen_operand[5].core_value[48]$_DFF_P_/QN to s3_res[1311]$_DFF_P_/SI``
   * - setup, scan_shift, SS, TT, FF
     - +1,110.8, +1,131.7, +1,142.1
     - ``rst_core_n to u_rst_core.stage_n[0]$_DFF_P_/D``
   * - output setup at SS, output hold at FF
     - +28.1, +28.7
     - ``squash_entry[83]`` to ``l2_req_valid``; ``u_rst_cfg.stage_n[1]`` to ``scan_out[13]``

Other figures: slew worst 288.1 ps at SS (no pin over at any corner);
clock-pin slew 44.7 ps at TT; port registers within 26.4 ps of their mean
at SS (limit 58.8 ps); IR drop 1.33% on VDD and 1.01% on VSS; power
162.4 mW, 114.0 mW of it in the macros; cell area 17,277 um2; 1,258,200 um
of wire; 69,772 timed endpoints. ``make checks`` passed 7 of 7: clk_core
315.2 ps at SS (skew 41.7 ps) and 227.2 ps at FF (41.6 ps), clk_cfg 280.0
and 168.4 ps; SLVT in 10.2% of 118,753 cells. ``make views-check``: 80
checks, none failed.

Stage times (s): synthesis 256, floorplan 18, global placement 83,
placement 286, tree 910, routing 2,679, ECO 4,252 (extraction 76, repair
373, route of every net 2,336, swap 134, patch 1,210, swap 123), slew stage
1,111, final 185.

Pictures: ``runs/pictures/route.png`` (final layout),
``congestion_rel10.png`` (global routes before detailed routing, no
overflow), ``clock_map_rel10.png`` (clk_core at every sink on the final
wires at SS, 273.5 to 315.2 ps) and ``ir_drop_rel10.png`` (VDD, with the
48.3 mW of logic power beside the macros' 114.0 mW).

What is open
------------

- The three markers on the clock trunk. Keeping the routing stage's clock
  wires through the ECO, or a scripted step that destroys and routes again
  the nets under any marker the router's check finds on the whole database,
  is the fix to try.
- Hold at FF has 6.3 ps, below the 6.7 ps that two processors differed by
  on aba578a; this commit's spread is not measured.
- The slew stage repeats the patch step's change-tracking lines; the two
  belong in one step at the next whole run.

The slew stage that ran (8b4ca02) first splits each net with a pin over
the limit on the routed wires into 25 um tiles of its far loads, each
behind a BUFx12f at their centre (8 buffers on ``net7251``), then runs
repair_design (6 buffers on 3 nets), and routed 18 nets again, clean after
six rounds. On its extraction the flow read no pin over the slew limit,
setup +6.6 ps and hold +5.1 ps, as before it.
