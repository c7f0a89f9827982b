The ECO with the clock nets' wires kept
=======================================

Up to release 1.1 the ECO's repair step drops the wires of every signal net,
clock nets included, and routes them all again. The clock arrivals that its
hold repair reads are then those of the routing stage's clock wires, while
the final database has the ECO's new ones; ``rel8``'s hold misses at
sign-off came from that. Since 3b26906 the repair step keeps the wires of
every clock net (signal type CLOCK) and drops a clock net's wires only when
a cell on it was added, resized or moved, or its pins changed. The detailed
route of every net leaves standing wires in place, as the patch step's
incremental route does, so the kept clock nets are not routed again.

Trial on ``rel10``'s routed database
------------------------------------

The extraction and repair steps of 3b26906's ECO ran on a copy of
``rel10``'s ``5_route.odb`` and ``5_3_routed.spef`` (four threads), in a
scratch folder. The flow's lines::

  eco: dropped the wires of all 111221 routed signal nets, kept those of 3822 clock nets
  eco: 5982 cells added or resized
  eco: 21 clock nets reach a changed cell and are routed again
  repaired: slow max worst slack 1.7 ps, TNS 0.0 ps on 0 endpoints
  repaired: fast min worst slack 20.0 ps, TNS 0.0 ps on 0 endpoints
  eco: no net's guides reach far beyond its pins

The repair is ``rel10``'s (5,982 cells, +1.7 ps and +20.0 ps). The fresh
global route, which counts the kept clock wires as obstructions, saw
4,946,070 units of resource against 5,024,928 with every wire dropped, and
ended with no overflow at 42.04% usage (``rel10``'s ECO: 42.92%).

Clock figures of the routing stage (``scripts/clock_report.tcl`` on
``rel10``'s ``5_route.odb`` with its extraction), which the ECO's route
should now keep within a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
   * - clk_core, SS
     - 317.7
     - 45.0
   * - clk_core, FF
     - 231.5
     - 43.5
   * - clk_cfg, SS
     - 280.2
     - 16.7
   * - clk_cfg, FF
     - 169.0
     - 15.4

Whole run ``rel12``
-------------------

``rel12`` is ``make signoff SIGNOFF_ARGS=--record`` of main from a clean
clone (/work/rel12) with an empty build folder under /var/cache, started
at 05:59 UTC on 23 December at c404f29 and pulled to 3b26906 before its
ECO began; the stages before the ECO have the same inputs at both commits.
Synthesis and global placement equal ``rel10``'s byte for byte, and the
routing stage's first two rounds read 44,337 and 10,953 violations, as
``rel10``'s did. The routed database equals ``rel10``'s byte
for byte (0 violations after nine rounds). The ECO's repair step gave the
trial's figures above exactly, and its detailed route of every net, with
3,801 clock nets' wires standing (``eco: 3801 clock nets keep the routing
stage's wires``), read 47,585, 7,257, 5,702, 329, 16, 2, 2 and 0 violations:
clean after eight rounds, where ``rel10``'s route of every net still had 3
after twenty. On its extraction the flow read::

  eco: slow max worst slack -13.2 ps, TNS -67.5 ps on 13 endpoints
  eco: fast min worst slack -0.6 ps, TNS -0.7 ps on 2 endpoints

against ``rel10``'s -34.8 ps on 55 endpoints and -0.3 ps. The clock
figures on that database and SPEF (copied before the swap step overwrote
them), beside the routing stage's:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Routing stage: insertion, skew (ps)
     - ECO route, clock wires kept (ps)
   * - clk_core, SS
     - 317.7, 45.0 (mean 291.7)
     - 319.5, 45.3 (mean 294.2)
   * - clk_core, FF
     - 231.5, 43.5
     - 233.2, 43.7
   * - clk_cfg, SS
     - 280.2, 16.7
     - 279.1, 15.9
   * - clk_cfg, FF
     - 169.0, 15.4
     - 168.2, 14.7

The skew at the ECO route's end is the routing stage's within 0.8 ps, and
the latest clk_core sink within 1.8 ps; the mean arrival moved 2.5 ps later.
At this record's commit ``rel12`` was in the ECO's swap and patch steps, and
the slew stage, the final stage and sign-off had not run. The next session
resumes ``make`` in the same clone and build; the ECO stage, which had not
ended, runs again from its start.
