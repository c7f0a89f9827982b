ECO repair as a patch
=====================

This record covers trials of the ECO stage's repair step as an incremental
patch, on copies of run ``rel9``'s routed database (``5_route.odb``) and its
extraction (``5_3_routed.spef``, equal by SHA-256 to ``rel9``'s), made beside
``rel9``'s own ECO on 22 December with six threads. It also records why the
ECO's slack summaries printed stale figures. Nothing here is signed off.

Stale slack summaries
---------------------

The swap step's round lines and ``report_slack_summary`` read the timer's
running worst slack and TNS (``sta::worst_slack_scene``,
``sta::total_negative_slack_scene_cmd``). ``rel9``'s swap step printed
-478.4 ps in rounds 2 and 3, as ``rel8``'s did, while its own report read
-15.9 ps. The running figures keep an endpoint's slack from a moment when its
required time is not yet found. On ``rel9``'s tree database, with the swap
step's own procedures, the stale endpoint was a register input cached at
-812.7 ps, minus its data arrival of 811.3 ps, where its own slack was
+573.6 ps. The same swaps without the per-pin slack reads between them
(``get_property slack_min``, which finds required times only down to the
pin's level) left no stale figure, and a full timing update cleared it.

The flow's summaries now take the worst path of each endpoint, as ``report_checks``
does, and sum TNS over the violating endpoints (``slack_figures`` in the
common procedures, 0.6 s a corner). On a fresh timer both read alike. On
``rel9``'s global routes, loaded as the swap step's input:

.. list-table::
   :header-rows: 1

   * - After the swap step
     - Old summary
     - New summary
     - ``report_checks`` in the session
   * - Setup at SS
     - -1,571.3 ps, TNS -7,992.7 ps
     - +5.6 ps, TNS 0
     - +5.6 ps
   * - Hold at FF
     - -34.2 ps, TNS -201.4 ps
     - -34.2 ps, TNS -201.4 ps on 28 endpoints
     - -34.2 ps

The repair step as a patch
--------------------------

In the trial, the repair step worked as the patch step does: ``global_route
-start_incremental``, the repairs, legalisation of only the new and resized
cells, the wires dropped from only the nets whose pins changed or whose cells
moved, ``global_route -end_incremental``, the guide check on those nets, and
a detailed route in a step of its own. Registers and clock gates kept their
masters during that repair, because a larger register moves its clock pin: the
first trial resized 93 registers, and 31 clock nets lost their wires. A swap
between the LVT and SLVT flavours of one layout did not count as a move.

.. list-table::
   :header-rows: 1

   * - Repair step
     - ``rel9`` (every net routed again)
     - Patch (trial 2)
   * - Cells added, resized or moved
     - 6,766
     - 6,665
   * - Nets routed again
     - every net
     - 12,457 (13,698 without wires before the detailed route)
   * - Clock nets that keep their wires
     - none
     - 2,897 of 2,913
   * - Setup, hold in the session after the repair
     - +2.1 ps, +20.0 ps
     - +0.8 ps, +20.0 ps
   * - Guide detours
     - none
     - none
   * - Time
     - 10.5 min on 12 threads
     - 23.5 min on 6 threads, 10 of them in the incremental global route

The incremental global route spends its time in FastRoute's maze rip-up and
reroute, on one thread. To make room it also reroutes some nets that the
repair did not touch, and it took the wires of 16 clock nets: the clock
trunk, two tree nets, the macro root pad, pad and gate clones and seven leaf
nets. A start and end of the incremental route with no change kept them, and
so did the repairs without the route; marking the clock nets dont_touch
during the route changed nothing. The trial's step printed how many clock
nets kept their wires.

What the old ECO did to the clocks
----------------------------------

``rel9``'s ECO route, which routes every net again, against the routing
stage (both on their own extractions, ``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock ``clk_core``
     - Routing stage
     - ``rel9``'s ECO route
   * - SS insertion, skew
     - 359.2 ps, 73.3 ps
     - 359.2 ps, 76.7 ps
   * - FF insertion, skew
     - 256.9 ps, 62.8 ps
     - 258.1 ps, 66.7 ps
   * - Sinks whose arrival moved by more than 1 ps
     - --
     - 14,710 of 15,759 at SS (up to +27.0 ps), 14,744 at FF (up to +29.3 ps)

The detailed route
------------------

The detailed route of trial 2's database (13,698 nets without wires, every
other wire kept) could run only after ``rel9``'s last detailed route. It
started at 17:41 UTC on six threads and was stopped at 18:01, 60% through its
first round, when ``rel9``'s sign-off left 2 GB of memory free; its peak was
19.9 GB. Violations at the same point of the first round:

.. list-table::
   :header-rows: 1

   * - First round
     - 30%
     - 60%
     - End of the round
   * - ``rel9``'s ECO route (every net)
     - 9,113
     - 16,940
     - 45,214, then clean after ten rounds in 59.5 min on 12 threads
   * - ``rel9``'s patch (2,029 nets)
     - 2,164
     - 3,815
     - 7,301, then clean after eight rounds
   * - Repair as a patch (12,457 nets)
     - 12,737
     - 21,119
     - not reached

What is not known
-----------------

Whether the patched repair routes clean, in how many rounds and how long,
and what setup, hold, slew and clock skew its extracted wires give, is not
known: no detailed route of it ended. Its first round runs ahead of the
route of every net in violations, which is what ``rel6e``'s incremental route
showed before it ended with 755. The 16 clock nets that the global router
takes are rerouted too, so the clocks would not equal the routing stage's
exactly even if the route ended clean. Merging the repair and the patch, so
that one incremental route serves both, needs those figures first. The
flow therefore keeps its repair step's route of every net, and the patch
step after it; only the summaries' fix above is in the flow.
