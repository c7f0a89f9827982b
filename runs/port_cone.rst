Retire-port cone and capture clocks
===================================

The last setup misses of every whole run are the arrival-cycle paths from
the retire pins into ``u_front.u_port`` and the tag macros. This record
measures that cone on run ``rel9``'s databases and covers two trials, made
on copies of ``rel9``'s placement on 22 December with three threads. Neither
is in the flow, and nothing here is signed off.

The cone
--------

On ``rel9``'s tree database at SS (placement parasitics), the seven worst
captures of the retire pins:

.. list-table::
   :header-rows: 1

   * - Capture
     - Slack (ps)
     - From
     - Cells
     - Own outgoing paths (ps)
     - Hold at FF (ps)
   * - ``u_port.from_skid[2]``
     - +2.9
     - ``rt_insn[35]``
     - 24
     - 285.7
     - 36.0
   * - ``u_port.skid_any``
     - +3.5
     - ``rt_insn[35]``
     - 24
     - 491.9
     - 49.0
   * - ``u_port.head``
     - +3.7
     - ``rt_insn[35]``
     - 24
     - 236.7
     - 19.1
   * - ``u_port.head_entry[2]``
     - +6.8
     - ``rt_insn[35]``
     - 24
     - 651.4
     - 39.5
   * - tag copy 1, way 3, ``addr_in[2]``
     - +7.7
     - ``rt_insn[13]``
     - 20
     - 88.7
     - 13.8
   * - ``u_port.from_skid[1]``
     - +9.9
     - ``rt_insn[35]``
     - 24
     - 38.7
     - 37.6
   * - ``u_port.head_entry[1]``
     - +11.7
     - ``rt_insn[35]``
     - 24
     - 32.6
     - 39.0

The tag path, stretch by stretch: lane 0's memory class is decoded at the
pins in eight cells (about 180 ps), which synthesis maps for area because
every input arrives at 0 ps there; three buffers carry it 110 um to the
channel between the data columns (86 ps); the lane-valid gate and its fanout
buffers take 80 ps, the pipe's set pick 73 ps, and the held-set select,
placed back in the channel by the held sets' flops, 54 ps, with three
buffers back to the tag column (79 ps). The path crosses the tag column and
the inner data column twice, about 150 um of detour. The ``skid_any`` path
decodes lane 1 in eight cells (170 ps) and then runs 16 cells of class
pick, bank hold, capture and the skid's next state.

The capture clock is not late by much in the SDC's own terms. The input
delay counts from the reference register's late arrival, a capture counts
its own early arrival, and the two earn no common-path credit, so each
capture loses the 5% derate on the whole tree (about 30 ps). Measured as the
SDC measures the mean, the seven captures sit only 1 to 6 ps from it at SS.
Sign-off holds port registers within 30 ps of the mean, so a later clock can
buy at most about 25 ps.

Later capture clocks at the tree stage
--------------------------------------

Trial t2 put one buffer on each leaf net ahead of the registers and tag
macros that the retire pins feed, ahead of the tree stage's repair, where
their own paths kept 25 ps and their clock stayed within 28 ps of the mean,
and then read the SDC again. It delayed the clocks that it could by 10 to
22 ps (16 ps at the tag macro with a ``BUFx12f``; a ``BUFx2`` there added
61 ps). ``from_skid[1]`` and ``head_entry[1]``, whose own paths have 33 and
39 ps, could not be delayed and became the worst paths:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel9``
     - t2
   * - Tree stage after repair, setup at SS, hold at FF
     - +3.0 ps, -7.3 ps
     - +6.8 ps, -8.1 ps
   * - Global route after repair, setup at SS
     - -13.4 ps (``head``), TNS -0.05 ns
     - -19.5 ps (``from_skid[1]``), TNS -0.05 ns
   * - Global route, hold at FF
     - -11.0 ps
     - -12.6 ps

The trial is not adopted. The ECO's patch step delays the clocks of the
registers and macros that still miss after routing, where the same limits
hold.

The cone rebuilt in RTL
-----------------------

A second trial rewrote the port's tag address and skid next state so that
each lane's candidate (its own set or the held set) and each memory class's
next state are formed in parallel, and the lane's memory class picks among
them last, as the split already does. Yosys's sequential equivalence check
proved all 19,089 points against the present ``chk_port``, and failed (12
points unproven) on a copy given the wrong lane on purpose. It synthesised
to 90,339 logic cells (``rel9`` 90,103) with the same 15,735 flops. Its
placement, tree stage and global route were not run, so its gain is not
measured, and it has no directed test, mutant or coverage run yet. It is not
in the design.

A directed test for it must check, under sustained ``rt_valid``: bundles
whose memory operations all hit leave their verdicts exactly five cycles
after entering ``IN``; a pin bundle that arrives in the cycle of a fill's
tag write, of a refetch or while the skid holds a bundle waits in the skid
and then hits with its own sets, in order; bundles of three memory
operations, two operations on one doubleword, a bank held behind a merged
narrow store, a miss that fills both skid entries (``rt_ready`` falls, no
bundle lost or repeated) and a flush on the edge of a skid write each give
the right ``vd_last``, ``vd_commit`` and order.

That test is now bench run ``test=port`` (bench record, section Directed
test of the retire port). The rewrite passes it and the other eleven runs,
and the sign-off command's mutants and coverage give the same figures as on
the present port.
