Fourth whole run
================

Run ``rel4`` is a ``make signoff`` of one commit, 6a9511c, from a clean
clone built in a folder of its own with an empty ``HOME``, started at
22:46 UTC. It holds everything of ``rel3`` and the fixes found on ``rel3``'s
databases: the tag macros back on the M4 tracks, and the ECO stage that
extracts in one session and repairs in another with the SPEF read back,
keeps the guides of the nets it does not reroute and routes with the routing
stage's layer rules. Routing and the ECO stage ran on twelve threads, the
other stages on four. The netlist is the same as ``rel3``'s (90,103 logic
cells, 12.8% SLVT at synthesis).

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
     - 446 s
     - --
     - --
   * - Repair and legal placement (ideal clocks)
     - 480 s
     - -55.6 ps, -0.38 ns
     - --
   * - Clock tree, before repair
     - (in the next row)
     - -96.2 ps, -8.79 ns
     - -50.8 ps, -79.38 ns
   * - Clock tree, after repair (337 hold buffers)
     - 1,725 s
     - -80.9 ps, -1.97 ns
     - -20.0 ps, -0.07 ns
   * - Global route, before repair (no overflow)
     - (in the next row)
     - -154.8 ps, -14.07 ns
     - -66.4 ps, -4.13 ns
   * - Global route, after slew repair (338 violations, 651 buffers)
     - (in the next row)
     - -79.6 ps, -5.30 ns
     - -66.4 ps, -4.22 ns
   * - Global route, after setup repair
     - (in the next row)
     - -62.7 ps, -0.71 ns
     - -66.4 ps, -4.22 ns
   * - Detailed routing, extracted (8 rounds, 7 violations left)
     - 3,890 s with global route
     - -74.4 ps, -6.63 ns
     - -100.8 ps, -10.74 ns
   * - ECO stage (stopped, DRT-1231)
     - about 40 min
     - --
     - --
   * - Final stage, from the routed database
     - 303 s
     - -74.4 ps, -6.63 ns
     - -100.8 ps, -10.74 ns

Detailed routing
----------------

With the tag macros back on the tracks, detailed routing converged::

  [INFO DRT-0199]   Number of violations = 43683.
  [INFO DRT-0199]   Number of violations = 11058.
  [INFO DRT-0199]   Number of violations = 9282.
  ...
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 29.
  [INFO DRT-0199]   Number of violations = 20.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.

The seven that remain are M4 spacing faults at x = 82.53 um, each between a
tag macro's lowest pin (``rdata[0]``, 0.048 um above its edge) and the
obstruction of the tag abutting below, the fault that the 2.16 um step
cured for the data macros::

  violation type: Metal Spacing
    srcs: inst:u_front.gen_tag_copy\[1\].gen_tag_way\[0\].u_tag.u_macro
          net:u_front.gen_tag_copy\[0\].gen_tag_way\[3\].u_tag.rdata\[0\]
    bbox = (82.5320, 120.9600) - (82.5680, 121.0080) on Layer M4

The tag macros now stand one step apart too, on a later commit (see below).

The ECO stage
-------------

The ECO stage read the routed wires through the SPEF and repaired 326 slew
violations with 485 buffers, setup from -70.7 ps to -24.9 ps (11 endpoints
left, -0.20 ns), and hold with a 20 ps margin by 7,823 hold buffers (2.5% of
the cell area). It moved or added 8,430 cells, rerouted 15,182 nets and gave
52,298 of the 107,289 kept nets their guides back. Its detailed route then
read 12,608 violations a third of the way through its first round, against
2.3 million in ``rel3``'s ECO, so the two-session ECO works as intended,
but at 70% it stopped::

  [ERROR DRT-1231] Pin u_front.u_cache.line_valid\[211\]$_SDFF_PP0_/SE does not have access point

The flop was not touched. The run then made the final stage from the routed
database (``ECO=0``), so the sign-off figures below have no ECO repair. A
trial kept one free site beside each new or resized cell during the ECO's
legalisation (commit 0582dfc, taken out again since), on the guess that a hold buffer legalised against the
flop had taken its pin's access. Tried on this run's routed database with
its SPEF, that ECO made the same repairs (7,823 hold buffers, 8,430 cells
changed, 15,182 nets rerouted) and stopped at the same point, 70% of its
first round, on the same pin, so the guess was wrong and the cause is open.

Sign-off
--------

The sign-off run read the final database, which had no ECO repair, and
ended::

  SIGNOFF FAIL thaw_chk (not signed off): 22 passed; failed: grid, routing,
  ir, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lock, design, size, structure, bench, placement, coverage, crossings,
       equivalence, LVS, gate-level simulation, power, parasitics, RTL,
       corners, macros, DRC (80 of 400 windows), mutants, exceptions,
       constraints, SDC, goals
     - pass
   * - Slack (open, on the pending list)
     - setup -74.4 ps at SS on 282 endpoints (-6.32 ns); outputs -43.0 ps
       (``l2_req_addr[1]``, 3 of 239); hold -105.7 ps at FF on 640
       endpoints (-11.29 ns), -89.5 ps at TT, -73.9 ps at SS, the same in
       the shift mode
   * - Electrical
     - 2,389 pins over 0.32 ns at SS (worst 470.6 ps), 75 at TT and 43 at
       FF, among them the register file's leaf buffer inputs (424.9 ps at
       TT); two pending rows (capacitance, port buffers) under which nothing
       failed
   * - Clocks
     - port skew 52.4 ps on clk_core at SS (limit 58.8 ps), clock-pin slew
       59.9 ps at TT (limit 60 ps, no pin over); failed only on two pending
       rows under which nothing failed
   * - Grid
     - 3,158 supply pins on no net
   * - IR
     - error: the current of 1,579 cells could not be counted
   * - Routing
     - error: the rules check's ``openroad`` was killed (-9)
   * - Power
     - 159.2 mW on the workload at TT, 114.1 mW of it the macros' stated
       figures

The routing error is this project's: the machine ran out of memory while the
sign-off run shared it with the release run, an ECO trial and a clock tree
trial, and the kernel killed the check's ``openroad`` (10.7 GB). The next
whole run must have the machine to itself.

The release run (``signoff run --release`` on the same build, alongside)
finished that check. Its strips had written between 14 and 58 markers each,
and the check kept exactly the 7 M4 spacings at the tag abutments that the
router had reported::

  fail rules/Metal_Spacing/M4: 7 in .../routing/violations.txt:
    inst:u_front.gen_tag_copy[0].gen_tag_way[1].u_tag.u_macro and
    u_front.gen_tag_copy[0].gen_tag_way[0].u_tag.rdata[0] at 82.550 138.984 um, ...
  SIGNOFF FAIL thaw_chk (not signed off): 23 passed; failed: grid, routing,
  ir, slack, clocks, electrical

Under the release bars the open slack check fails too, and a stale pending
row (Rect_Only, cured in ``rel3``) failed the routing check as well; the
other results equal the sign-off run's.

The supply check found 3,158 supply pins on no net, those of the 1,579
clock tree cells. ``global_connect`` passes over cells marked dont_touch,
which the tree stage sets on its cells to keep repair off them, so the final
stage's ``global_connect`` left them unconnected, and the IR check could not
count their current. With the mark lifted around ``global_connect`` on the
same routed database, no supply pin is left unconnected; that fix is on a
later commit.

Clock tree on the final wires
-----------------------------

``make checks`` read the final database with its SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion max, min, mean (ps)
     - Skew (ps)
     - Verdict
   * - clk_core, slow
     - 454.5, 287.0, 318.9
     - 167.5
     - FAIL (350 ps, 80 ps)
   * - clk_cfg, slow
     - 307.0, 287.5, 295.8
     - 19.5
     - PASS
   * - clk_core, fast
     - 360.1, 196.6, 223.2
     - 163.5
     - FAIL (350 ps, 80 ps)
   * - clk_cfg, fast
     - 184.6, 171.4, 177.1
     - 13.2
     - PASS

As in ``rel3``, the mean is close to the tree stage's estimate and the late
tail is the register file, whose spread buffers drive their leaves across
up to 81 x 74 um. On the global routes of this run the same report read
391.9 ps and 121.2 ps at SS, so global routing shows the tail, while the
tree stage's placement estimate, by which the tree is balanced, does not. A
trial that drives each group of leaves from a buffer at the group's centre
(run ``t1``, commit 542dd43 on a side branch, not merged) read 396.6 ps and
120.2 ps at SS on its global routes: the long net only moved above the
group buffers. The clock slew failures at TT (``clk_leaf_782/A``,
424.9 ps) are the same nets.

Views
-----

``make views`` built every hand-off view from the final database, and
``make views-check`` read them back with 80 checks and none failed: the LEF
abstract with the technology in OpenROAD, each Liberty model in OpenSTA, the
netlist with the SPEF and each standalone SDC, port setup, hold and
clock-to-output from the model against the block's own timing within 2.5 ps,
and the clock insertion that the model gives (clk_core 225.2 to 387.0 ps at
TT, the same as the block's registers). Not tried: the power netlist in a
simulator or a linker, the abstract against the GDS, the SPEF against
another extractor, a model for the test mode, and the models' tables away
from the SDC's slews and loads.

Pictures
--------

``runs/pictures/route.png`` is the final stage's layout,
``runs/pictures/congestion_rel4.png`` the global routes' congestion before
detailed routing, ``runs/pictures/clock_map_rel4.png`` the clk_core arrival
at every sink on the final wires at SS (``scripts/clock_map.tcl`` with
``CLOCK_SPEF``), and ``runs/pictures/ir_drop_rel4.png`` the project's static
drop on VDD (``scripts/ir_drop.tcl`` on the final database, 1.33% on VDD and
1.16% on VSS, worst at a tag macro, without the unconnected clock cells).

Other own checks
----------------

Scan shift through all 16 chains (15,735 flops), the four-state simulation,
the SLVT share (8.5% of 111,356 cells), the floorplan (10 of 10) and the
withdrawn macro (none in the synthesised or the final netlist) pass.

What did not run
----------------

The ECO stage's repairs never reached a final database, so hold, slew and
the last setup misses of this run are those of the routed design before any
repair on its extracted wires.
