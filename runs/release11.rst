Eleventh run: the clock trunk's routing markers mended, release 1.1
===================================================================

Run ``rel11`` is ``make signoff SIGNOFF_ARGS=--record`` at c10e037 in the
clean clone of ``rel10`` (the Tenth run's record), with the same build
folder under /var/cache. Synthesis, the floorplan, placement, the tree stage,
the routing stage and the ECO stayed up to date: their inputs' content at
c10e037 equals that at 90bb86a, where ``rel10`` built them from an empty
folder, so their keys did not change. Only the slew stage, the final stage
and sign-off ran at c10e037, from 04:05 UTC on 23 December. The machine has
an AMD EPYC processor (family 25, model 1), 15 cores and 47 GB. Threads:
twelve in the slew stage, four in the final stage, sign-off ``-j 8``, and the
release run ``-j 6`` beside it, started twelve minutes after the final stage.

The miss and its cause
----------------------

``rel10``'s sign-off failed routing on three "Rect Only" markers on M6 of
the clock trunk net ``clk_core_trunk_1_net0``, at 67.58, 123.15 um. They came
from the ECO's route of every net, which ended its twenty rounds with them,
and the later incremental routes (patch, slew) check only the regions of the
nets that they change. The routed wire there, as sign-off's routing check
read it::

  NEW M5 ( 67596 123152 ) ( 67596 124236 )
  NEW M6 ( 67596 123152 32 ) ( 67600 123152 32 )
  NEW M6 ( 67596 123152 ) RECT ( -32 -32 36 32 )
  NEW M5 ( 67596 123152 ) VIA56
  NEW M6 ( 67600 123152 ) VIA67
  NEW M6 TAPER  ( 67596 123152 ) RECT ( -42 -16 0 16 )

The trunk comes down M7 at x = 67.600 um and goes on down M5 at x = 67.596
um, so the 64 nm wide M6 piece of the trunk's non-default rule joins a VIA67
and a VIA56 4 nm apart. The router added a 32 nm taper stub at the VIA56 that
reaches 10 nm past the wide piece's left end (67.554 against 67.564 um), and
the union of the two on M6, a layer that allows only rectangles, is a cross.
The routing stage's route of the same trunk came down at y = 124.432 um and
ran 388 nm along M6 to another M5 track, and had no such corner.

Three forms of the fix
----------------------

1. ab34a27: the slew stage destroys and routes again every net under a
   marker of the ECO's route reports, and stops on any marker that its own
   route leaves. The stage routed the trunk again inside the ECO's guides,
   ended twenty rounds with the same three markers at the same place, and
   stopped (``slew: the detailed route left 3 markers``). This is the
   stage's marker check failing on a bad route.
2. A trial on ``rel10``'s final database, outside the flow: the trunk routed
   again inside the routing stage's own guides for it (copied from
   ``5_route.odb``). Three Rect Only markers again, at 67.60, 122.75 um.
3. 7e04689 and c10e037: after the route, each group of touching Rect Only
   markers of one net and layer gets one rectangle over the markers and the
   net's shapes that touch them, added to the net's wire, so that their
   union is that rectangle. Here: M6, 67.554, 123.120 to 67.632, 123.184 um,
   which covers the wide piece, both via pads and the stub. The router's
   check then runs on a box 2 um around the patch, and a marker on the
   patch, or any marker of another kind that the route left, stops the
   stage. At 7e04689 the mend ran in the routing session, and the router's
   check there still read the three markers: it kept the shapes that it had
   loaded before the patch. On ``rel10``'s final database, read afresh, the
   same patch and check read none. So c10e037 runs the mend as a step of its
   own (``SLEW_STEP=mend``) on the routed database that the route step
   writes.

The mend step's report reader was run on two bad reports: one whose three
markers were relabelled "Metal Spacing" stopped it (``3 markers left after
the detailed route and 0 patches``), and one with an unreadable bbox line
stopped it (``unread line``).

In ``rel11`` the slew stage split ``net7251`` behind 8 buffers, changed 14
cells, routed 18 nets and the trunk again (204, 22, 17, 4, 4, then 3 for
rounds 5 to 20, all three the trunk's Rect Only markers), and the mend step
patched them: ``slew: no marker left after the detailed route and 1
patches``. The slew stage's own extraction read setup +6.6 ps and hold
+5.1 ps, as in ``rel10``.

Sign-off
--------

The sign-off run of ``make signoff`` (``--record``, ``-j 8``, about 2,840 s
with the release run beside it) gave **SIGNOFF PASS**: 28 checks passed;
frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(record: the run wrote ``runs/signoff.csv``, and its 21 figures equal those
that ``rel10`` wrote). Routing passed 6 of 6 items, with the router's own
count of violations at 0. ``make checks`` then passed all seven scripts.
``signoff/pending`` is empty.

``signoff run signoff/thaw_chk.toml --release --out
build/signoff/thaw_chk.release -j 6`` on the same build, from 04:43 to 05:30
UTC, gave **SIGNOFF PASS**: 29 checks passed, the record check among them
(23 of 23 items against ``runs/signoff.csv``); frozen, antenna, rebuilt,
levels and faults had nothing to judge.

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
     - +225.8 (+224.6 with the output paths)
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

Excerpts of the two paths with the least slack, from sign-off's reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``; lines left out
are marked ``...``)::

  Startpoint: rt_insn[79] (input port clocked by clk_core)
  Endpoint: u_lanes.g_lane[2].u_lane.decode[168]$_DFF_P_
                    0.0370    0.0032    0.3042 ^ u_lanes.g_lane[2].u_lane.decode[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.4700    0.7742 v input external delay
       1    2.7193    0.0179    0.0080    0.7822 v rt_insn[79] (in)
  ...  (21 cells from the pin to the register's D)
                    0.0158    0.0001    1.3680 ^ u_lanes.g_lane[2].u_lane.decode[168]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    0.0264    0.0015    1.4329 ^ u_lanes.g_lane[2].u_lane.decode[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0350    1.3979   clock uncertainty
                             -0.0231    1.3748   library setup time
                                        0.0068   slack (MET)

  Startpoint: u_regstage.gen_operand[5].core_value[48]$_DFF_P_
  Endpoint: s3_res[1311]$_DFF_P_
                    0.0154    0.0005    0.1822 ^ u_regstage.gen_operand[5].core_value[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.3531    0.0145    0.0298    0.2121 v u_regstage.gen_operand[5].core_value[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0145    0.0000    0.2121 v s3_res[1311]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0166    0.0005    0.2102 ^ s3_res[1311]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2182   clock uncertainty
                             -0.0185    0.1997   clock reconvergence pessimism
                              0.0061    0.2058   library hold time
                                        0.0063   slack (MET)

The hold path is a scan chain link from one register's ``QN`` straight to
the next one's ``SI``, whose capture clock comes 28 ps after the launch
clock at FF.

TNS is 0 in every mode and at every corner. Other figures: slew worst
288.1 ps at SS, 297.2 ps at FF (no pin over at any corner); clock-pin slew
44.7 ps at TT; port registers within 26.4 ps of their mean at SS (limit
58.8 ps); IR drop 1.33% (9.28 mV) on VDD and 1.01% on VSS; power 162.4 mW,
114.1 mW of it in the macros; cell area 17,277 um2, 64.3% of the core with
the macros; 118,753 standard cells; 1,258,201 um of wire; 69,772 timed
endpoints; DRC pass (69,259 markers in the 20 rules that stock blocks break
too, not judged); LVS pass. ``make checks``: clk_core 315.2 ps at SS (skew
41.7 ps) and 227.2 ps at FF (41.6 ps), clk_cfg 280.0 ps (15.6 ps) and
168.4 ps (14.6 ps); SLVT in 10.2% of 118,753 cells. ``make views`` and
``make views-check`` on this build: 80 checks, none failed.

Every figure equals ``rel10``'s: the patch adds 78 by 64 nm of M6 to the
trunk, which the final extraction does not tell apart.

Stage times (s): synthesis 256, floorplan 18, global placement 83,
placement 286, tree 910, routing 2,679, ECO 4,252 (all as ``rel10`` ran
them at 90bb86a), slew stage 1,371 (route step about 1,170, mend step about
200), final 206; sign-off about 2,840. From an empty folder the run is
about 2 h 50 min to the final database and 3 h 35 min with sign-off on
this machine.

Pictures: ``runs/pictures/route.png`` (final layout),
``clock_map_rel11.png`` (clk_core at every sink on the final wires at SS)
and ``ir_drop_rel11.png`` (VDD, with 48.3 mW of logic power beside the
macros). The congestion picture before detailed routing is
``congestion_rel10.png``: the routing stage's database is the same one.

What is open
------------

- Margin: hold at FF has 6.3 ps and setup at SS 6.8 ps. A run of aba578a
  on a machine with another processor (Intel Xeon) ended 4.8 ps from
  ``rel9`` in setup and 6.7 ps in hold, so the hold margin may not cover
  that spread; this commit's spread between processors is not measured.
- The ECO still routes every net again, clock nets included; keeping the
  routing stage's clock wires through it is not done.
- The slew stage repeats the patch step's change-tracking lines; they
  belong in one step at the next whole run of the ECO.
- The mend covers Rect Only markers only. Any other marker that a route
  leaves stops the slew stage, and the routing stage and the ECO's routes
  still go on past a marker that they leave.
