Thirteenth run: the seven port mends laid out
=============================================

Run ``rel13`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
bb61ac3, from an empty build folder under /var/cache on a new machine (AMD
EPYC, 15 cores, 47 GB), started at 22:14 UTC on 23 December. At 23:33,
during the routing stage, the clone was pulled to b1c1e97, which changes
only the bench, the documents and the models; no stage's inputs changed, so
no key changed. Threads: four for synthesis to the tree, twelve for routing
and the ECO. For about 40 minutes of the routing stage the bench, a mutant
run and CI ran beside it, so its time is not comparable with ``rel11``'s.

What changed since release 1.1
------------------------------

The RTL mends seven faults at the ports (each with a directed case in the
bench that failed before its mend and passes after it):

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Directed case
   * - A load, LR or AMO behind a CBO.ZERO or 16-byte store in the same
       sub-bundle read the line from before the writer's clear (a hit was
       corrected to stale data, a miss did not wait for the writer)
     - The port ends the sub-bundle after a cached unchecked writer when a
       cached memory operation follows it
     - ``test=port``: ``port_writer_then_load``, six cases
   * - A multiply or divide with rd = x0 failed on any ``rt_result``
     - The residue check counts only for a lane that writes rd
     - ``test=control``: ``muldiv_without_rd``, all 13 forms
   * - C.LWSP and C.LDSP with rd = x0 and LR with rs2 != 0 were decoded as
       loads by the port
     - The port's memory decode agrees with the lane decode
     - ``test=port``: ``port_reserved_forms``
   * - The watchdog kept its count through a miss
     - Any cycle that does not count starts the count again
     - ``test=control``: ``watchdog_after_miss``
   * - After a watchdog flush of the resync sub-bundle, the next lane's PC
       was not checked
     - A kill always leaves the expected PC known
     - ``test=control``: ``watchdog_kills_resync``
   * - The watchdog restarted the core after ECALL, EBREAK, MRET or SRET at
       the PC after it
     - The watchdog counts only while the expected PC is known
     - ``test=control``: ``watchdog_after_trap``
   * - The AXI readies stayed high up to two ``clk_core`` cycles into a
       core-domain reset
     - The readies are gated by ``clk_core`` copies of the core reset
     - ``test=core_reset``: ``core_reset_axi_read``, and the restored check
       in every run

The bench at b1c1e97 (``signoff run --only lock,design,bench,mutants,coverage``
at 5f6ea07, which has the same bench): 16 of 16 items, mutants 2 of 2 (30 of
30 and 19 of 20, the known kill copy survivor), coverage 3 of 3 (lines
99.93%, branches 98.98%). The figures are unchanged: 3,000 retired and 2,000
memory operations per 1,000 cycles, hit latency 5. CI on a clean clone of
b1c1e97 passed in 22 min 58 s.

The AXI ready path
------------------

With the readies gated by a ``clk_core`` register, the register changes at
``clk_core`` edges between ``clk_cfg`` edges too, and its path to the pins
then has one ``clk_core`` cycle less the 1,060 ps AXI output budget: 81 ps at
SS with the 35 ps uncertainty. Four placements of the design (``make place``
in a scratch build, ideal clocks, SS) before the run:

.. list-table::
   :header-rows: 1

   * - Form
     - Worst of the three readies (ps)
     - Where the time went
   * - One copy, the merge's AND4 of every term, port buffer
     - -54.2
     - clock-to-Q 42.5, AND4 55.6, port buffer 36.4
   * - Hand-mapped AND2 (``chk_ready_gate``), port buffer removed, the gate
       also driving the handshakes
     - -14.4
     - 19 ps in the wire to the pin
   * - Handshakes formed apart from the pins
     - -24.5
     - one copy between pins 92 um apart: the arready gate 72 um from its pin
   * - A copy for each ready, copy and gate placed beside the pin after
       global placement
     - +0.7
     - clock-to-Q 53.4 (SDFHx1), AND2 26.3, wire 0.6

The place stage's check that each ready has a port buffer and that each copy
and gate exists stopped the stage once, when synthesis had merged the copies
of one vector (``place: no instance rst_axi[0]$_DFF_P_ beside
cfg_awready``); they are four registers since.

In ``rel13`` the three paths met at placement (+1.9, +2.6 and +3.9 ps). With
the propagated clocks on the routed wires, the ECO's repair left
``cfg_wready`` at -2.4 ps, its only setup miss::

  final |       0 |     132 |        0 |      0 |     3 |    +0.0% |   -2.409 |   -56674.0 |       -2.4 |      3 | cfg_wready
  [WARNING RSZ-0062] Unable to repair all setup violations.

The copies are scan flops (SDFHx1, 53 ps from clock to QN, with the next
chain link on QN). The ways left are a copy outside the chains or of a
larger drive, or an earlier clock at the copies.

Routing
-------

Global routing had no overflow (44.38% usage). The routing stage's detailed
route did not converge as ``rel10``'s did:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations by round
   * - ``rel10``
     - 44,337, 10,953, 9,774, 506, 40, 19, 14, 14, 0
   * - ``rel13``
     - 46,865, 12,382, 11,307, 1,001, 445, 355, 272, 252, 230

229 of the 230 markers (shorts, end-of-line keep-outs and spacing on M2 to
M4) lie in one 20 by 20 um box at 120 to 140, 200 to 220 um. The cells
there, read from ``5_route.odb``::

  wire BUFx12 61
  u_regfile SDFHx1 61
  wire BUFx6f 35
  load_slew BUFx12 30
  wire BUFx10 16

The register file's read select registers (``file_read_select``) stand
there with the long-wire and slew buffers that repair placed beside each of
them: about 140 large buffers in 14 by 10 um, although the 30 by 30 um
around it holds only 56% cells. The routing stage goes on past markers that
it leaves, and the ECO routes every signal net again.

The ECO's repair on the routed wires (3,844 clock nets' wires kept, 41
routed again) added or resized 6,256 cells and left setup at -2.4 ps on
``cfg_wready`` and hold at +20.0 ps. Its fresh global route had no
overflow. Its detailed route of every net, by round: 49,006, 7,950, 5,696,
694, 296, 165 (``rel10``'s ECO: 45,307, 10,820, 9,641, 456, 16, 8). The run
was stopped there, at 01:16 UTC, at the end of the session, so the ECO's
later steps, the slew stage, the final stage and sign-off did not run.

Picture of the routing stage's database: ``runs/pictures/route_rel13.png``.

Stage times (s): synthesis 367, floorplan 26, global placement 107,
placement 683, tree 1,193, routing 4,897 (slowed by the bench and CI beside
it).

What is open
------------

- Main is not signed off. The layout of the seven mends ends with the
  routing markers and the setup miss above.
- The buffer pile at the read select registers needs a placement fix (a
  keep-out or padding around those registers and their buffers, or fewer
  and larger long-wire buffers), and the AXI ready copies a faster form;
  both need a new whole run from placement.
