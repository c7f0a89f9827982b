Fourteenth run: the seven port mends laid out with the buffer pile spread
=========================================================================

Run ``rel14`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
4c504ec, from an empty build folder under /var/cache, on the machine of
``rel13`` (AMD EPYC, 15 cores, 47 GB), started at 02:24 UTC on 24 December.
Threads: four for synthesis to the tree, twelve for routing, the ECO and the
slew stage, sign-off ``-j 8`` with ``make checks`` beside it, and ``make
views`` started beside sign-off once the final stage had ended. Nothing else
ran beside the routing stage; for the first 20 minutes of the ECO a
placement of the CI flow ran beside it at low priority.

What changed since rel13
------------------------

Two flow changes at 4c504ec, both from ``rel13``'s diagnosis
(*Thirteenth run*):

- Placement, repair step: after ``repair_design``, every cell whose centre
  lies on a macro is taken out of the placement, global placement runs again
  incrementally at the placement density (0.50), and the AXI ready gates and
  copies go back beside their pins; timing repair follows. In ``rel13``, 405
  cells (358 buffers) stood on macros after repair, 130 of them on the inner
  column's top data macro, and legalising packed them into the mouth of the
  channel beside it: 89% cells in a 5 um window, where detailed routing left
  229 of its 230 markers.
- Tree stage: once the tree is balanced, each AXI ready copy hangs on the
  tree net above its own that brings its clock, in the placement estimate,
  nearest 20 ps before the ``clk_core`` mean and never more than 28 ps
  before it.

Trials before the run, on ``rel13``'s databases (scratch folders, four
threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Cells on macros placed again after ``repair_design``, then timing
       repair and legalising (from ``rel13``'s stitched database)
     - densest 5 um window 58% cells (``rel13``: 89%); WNS -4.4 ps, TNS
       -25.7 ps after legalising (``rel13``: -11.2 ps, -271.0 ps); scan
       chain links 36,860 um against 33,051 um
   * - The same placement run after timing repair
     - WNS -167.7 ps: placing again undoes timing repair
   * - ``repair_design`` and the second placement in the global-placement
       step, ahead of stitching
     - ``repair_design`` had not finished after 30 minutes there; stopped
   * - Tree stage with the early clock, stopped after the tree (from
       ``rel13``'s placement)
     - copies 16.5, 24.9 and 28.0 ps before the mean of 273.6 ps; ready
       paths +22.4, +21.2 and +32.6 ps (``rel13`` at the same step: +8.6,
       -7.1 and +3.1 ps)

Picture of the channel's mouth after legalising, ``rel13`` left and
``rel14`` right (crops of each run's ``3_4_place.png``, which the placement
stage draws; cropped with ImageMagick ``convert -crop 260x260+580+120``):
``runs/pictures/channel_mouth_rel13_rel14.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 98,057 instances, 24 macros
   * - Placement
     - 405 cells on macros placed again; WNS -4.4 ps, TNS -22.1 ps (SS,
       ideal clocks); shift mode +1,103.9 ps
   * - Tree
     - copies 27.3, 14.3 and 23.5 ps before the mean of 270.2 ps
       (``rst_awready``, ``rst_wready``, ``rst_arready``); repaired setup
       +10.8 ps, hold -12.5 ps on 2 retire skid inputs at FF (``rel13``:
       +7.3, -2.7 ps)
   * - Routing
     - global route without overflow (43.03%, 1,487,047 um; ``rel13``:
       44.38%, 1,537,993 um); detailed route 43,664, 9,951, 8,931, 256, 4,
       1, 1, 0 (``rel13``: ended at 230)
   * - ECO
     - repair on the routed wires +7.4 ps setup, +20.0 ps hold; route of
       every net 45,772, 7,192, 5,074, 241, 23, 10, 10, 0; swap -32.5 to
       -6.3 ps; patch: two clocks delayed (a data macro of bank 1 and
       ``in_rmw_banks[3]``), +6.2 / +20.0 ps, its route 0 markers; second
       swap +6.5 / +3.1 ps
   * - Slew stage
     - 11 nets over the limit, each split by one buffer; no marker left
   * - Final
     - setup +6.3 ps at SS, hold +1.2 ps at FF (the flow's own figures);
       cell area 24,053 um2 with the macros, 65%

The AXI ready paths on the routing stage's extracted wires (SS, the
constraints' derates): ``cfg_awready`` +23.5 ps, ``cfg_wready`` +18.5 ps,
``cfg_arready`` +15.9 ps (``rel13``: +5.9, -2.0 and +5.2 ps).

Stage times (s): synthesis 291, floorplan 17, global placement 84,
placement 572, tree 920, routing 2,844, ECO 5,296 (extraction 96, repair
526, route of every net 2,662, swap 176, patch 1,654, swap 181), slew stage
1,647, final 254. From an empty folder to the final database: 3 h 19 min.

Sign-off
--------

``signoff run signoff/thaw_chk.toml -j 8 --record`` (signoff 1.6d) on the
final database, with ``make checks`` beside it, took 4,217 s and ended::

  SIGNOFF FAIL thaw_chk (not signed off): 26 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

  FAIL  electrical   10 of 13 items passed, 1286 s
          fail slew/func/SS: 3 pins over; worst slew_split_424372/A 0.3424 ns (at most 0.32), slew_split_1024378/A 0.3374 ns (at most 0.32)
          fail slew/scan_shift/SS: 3 pins over; worst slew_split_424372/A 0.3424 ns (at most 0.32), slew_split_1024378/A 0.3374 ns (at most 0.32)
          fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_arready, cfg_awready, cfg_wready
  FAIL  routing      5 of 6 items passed, 4217 s
          fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: clk_core_trunk_0_net0 and u_front.gen_bank[0].u_bank.gen_pair[1].u_sram.rdata[32] at 146.834 64.720 um, clk_core_trunk_1_net0 and u_front.gen_bank[0].u_bank.gen_pair[0].u_sram.rdata[33] at 115.800 64.632 um
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

- Port buffers. Sign-off wants a buffer or pad at every port that
  switches. Since the seventh port mend the place stage removes the port
  buffers of the three AXI readies, whose one-``clk_core``-cycle path from
  the core reset copies has 81 ps at SS, and the hand-mapped AND2 drives
  each pin. ``rel13`` never reached sign-off, so this is the first run that
  shows it. The gate needs a buffer of its own beside the pin; the ready
  paths had +16.2, +19.7 and +25.5 ps at SS here (``cfg_arready``,
  ``cfg_wready``, ``cfg_awready``), against the 36.4 ps that a port
  buffer took in the first placement trial of ``rel13``, where it drove
  from the gate's far side.
- Slew. The slew stage split 11 nets with a BUFx12f at the centre of each
  net's loads farther than 25 um from the driver. Each had one such load,
  so the buffer stands at that load and the driver still drives the whole
  wire, now into the buffer's larger input: 342.4, 337.4 and 336.0 ps at SS
  (``slew_split_424372/A``, ``slew_split_1024378/A``, ``_142051_/A``).
  The split should put the buffer part of the way from the driver.
- Routing. Two M6 spacing markers between the clock trunk (double width
  and spacing) and a data macro's read data net, where the trunk crosses
  bank 0's macros. Every route of the flow ended without a marker, so the
  router's own check does not see them; ``rel11``'s trunk markers were of
  another kind (Rect Only). Not yet diagnosed.

Passed: lock, design, size, structure, bench (16 of 16), placement,
coverage, grid, equiv, crossings, lvs, power, macros, gatesim, parasitics,
slack (36 of 36), corners, ir, mutants, rtl, drc (3 of 3; 65,071 markers in
the 20 rules that stock blocks break too, not judged). Antenna, frozen and
rebuilt had nothing to judge; exceptions, clocks (16 of 16: the
registers on port paths within sign-off's bound), constrained, sdc and
goals (4 of 4) passed as well. Levels, faults and record had nothing to
judge: the record check wrote its 21 figures to the clone's
``runs/signoff.csv`` and compared none, and that file is not committed
from this run. Figures: 98,033 cells after synthesis, cell area 17,430
um2, 1,268,100 um of wire, 69,816 timed endpoints, power 162.5 mW.

Slack, from sign-off's reports (worst of each, functional mode; the shift
mode's hold is the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +6.3 (``miss_outstanding`` to a data macro of bank 0)
     - +19.6
   * - TT
     - +17.6 (``cfg_wready``)
     - +10.5
   * - FF
     - +11.2 (``cfg_wready``)
     - +0.5 (``op_addr[0]`` of pipe 1 to ``s2_ctl[45]`` of pipe 0)

The AXI ready paths are now the worst setup at TT and FF, because their
budget is one ``clk_core`` cycle less a fixed output delay, which does not
shrink with the corner.

``make checks``: scan shift, four-state simulation, SLVT share (9.8% of
118,688 cells, 9.2% of their area), floorplan and withdrawn macro passed.
The clock report failed at both corners on skew:

.. code-block:: text

  clock_report: FAIL slow clk_core: 15683 sinks, 1776 tree buffers, insertion max 339.8 min 252.0 mean 292.0 ps, skew 87.7 ps; skew over 80 ps
  clock_report: PASS slow clk_cfg: 98 sinks, 24 tree buffers, insertion max 274.0 min 268.6 mean 270.7 ps, skew 5.3 ps
  clock_report: FAIL fast clk_core: 15683 sinks, 1776 tree buffers, insertion max 255.8 min 175.3 mean 206.6 ps, skew 80.5 ps; skew over 80 ps
  clock_report: PASS fast clk_cfg: 98 sinks, 24 tree buffers, insertion max 160.8 min 155.9 mean 158.0 ps, skew 4.9 ps

The earliest sinks at SS are the three AXI ready copies (252.0, 252.1 and
263.0 ps); the next is 271.2 ps. The latest are 108 ``line_valid``
registers above 330 ps (339.8 ps at most; ``rel11``'s latest sink was 315.2
ps). Without the copies the spread at SS is 68.6 ps. The tree stage chose
the copies' nets on its placement estimate, where they stood 14.3 to 27.3
ps before the mean; on the final wires they stand 29.0 to 40.0 ps before
it, outside the specification's 30 ps band for registers on port paths.
Insertion stays under 350 ps at both corners.

``make views`` and ``make views-check`` on this build: 80 checks, none
failed. The timing models' clk_core insertion (without a driving cell, mean
of early and late): SS 236.3 to 334.4 ps, mean 279.5 ps; TT 190.1 to 280.1
ps, mean 226.6 ps; FF 166.4 to 253.1 ps, mean 199.6 ps; clk_cfg means 262.0,
193.8 and 153.9 ps.

Pictures: ``runs/pictures/route_rel14.png`` (final layout, from
``scripts/layout_picture.tcl`` with ``STAGE_DB=6_final.odb``, scaled to 40%)
and ``runs/pictures/channel_mouth_rel13_rel14.png``.

What is open
------------

- Sign-off: a buffer at each AXI ready pin, with the ready paths timed
  again; the slew split placed between driver and load; the two M6
  spacing markers beside the clock trunk.
- Skew: the AXI ready copies' clock has to be chosen against the routed
  tree, so that they stay within 30 ps of the mean and within 80 ps of the
  latest sink; the ``line_valid`` registers' branch came 24.6 ps later
  than ``rel11``'s latest sink.
- Hold at FF has 0.5 ps.
- Each needs a new run from placement or the tree (about 3 h 20 min to the
  final database here, and 50 to 60 minutes of sign-off).
