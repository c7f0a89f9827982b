Fifth whole run
===============

Run ``rel5`` is a ``make signoff`` of one commit, 890ec48, from a clean
clone built in a folder of its own with an empty ``HOME``, started at
03:54 UTC with nothing else on the machine during sign-off. It holds the
fixes found on ``rel4``'s databases: the tag macros one 2.16 um step apart,
the dont_touch mark lifted around ``global_connect``, clones of each spread
clock gate in place of the spread buffers, and the ECO's detailed route in a
step of its own that runs again on DRT-1231. Routing and the ECO stage ran
on twelve threads, the other stages on four.

The ECO's new route step stopped as it started, on an error of its own
(below), so ``rel5``'s final database and sign-off have no ECO repair.
Run ``rel5b`` then took the ECO stage and everything after it from commit
610c522, which changes only the ECO script and its thread count, on a copy
of ``rel5``'s build folder. The stage keys of synthesis to routing, which
hash the content of every input, matched, so those stages were not run
again. ``rel5b`` is therefore not a run of one commit from a clean clone,
and its figures are given as such.

Stages
------

Timing is the functional mode, setup at SS and hold at FF, from the flow's
own reports. From detailed routing on, the parasitics are the kit's
extraction rules, written as SPEF and read back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup (WNS, TNS)
     - Hold (WNS, TNS)
   * - Synthesis, floorplan (52.62% of the frozen core), global placement
     - 444 s
     - --
     - --
   * - Repair and legal placement (ideal clocks)
     - 549 s
     - -45.1 ps, -0.73 ns
     - --
   * - Clock tree, before repair
     - (in the next row)
     - -90.8 ps, -10.51 ns
     - -49.3 ps, -79.94 ns
   * - Clock tree, after repair (173 hold buffers)
     - 1,417 s
     - -79.1 ps, -2.98 ns
     - -5.3 ps, -0.01 ns
   * - Global route, before repair (no overflow)
     - (in the next row)
     - -128.1 ps, -24.16 ns
     - -24.5 ps, -0.05 ns
   * - Global route, after slew and setup repair
     - (in the next row)
     - -49.5 ps, -0.85 ns
     - -25.0 ps, -0.06 ns
   * - Detailed routing, extracted (8 rounds, no violation left)
     - 3,848 s with global route
     - -78.3 ps, -3.73 ns
     - -34.2 ps, -1.32 ns
   * - ECO stage, repair step (stopped at its route step)
     - about 20 min
     - -23.1 ps, -0.30 ns (estimate before the route)
     - +20.0 ps with the margin
   * - Final stage, from the routed database
     - 251 s
     - -78.3 ps, -3.73 ns
     - -34.2 ps, -1.32 ns

Detailed routing
----------------

With the tag macros one step apart, detailed routing ended clean::

  [INFO DRT-0199]   Number of violations = 47272.
  [INFO DRT-0199]   Number of violations = 11838.
  ...
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off's routing check agreed: no rule failed, and the check failed only on
the pending row of the tag spacings, under which nothing failed any more.

The ECO stage
-------------

The repair step read the routed wires through the SPEF and repaired 304 slew
violations with 444 buffers, setup from -78.3 ps to -23.1 ps (17 endpoints
left), and hold with a 20 ps margin by 7,063 hold buffers (+2.2% of the cell
area). Of the 6,595 endpoints under the margin, nearly all were scan inputs
(``SI``) of the shift mode, which the ECO times with ``scan_en`` free. It
changed 7,595 cells, rerouted 14,805 nets and gave 52,709 of the 107,658 kept
nets their guides back.

The route step then stopped while it loaded, before routing anything::

  eco: renamed 0 nets that shared a name with an instance
  Error: eco.tcl, 45 map::at

The step began with the same check for global routes as the repair step
(``grt::have_routes``), which loads the guides into the global router, and on
the repaired database that load fails. The test of the new step before the
run had used ``rel4``'s routed database, where the check passes, so it did not
show this. The stage's loop stops on any error other than DRT-1231, as
intended, and the run made its final stage from the routed database
(``ECO=0``). Commit 610c522 makes the check in the repair step only, because
the detailed router reads the guides itself.

Run rel5b: the ECO stage again
------------------------------

``rel5b`` ran ``make final`` at 610c522 with ``ECO_THREADS=8`` in a copy of
``rel5``'s build folder, from 06:21 UTC, while ``rel5``'s sign-off took the
rest of the machine. Synthesis to routing were up to date by their keys. The
repair step made the same repairs as in ``rel5`` (444 slew buffers, 7,063
hold buffers, 7,595 cells changed, 14,805 nets to route again). The route
step now loaded, and its detailed route stopped twice with DRT-1231 at the
start of its third round, each time on pins of nets that the ECO had not
touched:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed afresh
     - Rounds (violations)
     - Stopped on
   * - 1
     - the 14,805 of the repair
     - 39,153, then 3,098
     - ``u_lanes.g_lane[0].u_lane.decode[174]``'s ``D``
   * - 2
     - also the net of that pin (``_055030_``)
     - 39,153, then 3,096
     - ``SI`` of two ``held`` flops of the skid entries
   * - 3
     - every signal net (107,584 more), inside its guides
     - 52,591, 12,157, 10,842, 555, 42, 10, 6, 6, 0
     - did not stop; antennas none

Each attempt starts again from the repaired database and takes about 25
minutes to reach its third round, so the pins that a later round would lose
are found one attempt at a time. The whole stage took 8,415 s on eight
threads, and the final stage 256 s. The stage's third attempt is the other
cure that ``signoff help closing`` (section *asap7, at 20,000 cells and more*)
gives for this error: routing every net afresh inside the guides.

The third attempt routed clean, but the ECO's database read far worse
setup than the repair step had estimated::

  eco: slow max worst slack -746.8 ps, TNS -35842.7 ps
  eco: fast min worst slack -1.2 ps, TNS -1.2 ps

The final stage, which extracts afresh, read the same. The worst path runs
from ``u_front.fill_data[172]`` through ``wire18358``, a buffer that the
ECO's slew repair added, into a data macro's ``wd_in[44]``, and the buffer's
net loads it with 117.4 fF, so the next gate takes 1,288.6 ps::

     2  117.4  373.6   77.7  657.1 ^ wire18358/Y (BUFx2_ASAP7_75t_SL)
     1    0.7  108.6 1288.6 1945.7 ^ _124709_/Y (AO222x2_ASAP7_75t_L)

That net's pins lie within 98 um of each other, on one vertical line, but
the guides that the ECO's incremental global route gave it span 113 x 226 um
in 486 pieces, and the detailed router followed them. Counted over the ECO's
database, 65 nets have guides that span more than twice their pins' half
perimeter plus 20 um, and nine of the ten worst are nets of the slew
repair's new buffers (``net18xxx``), against none on ``rel5``'s routed
database. The
ECO's incremental route reported that it finished with congestion, and
``-allow_congestion`` let it go on. The detours were there in all three
attempts, since each started from the same guides; the route of every net
afresh only made the stage finish.

The ECO's repair step now ends with a check of the guides that fails on such
detours (``ECO_STEP=guides`` runs it alone on the repaired database). On
``rel5b``'s repaired database it failed on the 65 nets and named the worst
five, the first of them::

  eco: detour net18356, pins over 98.0 um, guides over 339.1 um
  Error: eco.tcl, 82 eco: 65 nets have guides over more than twice their pins' half perimeter plus 20 um

and on ``rel5``'s routed database it passed. It makes a later run fall back
to the routed database within half an hour instead of after two hours of
detailed routing. The cause of the congestion that the incremental route
sees, and the routing stage's own global route did not, is open.

Sign-off of rel5b, slack and electrical only
--------------------------------------------

``signoff run --only slack,electrical`` on ``rel5b``'s final database, with
an output folder of its own, read::

  SIGNOFF FAIL thaw_chk (not signed off): 0 passed; failed: electrical;
  open: slack; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Item
     - ``rel5`` (no ECO)
     - ``rel5b`` (ECO)
   * - Hold, both modes
     - FF -36.2 ps on 96, TT -29.1 ps on 3, SS -24.3 ps on 1
     - FF -0.5 ps on 1 (``s5_group_rd_select[296]`` to the register file),
       TT and SS met
   * - Setup, func
     - SS -78.3 ps on 149; TT and FF met
     - SS -746.8 ps on 377, TT -529.5 ps on 65, FF -433.0 ps on 45
   * - Output setup
     - -19.9 ps, 3 of 239
     - -29.8 ps, 3 of 239
   * - Slew over 0.32 ns
     - 2,122 pins at SS, 11 at TT
     - 533 at SS, 246 at TT, 221 at FF (worst 2.955 ns on ``_124709_/A1``)
   * - Capacitance
     - 1 pin (23.15 fF against 23.04 fF)
     - 4 pins (``wire18358/Y`` 117.4 fF against 92.16 fF)

The ECO's hold repair works on the balanced tree: 7,063 buffers took hold to
within 0.5 ps of closure at every corner in both modes. The worst setup,
slew and capacitance misses are on the detoured nets. The worst slew is the
input behind ``wire18358``, and the worst TT path runs from a data macro's
``rd_out[20]`` to another's ``wd_in[20]`` through ``wire18072``, another of
the slew repair's buffers, whose net loads it with 94.7 fF, so the next gate
takes 883.8 ps. Slew at SS fell from 2,122 pins to 533; how many of the 533
lie behind detoured nets was not counted.

Sign-off of rel5
----------------

::

  SIGNOFF FAIL thaw_chk (not signed off): 23 passed; failed: grid, routing,
  ir, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lock, design, size, structure, bench, placement, crossings,
       coverage, equivalence, LVS (traced to the cells' pins), gate-level
       simulation, macros, power, parasitics, corners, DRC (80 of 400
       windows), RTL, mutants, exceptions, clocks, constraints, SDC, goals
     - pass
   * - Grid, IR, routing
     - failed only on their pending rows (supply pins, IR, tag spacings),
       under which nothing failed any more
   * - IR (static, ideal supplies at the M9 pins)
     - 1.33% on VDD (9.28 mV), 1.01% on VSS (7.08 mV), within the check
   * - Clocks
     - pass, with no pending row: clock-pin slew at TT and the port
       registers within their bound
   * - Electrical
     - 2,122 pins over 0.32 ns at SS (worst 462.4 ps), 11 at TT; one pin
       over its capacitance limit (``_086828_/Y``, 23.15 fF against
       23.04 fF at TT)
   * - Slack (open, on the pending list)
     - setup -78.3 ps at SS on 149 endpoints (-4.00 ns); outputs -19.9 ps
       (``l2_req_addr[2]``, 3 of 239); hold -36.2 ps at FF on 96 endpoints,
       -29.1 ps at TT on 3, -24.3 ps at SS on 1, the same in the shift mode
       (``u_front.in_wait``'s scan input)
   * - Power
     - 162.4 mW on the workload at TT

The worst path of each mode and corner in sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), from, to
     - Hold (ps), from, to
   * - func, SS
     - -78.3, ``u_recovery.gen_restore_group[2].active``, ``s5_group_write[2]``
     - -24.3, ``u_front.refill_done``, ``u_front.in_wait`` (``SI``)
   * - func, TT
     - +103.7, ``rt_insn[13]``, ``u_front.gen_pipe[0].u_pipe.op_rd_zero``
     - -29.1, the same as at SS
   * - func, FF
     - +186.8, the same as at TT
     - -36.2, the same as at SS
   * - scan_shift, SS, TT, FF
     - +1,095.7, +1,122.3, +1,135.2, ``rst_cfg_n`` to ``u_rst_cfg.stage_n[0]``
     - -24.3, -29.1, -36.2, the same as in func

Against ``rel4``, hold at FF went from -105.7 ps on 640 endpoints to
-36.2 ps on 96 before any ECO repair, which follows from the balanced tree
below.

Clock tree
----------

``scripts/clock_report.tcl`` on the routed database with the routing SPEF
(``5_route.odb`` and ``5_3_routed.spef``, the same wires as the final
database), one corner a session, measuring each sink's late arrival:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion max, min, mean (ps)
     - Skew (ps)
     - Verdict
   * - clk_core, slow
     - 374.4, 298.3, 325.3
     - 76.0
     - FAIL (insertion over 350 ps)
   * - clk_cfg, slow
     - 302.7, 295.5, 298.9
     - 7.3
     - PASS
   * - clk_core, fast
     - 271.3, 204.1, 226.2
     - 67.3
     - PASS
   * - clk_cfg, fast
     - 178.1, 173.0, 175.2
     - 5.0
     - PASS

``make checks`` in the run itself used the script of commit 890ec48, which
took skew as the latest late arrival less the earliest early one (see the
clock report record). It read clk_core 374.4 ps and 91.1 ps at SS and
271.3 ps and 75.8 ps at FF, and failed at SS. On ``rel4``'s final wires the
same late-arrival measure reads 454.5 ps and 152.4 ps at SS, so the clones
halved the skew, and the tail of 24 ps of insertion at SS is what is left.
On this run's global routes the report read 346.5 ps and 57.4 ps at SS and
236.1 ps and 45.4 ps at FF, so routing added about 28 ps to the latest sink
and 19 ps to the skew.

The clock map shows where the tail lies. The sinks over 350 ps at SS are
flops along the north edge east of x = 80 um and a few between the two data
columns, the farthest sinks from the corner pin in the southeast (about
240 um up the die), and the data macros' clock pins arrive at about 340 to
360 ps. The register file, the late branch of ``rel4``, now arrives with the
rest. A fourth tree would have to shorten that northern
path, for example with a trunk that leaves the pin northward along the
macro columns instead of running to the centre first.

Other own checks
----------------

Scan shift through all 16 chains (15,735 flops), the four-state simulation
(13 of 13 control outputs), the SLVT share (9.4% of 112,144 cells, 8.7% of
their area), the floorplan (10 of 10, tags one step apart) and the withdrawn
macro (none in 98,423 synthesised or 112,169 final instances) pass.

Views
-----

``make views`` built every hand-off view from ``rel5``'s final database, and
``make views-check`` read them back with 80 checks and none failed, among
them the clock insertion that the models give at TT (clk_core 222.4 to
301.0 ps, the same as the block's registers). Not tried: the power netlist
in a simulator or a linker, the abstract against the GDS, the SPEF against
another extractor, a model for the test mode, and the models' tables away
from the SDC's slews and loads.

Pictures
--------

``runs/pictures/route.png`` is ``rel5``'s final layout,
``runs/pictures/congestion_rel5.png`` the global routes' congestion before
detailed routing, with no overflow, ``runs/pictures/clock_map_rel5.png`` the
clk_core arrival at every sink on the final wires at SS
(``scripts/clock_map.tcl`` with ``CLOCK_SPEF``), and
``runs/pictures/ir_drop_rel5.png`` the static drop on VDD
(``scripts/ir_drop.tcl`` on the final database). The project's drop now
equals sign-off's, 1.33% on VDD and 1.01% on VSS, both worst at the tag
macro ``gen_tag_copy[1].gen_tag_way[3]``; the worst standard cell drops
1.11 mV on VDD.
