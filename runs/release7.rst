Seventh runs: the retire pins' order and threshold swaps
========================================================

This record covers a trial from the floorplan to global routing (``rel7p``),
a trial of the ECO's new last step on ``rel6z``'s ECO database, and two
whole runs of b4ba72f from a clean clone: ``rel7``, which the machine's
replacement ended in its detailed route, and ``rel8``, a ``make signoff``
with the record and release bars, then ``make views`` and ``make
views-check``, whose sign-off was made again as a record run and then a
release run on the same build: the build of release 1.0.

The retire pins' order
----------------------

Every earlier run placed each lane's retire fields in the order of the port
list, from the north end of the lane's group: lane valid, redirect, PC,
instruction, sources, result, address, store data. Lane 0's instruction
field then lay at y = 228 to 234 um. In ``rel5``'s global-route report
the worst path ran from ``rt_insn[3]``, through lane 0's decode at the
pins (x = 9 um, y = 233 um), 177 um of wire to the steering logic beside
the tag macros (x = 51 um, y = 95 um), into ``u_front.u_port.skid_any``::

  rt_insn[3] (in)                              794.4   (470 ps input delay)
  _129095_/Y (OA21x2, 18.0 fF)          40.1   944.0
  wire2007/Y (BUFx16f)                  56.6  1000.6
  rebuffer7259/Y (BUFx6f)               39.0  1039.6
  ...
  u_front.u_port.skid_any/D                   1441.7   slack -49.5 ps

On ``rel5``'s tree-stage database with placement parasitics, the worst slack
of each input field was -78.4 ps for lane 0's instruction, -47.5 ps for lane
1's, -9.7 ps for lane 0's address, +7.6 ps for lane 0's valid and +20.8 ps
for lane 2's instruction; every other field had 23 ps or more. Only the
instruction, valid and address fields feed logic in their arrival cycle
(the port's steering and the tag macros' set index); the rest go to
registers.

Commit b4ba72f orders each lane group from the end next to the common pins
outwards: instruction, lane valid, address, redirect, ``vd_commit``, store
data, result, source 2, source 1, PC. Lane 0, north of the common pins,
runs the other way. Lane 0's instruction now lies at y = 173.8 to 179.5 um,
lane 1's at 141.0 to 146.7 um and lane 2's at 68.7 to 74.4 um; the lanes
keep their order (mean pin heights 209.8, 110.6 and 38.3 um), and the
floorplan check passes 10 of 10 on the legal placement.

Trial rel7p: floorplan to global route
--------------------------------------

``rel7p`` ran the floorplan, placement and tree stages of b4ba72f's pin
order on a copy of ``rel5``'s synthesis (up to date by its key), and the
routing stage's global part (``ROUTE_STEP=global``, eight threads). Its
placement and tree databases are equal byte for byte to ``rel7``'s
(SHA-256), so its figures up to the tree are ``rel7``'s too.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner setup, fast corner hold)
     - rel5
     - rel7p
   * - Legal placement, ideal clocks
     - -45.1 ps, TNS -0.73 ns
     - -75.1 ps, TNS -0.25 ns
   * - Tree stage, before repair
     - -90.8 ps, TNS -10.51 ns; hold -49.3 ps
     - -112.6 ps, TNS -5.60 ns; hold -37.6 ps
   * - Tree stage, repaired
     - -79.1 ps, TNS -2.98 ns; hold -5.3 ps
     - +3.0 ps, TNS 0; hold -7.3 ps
   * - Global route, before repair
     - -128.1 ps
     - -165.4 ps (scan enable into the register file's clock gates)
   * - Global route, repaired
     - -49.5 ps, TNS -0.85 ns, 35 endpoints
     - -13.4 ps, TNS -0.05 ns, 6 endpoints
   * - Global route usage, overflow
     - 44.76%, 0
     - 42.47%, 0

The placement's worst path is a single tag macro's set index (way 3 of copy
1), whose steering logic the placer split between the port logic and the
channel; the repairs of the tree stage remove it. After the repair at
global route the worst paths are lane 1's instruction into
``u_front.u_port`` (-13.4 ps) and store data into a data macro's write
data (-11.0 ps).

The ECO's swap step
-------------------

``rel6z``'s final database missed setup by 59.8 ps on a path that its
repair had seen at +18.9 ps: the ECO's route of every net had drawn the net
``_059934_`` at 24.9 fF where the routing stage's SPEF read 17.5 fF, behind
an INVx1. Repairing again needs wires that hold still. A cell swapped
between the LVT and SLVT flavours of one layout keeps its pins, so it
changes no wire and no parasitic.

The resizer's own swap (``repair_timing -sequence vt_swap``) stopped with
signal 11 in ``GlobalRouter::addDirtyNet`` on a routed database, so the
ECO's last step makes the swaps with ``replace_cell`` and the timer's
incremental update. Setup first: every LVT cell on a path below a 5 ps
margin at the slow corner goes to SLVT, in up to four rounds, and a swap
that leaves a hold check through the cell below 5 ps at the fast corner is
undone. Then hold: an SLVT cell on a path that misses hold at the fast
corner goes back to LVT where setup through it keeps its margin. The step
fails if any cell's width changes.

On a copy of ``rel6z``'s ECO database and its extracted parasitics, read
again afterwards in a session of its own:

- setup at SS: -59.8 ps, TNS -3.30 ns, before; -40.0 ps, TNS -1.12 ns,
  after 434 swaps to SLVT (374, 40, 14 and 6 in the four rounds);
- hold at FF: -14.8 ps, TNS -0.09 ns, before; -10.4 ps, TNS -0.05 ns, after
  9 of the 43 cells on hold misses went back to LVT.

The remaining setup misses are ``rel6z``'s port paths, whose cells were
already SLVT. Inside the swap session the timer's worst slack read
-1,154.4 ps after the hold swaps, while ``report_checks`` in the same session
and the fresh session both read -40.0 ps; the step's own summary line is
therefore not used as a figure.

Run rel7: a whole run ended by the machine
------------------------------------------

``rel7`` started ``make signoff`` of b4ba72f from a clean clone at 16:01
UTC. It reused nothing: synthesis, then global placement in 96 s, the
placement stage in 408 s and the tree stage in 1,289 s. Its legal placement
and tree databases were equal byte for byte to ``rel7p``'s, and its global
route after repair read the same -13.4 ps. Its detailed route had 43,578
violations after the first round, 10,612 after the second, 9,544 after the
third and 458 after the fourth when the machine was replaced, at about
17:30 UTC, which ended the run and emptied the build folder. Nothing of it
is signed off and no figure after global routing exists.

Run rel8: the whole run of b4ba72f
----------------------------------

``rel8`` is a ``make signoff`` of b4ba72f from a clean clone, started at
17:41 UTC on the replaced machine with an empty build folder, with
``SIGNOFF_ARGS="--record --release"``, so that its one sign-off run both
renews ``runs/signoff.csv`` and applies the release bars; ``make views``
and ``make views-check`` followed on its final database. No stage was moved
to another commit. The continuous-integration run of b4ba72f shared the
machine during synthesis, placement and the tree stage (it passed in 34
minutes), so those stages' times are longer than ``rel7``'s; nothing else ran
during routing, the ECO or sign-off.

Synthesis gave 98,398 cells, as in every run since ``rel5``. Every figure up
to global routing equals ``rel7p``'s: -75.1 ps after placement, -112.6 ps
and -37.6 ps hold from the tree, +3.0 ps and -7.3 ps hold after the tree
stage's repair, and -13.4 ps (TNS -47.4 ps) after the repair at global
route, with 42.47% usage and no overflow. The tree stage again put 547, 144
and 9 delay buffers ahead of early gates in three rounds and estimated the
mean arrival of ``clk_core`` at 286.6 ps at SS and 194.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 583
   * - Floorplan, global placement, placement
     - 30, 153, 639
   * - Tree stage
     - 2,016
   * - Routing (global route with repair, detailed route in eight rounds)
     - 5,859

Its detailed route had 43,578 violations after the first round, then
10,612, 9,544, 458, 25, 6, 6 and none after the eighth: the same counts as
``rel7`` in the four rounds that ``rel7`` finished. On the routed wires
(``5_3_routed.spef``, the ECO's own extraction) setup read -76.6 ps at SS
(TNS -4.42 ns) and hold -35.4 ps at FF (TNS -6.21 ns), against -13.4 ps
and -11.0 ps on the global routes: the detailed wires cost the setup paths
about 63 ps, as ``rel5``'s did (-49.5 ps at global route, -78.3 ps at
sign-off with no ECO).

The ECO stage took 6,401 s on twelve threads. Its repair step, on the routed
SPEF, repaired 471 slew violations and 1 capacitance violation with 787
buffers and 106 resized cells, setup on 295 endpoints from -76.6 ps to
+2.1 ps (short of its 10 ps margin on 5 endpoints) and hold with its 20 ps
margin by 5,749 hold buffers, 6,766 cells added or resized in all. Its
global route of every net used 43.08% with no overflow, and no net's guides
reached far beyond its pins. Its detailed route ended clean in ten rounds
(45,214, 11,031, 9,966, 508, 22, 9, 8, 7, 7, 0). On the extracted wires of
that route setup read -28.4 ps (TNS -0.27 ns) and hold -10.1 ps (TNS
-0.07 ns). The swap step then set 195 cells to SLVT for setup (186, 3, 3
and 3 in its four rounds, none undone for hold) and 2 of the 14 cells on
hold misses back to LVT, and read -15.9 ps (TNS -0.06 ns) and -10.1 ps
(TNS -0.06 ns). Its summary lines of rounds 2 and 3 read -478.4 ps, the
stale figure of the timer's summary noted above; ``report_checks`` in the
same session read -15.9 ps.

The worst setup path left runs from ``rt_insn[35]`` through 24 cells, all
SLVT already, into ``u_front.u_port.skid_any`` (``5_3_eco_swap.rpt``)::

  clock network delay (propagated)    323.2
  input external delay                470.0   793.2
  rt_insn[35] (in)                     16.9   810.2
  _129111_/Y (OA21x2_ASAP7_75t_SL)     42.1  1008.5
  _136062_/Y (OAI21x1_ASAP7_75t_SL)    18.0  1204.8
  _169218_/Y (AO21x2_ASAP7_75t_SL)     29.3  1404.2
  u_front.u_port.skid_any/D             0.7  1404.9
  clock network delay at the capture  277.2, uncertainty -35.0, setup -29.1
  slack                                      -15.9

The launch is the SDC's input delay counted from a clock arrival of
323.2 ps and the capture register's clock at 277.2 ps, 46.0 ps earlier,
which costs the path more than its whole miss. The worst hold miss is
a scan path with no cell between a flop's ``QN`` and the next flop's ``SI``,
``in_lane[575]`` to a ``held`` flop of the skid entries, whose clocks
arrive 176.9 and 211.2 ps at FF: the ECO's route of every net, clock nets
included, moved the skew between two neighbours after the hold repair had
given them 20 ps.

The final stage took 354 s. Its own report read -39.9 ps at SS and
-10.1 ps at FF. The setup figure differs from the swap step's -15.9 ps on
the same path by 24.0 ps, all of it in the launch: the final stage reads
the SDC before the SPEF, so the SDC counts the port budgets from a register
chosen with no parasitics loaded, whose clock arrives 24 ps later than the
one chosen on the extracted wires. The ECO and sign-off read the SPEF
first. The final stage is left as it is, so that the flow of the release
equals ``rel8``'s; its report is not used as a figure.

Sign-off of rel8
----------------

The Makefile's call, ``signoff run signoff/thaw_chk.toml -j 8 --record
--release``, stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the record, so the record has to be
written first, by a run of its own. The same command with ``--record``
alone was then started by hand at 22:13 UTC on the same build, beside the
run's ``make checks``, ``make views`` and ``make views-check``. That run
was ended by the session's stop at 23:35 UTC, with routing, exceptions,
levels, goals, faults and the record not ended; the checks that had ended
then agree with the run below.

The record run was made again on the same build, which the machine had
kept, from a clone at 1ba1afd (whose RTL, constraints, flow scripts and
settings equal b4ba72f's): ``signoff run signoff/thaw_chk.toml -j 8
--record``, from 00:05 to 01:34 UTC on 22 December, with a trial ECO
session of four to six threads beside it. Its verdict::

  SIGNOFF OPEN thaw_chk (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

All that failed is on the pending list, each row with three or more
recorded attempts. The run renewed ``runs/signoff.csv`` (commit b19e456):
setup -0.017698 ns, hold -0.009476 ns, 67,572 timed endpoints, cell area
17,189.8 um2, wire length 1,262,650 um, power 162.7 mW. Its checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lock, design, size, structure, bench, placement, crossings,
       coverage, equivalence, grid, LVS (traced to the cells' pins),
       gate-level simulation, macros, parasitics, corners, power, mutants,
       DRC (80 of 400 windows), RTL, IR, routing, exceptions, clocks, SDC,
       constraints, goals
     - pass (26 checks)
   * - IR (static, ideal supplies at the M9 pins)
     - 1.33% on VDD (9.28 mV), 1.01% on VSS (7.08 mV)
   * - Electrical (open, on the pending list)
     - 97 pins over 0.32 ns at SS in both modes (worst 0.403 ns on
       ``_139769_/C`` and ``_158402_/A``); none at TT or FF; capacitance met
   * - Slack (open, on the pending list)
     - setup -17.7 ps at SS on 7 of 33,547 endpoints (TNS -0.07 ns); hold
       -9.5 ps at FF on 7 endpoints and -5.9 ps at TT on 5, the same in the
       shift mode, all under their pending rows; output setup met. In the
       first, unfinished run the check failed, because the pending row of
       output setup had nothing under it ("remove the row"); d6311b2
       removed it.
   * - Rebuilt, frozen, antenna, levels, faults, record
     - not applicable (no rebuilt view, nothing frozen, no antenna rules in
       the kit, no hardened block, no fault of the project's own listed,
       and the record written rather than compared)

The worst path of each mode and corner in sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), from, to
     - Hold (ps), from, to
   * - func, SS
     - -17.7, ``rt_insn[35]``, ``u_front.u_port.skid_any``
     - +0.6, ``u_regstage.gen_operand[5].core_value[0]``, ``s3_res[1320]``
       (``SI``)
   * - func, TT
     - +154.4, ``rt_insn[5]``, tag macro
       ``u_front.gen_tag_copy[1].gen_tag_way[3]``
     - -5.9, the same as at SS
   * - func, FF
     - +226.6, ``u_front.u_cache.squash_entry[83]``, ``l2_req_valid``
     - -9.5, ``s3_res[752]``, ``u_regfile.file_value[1075]`` (``SI``)
   * - scan_shift, SS, TT, FF
     - +1,110.0, +1,131.2, +1,141.8, ``rst_core_n`` to
       ``u_rst_core.stage_n[0]``
     - +0.6, -5.9, -9.5, the same as in func

Both hold misses are scan paths with no cell between a flop's ``QN`` and
the next flop's ``SI``, which the ECO's hold repair had given 20 ps before
its route of every net moved the clock wires too.

Release run of rel8
-------------------

Release 1.0 is commit b19e456, which renews ``runs/signoff.csv`` from the
record run above; its RTL, constraints, flow scripts and settings equal
b4ba72f's, so ``rel8``'s build stands for it. The release run was made on
that build from a clone at b19e456, with an output folder of its own:
``signoff run signoff/thaw_chk.toml -j 8 --release --out ...``, from 01:34
to about 02:56 UTC on 22 December, beside a trial ECO session on a copy of
``rel8``'s ECO database. Its verdict::

  SIGNOFF FAIL thaw_chk (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the rows that the record run
counted as open fail here, with the same figures: setup -17.7 ps at SS on 7
endpoints, hold -9.5 ps at FF on 7 and -5.9 ps at TT on 5 (both modes),
and 97 pins over the slew limit at SS (worst 0.403 ns). Every other check
passed, among them the record: the run's 23 figures lie within their bounds
of ``runs/signoff.csv``. Clock insertion at SS (359.2 ps against 350 ps)
is an own check and fails in ``make checks`` below. Release 1.0 therefore
goes out **not signed off**, with setup, hold, slew and clock insertion
open on the pending list, each after three or more recorded attempts.

Own checks of rel8
------------------

The run's ``make checks`` passed six of seven scripts: scan shift through
all 16 chains (15,735 flops), the four-state simulation (13 of 13 control
outputs known after reset), the SLVT share (9.5% of 118,461 cells, 8.9% of
their area), the floorplan (10 of 10), the withdrawn macro (none in 98,423
synthesised or 118,486 final instances) and the clock report at FF. The
clock report at SS failed on insertion:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion max, min, mean (ps)
     - Skew (ps)
     - Verdict
   * - clk_core, slow
     - 359.2, 282.4, 309.2
     - 76.7
     - FAIL (insertion over 350 ps)
   * - clk_cfg, slow
     - 305.5, 289.9, 298.1
     - 15.5
     - PASS
   * - clk_core, fast
     - 258.1, 191.4, 215.3
     - 66.7
     - PASS
   * - clk_cfg, fast
     - 183.4, 168.8, 175.9
     - 14.6
     - PASS

Against ``rel5``'s 374.4 ps the latest clk_core sink is 15.2 ps earlier,
and the mean 16.1 ps. The clock map shows the sinks over 340 ps at SS: the
data macros' clock pins and the flops in the channel between the two data
macro columns, the farthest sinks from the corner pin.

Views of rel8
-------------

``make views`` built every hand-off view from ``rel8``'s final database in
about 8 minutes, and ``make views-check`` read them back with 80 checks,
none failed and none that could not run, among them the clock insertion that
the models give at SS (clk_core 263.7 to 353.9 ps, clk_cfg 278.2 to
300.8 ps, the same as the block's registers without the clock pins' driving
cell). Not tried: the power netlist in a simulator or a linker, the abstract
against the GDS, the SPEF against another extractor, a model for the test
mode, and the models' tables away from the SDC's slews and loads.

Pictures
--------

``runs/pictures/route.png`` is ``rel8``'s final layout,
``runs/pictures/congestion_rel8.png`` the routing stage's global routes
before detailed routing, with no overflow, ``runs/pictures/clock_map_rel8.png``
the clk_core arrival at every sink on the final wires at SS
(``scripts/clock_map.tcl`` with ``CLOCK_DB=6_final.odb`` and
``CLOCK_SPEF``), and ``runs/pictures/ir_drop_rel8.png`` the static drop on
VDD (``scripts/ir_drop.tcl`` on the final database, with the logic's 48.9 mW of
sign-off's total spread by area), which equals sign-off's drop, 1.33% on VDD
and 1.01% on VSS, both worst at the tag macro
``gen_tag_copy[1].gen_tag_way[3]``; the worst standard cell drops 1.03 mV on
VDD).
