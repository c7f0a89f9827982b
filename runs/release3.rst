Third whole run
===============

Run ``rel3`` is a ``make signoff`` of one commit, a5acfd8, from a clean
clone built in a folder of its own with an empty ``HOME``. Unlike ``rel2``,
no stage was moved to a later commit. It holds the frozen outline, data
macros one step apart, buffered scan ports, placed trees on the long select
nets, the grid with M8 over the whole core, the clock tree built for M6 and
M7, slew and setup repair at global route, the ECO stage ahead of the final
one, and the fixes after freeze (``rt_ready`` in reset, the unknown mark of
16-bit encodings, owed fill beats across a core-domain reset). It was started
at 18:35.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Slow-corner setup (WNS, TNS)
     - Fast-corner hold (WNS, TNS)
   * - Synthesis (90,103 logic cells, 15,735 flops, 12.8% SLVT)
     - 288 s
     - --
     - --
   * - Floorplan (52.62% of the frozen core), global placement, scan
       stitching
     - 107 s
     - --
     - --
   * - Repair and legal placement (ideal clocks)
     - 454 s
     - -49.5 ps, -0.54 ns
     - --
   * - Clock tree, before repair
     - (in the next row)
     - -94.9 ps, -9.13 ns
     - -45.0 ps, -79.45 ns
   * - Clock tree, after repair (947 hold buffers)
     - 1,658 s
     - -82.6 ps, -7.19 ns
     - -21.1 ps, -0.05 ns
   * - Global route, before repair (no overflow)
     - (in the next row)
     - -167.9 ps, -13.08 ns
     - -99.7 ps, -9.99 ns
   * - Global route, after slew repair (317 violations, 599 buffers)
     - (in the next row)
     - -85.7 ps, -9.53 ns
     - -99.7 ps, -11.68 ns
   * - Global route, after setup repair
     - about 23 min with pin access
     - -56.7 ps, -2.85 ns
     - -99.7 ps, -11.64 ns

Clock tree on the global routes
-------------------------------

The tree stage estimates the clock nets above the leaves on M6 and M7, and
global routing keeps them there. ``scripts/clock_report.tcl`` read the same
tree on both databases, once with the placement estimate and once with the
global routes (``CLOCK_GLOBAL_ROUTES=1``):

.. list-table::
   :header-rows: 1

   * - clk_core
     - Tree stage, slow
     - Global routes, slow
     - Tree stage, fast
     - Global routes, fast
   * - Insertion, max (ps)
     - 320.7
     - 409.8
     - 228.7
     - 322.3
   * - Mean (ps)
     - 288.9
     - 292.7
     - 196.3
     - 199.4
   * - Skew (ps)
     - 51.8
     - 141.8
     - 47.4
     - 144.7

The mean hardly moves, so the late arrivals are a few branches. The worst
hold path shows one of them: a register file gate's spread buffer
``clk_spread_71`` (``BUFx16f``) drives eleven leaves over 81 x 74 um, and the
leaf farthest from it, ``clk_leaf_683``, receives the edge 152.0 ps after the
buffer switches on the global routes against 30.1 ps in the tree stage's
estimate, although the net's wire capacitance differs little (55.8 fF
against 47.8 fF). That leaf's flops (``u_regfile.file_value[426]`` and its
neighbours) then miss hold by up to 99.7 ps against flops clocked from other
branches. The cause of the difference in the wire's delay, the routes'
topology or their layers, has not been found.

Setup
-----

After the tree stage the worst paths run from the retire pins
(``rt_insn[3]``) through the pin lanes' class and the split to the skid's
control flops (``skid_any``, ``head``, ``head_entry``, ``from_skid``). The
port's input delay counts from the port registers' mean arrival (311.9 ps in
the tree stage's report), and ``skid_any`` is clocked at 262.5 ps, so the
path loses 49 ps to the tree before its 660 ps of logic. Placement read
-49.5 ps here against -8.6 ps in runs ``p1`` and ``p2``; the logic on the
path did not change with the fixes after freeze, so the difference is the
placement.

Detailed routing
----------------

Detailed routing ran its eight rounds in 74 minutes on eight threads and
ended with 7,004 violations::

  [INFO DRT-0199]   Number of violations = 52334.
  [INFO DRT-0199]   Number of violations = 18424.
  [INFO DRT-0199]   Number of violations = 17940.
  [INFO DRT-0199]   Number of violations = 7807.
  [INFO DRT-0199]   Number of violations = 7317.
  [INFO DRT-0199]   Number of violations = 7221.
  [INFO DRT-0199]   Number of violations = 7094.
  [INFO DRT-0199]   Number of violations = 7004.

Every violation in the report lies within 0.2 um of x = 82.5 um, the west
edge of the tag macros, where their pins stand one to an M4 track
(0.048 um): 3,310 end-of-line keep-outs and 831 shorts on M5, 671 keep-outs
and 405 shorts on M4, 525 cut-spacing faults on V4 and 136 Rect_Only on M4,
among others. Nothing of the grid stands within 3.7 um of those pins. The
tag macros' rows of pins lay half a track off the M4 grid: the data macros'
``addr_in[0]`` sits on a track, and the tags' sits 24 nm beside one. With the
2.16 um steps between data macros, half a column is 93.96 um, so the point
where the two tag stacks meet, counted from the column's bottom, fell 1.08 um
off the 2.16 um grid, and the tags with it. The floorplan stage now snaps
that point to the grid, and the floorplan check now fails a macro whose pins
are off the M4 tracks. It fails on ``rel3``'s placement and passes the
corrected floorplan of the same netlist (commit dffa887). The same offset
was in ``p1`` and ``p2``; run ``p2s``'s detailed routing, stopped after two
rounds to leave memory for ``rel3``, had read 53,566 violations in its
first.

Timing on the routed wires
--------------------------

The ECO stage extracted the routed design with the kit's rules and then
reported::

  routed: slow max worst slack 88.2 ps, TNS 0.0 ps
  routed: fast min worst slack -32.1 ps, TNS -2452.2 ps

These figures are not those of the routed wires. ``extract_parasitics``
does not annotate the timer, and the report read the design with no wire
parasitics at all, which the repair's own warning said (EST-0027, wire load
models). Read again in the following session with the extraction written as
SPEF and read back (``read_spef``), the same database gives::

  routed: slow max worst slack -95.0 ps, TNS -9547.2 ps
  routed: fast min worst slack -126.6 ps, TNS -27903.1 ps

so the global-route estimate after repair (-56.7 ps and -99.7 ps) was nearer
the routed wires than the extraction report, and on the routed wires both
setup and hold miss.

The clock report first read a SPEF of the same extraction, written without
renaming the 2,933 nets that share a name with an instance (the tree's
``clk_leaf_*`` and ``clk_spread_*`` buffers name their nets alike). SPEF gives
both one name map, so the clock nets' internal nodes were read as pins of the
instances, over a thousand times (STA-1652), and those nets' wires were lost.
That report's 250.7 ps and 86.8 ps for clk_core at the slow corner are
therefore wrong. With the nets renamed first, as the final stage does, the
same database and extraction give:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion max, min, mean (ps)
     - Skew (ps)
     - Verdict
   * - clk_core, slow
     - 462.7, 270.5, 305.9
     - 192.2
     - FAIL (350 ps, 80 ps)
   * - clk_cfg, slow
     - 308.1, 288.1, 295.7
     - 20.0
     - PASS
   * - clk_core, fast
     - 373.1, 184.1, 214.2
     - 189.0
     - FAIL (350 ps, 80 ps)
   * - clk_cfg, fast
     - 182.5, 169.2, 173.5
     - 13.3
     - PASS

The mean is near the tree stage's (288.9 ps at the slow corner), and the late
arrivals are one tail: on the routed wires 1,315 of 15,660 clk_core pins
arrive after 340 ps at the slow corner, against none in the tree stage's
estimate, where all lie between 283.6 and 320.6 ps. The latest,
``u_regfile.file_value[401]``, sits below the register file gate
``u_regfile.gen_reg[25]``: its spread buffer ``clk_spread_71`` (``BUFx16f``)
drives eleven leaf buffers over 81 x 74 um, and the edge reaches the leaf's
output 181.0 ps after the spread buffer's on the routed wires, against
55.2 ps on a similar branch in the estimate. The extracted net carries
88.8 fF and 6.4 kOhm of wire in 126 segments. The register file's spread nets
are therefore far slower routed than the tree stage estimates them, and the
padding that balances the tree cannot see it.

The ECO stage's detailed route broke 5,173 nets' connectivity and the router
crashed (segmentation fault) in its first round, which read 5.9 million
violations. Two causes were found on this database: a detailed route after
``extract_parasitics`` in the same session read 2,310,251 violations by a
third of its first round where the same route without the extraction read
4,018; and the incremental global route gave new guides to about half the
nets that keep their wires (56,351 of 113,676), and routed without the
routing stage's layer range. The ECO stage now extracts in a session of its
own and repairs in another that reads the SPEF, restores the guides of every
net it does not reroute, and uses the routing stage's layer rules.

What did not run
----------------

The ECO stage, the final views and the sign-off run had not finished when
this record was written, so ``rel3`` has no sign-off verdict, no own
checks on a final database, no routed picture and no IR drop map. A run
stops when the work it belongs to ends. The next whole run starts from
commit dffa887 or later.
