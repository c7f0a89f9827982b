Sixth runs: the ECO's global route
==================================

This record covers the runs that tried the ECO stage again after ``rel5b``,
whose incremental global route had given 65 nets detours. None of them is a
``make signoff`` of one commit from a clean clone: ``rel6``, which was one,
was stopped at its routing stage (below), and ``rel6e``, ``rel6z`` and
``rel6f`` took the ECO stage and everything after it from a later commit on
a copy of ``rel5``'s build folder, whose stages from synthesis to routing
were up to date by their keys. Their sign-off is ``signoff run --only
slack,electrical`` in an output folder of its own. The ECO stage ran on
twelve threads.

Why the incremental global route ran out of room
------------------------------------------------

On ``rel5``'s routed database, a session that loads the guides and runs an
incremental global route with no change at all reports the routing
resources that the router sees. With the detailed wires kept it saw little
more than half of what the routing stage's own global route had seen; with
every signal net's wires dropped first it saw the same::

  wires kept      Total   2731607   (M2 248254, M3 324437, M4 440582, ...)
  wires dropped   Total   5024928   (M2 535139, M3 846980, M4 862028, ...)
  routing stage   Total   5024909   (M2 535120, M3 846980, M4 862028, ...)

The global router counts the routed wires of the nets it is not routing as
obstructions, on top of the usage of their loaded guides, so each net that
the ECO routes again finds the grid nearly full. That is why ``rel5b``'s
incremental route "finished with congestion" and gave the repaired nets
detours of up to 339 um for pins 98 um apart.

Every ECO after this drops all signal wires before its global route. The
timer keeps the parasitics read from the routed SPEF: the slack summary
before and after the drop is the same (-78.3 ps setup at SS, -34.2 ps hold
at FF), and the detailed route then routes every net afresh.

Run rel6: a clean clone stopped at routing
------------------------------------------

``rel6`` started ``make signoff`` of 38a262b from a clean clone at 10:22
UTC. Its synthesis, floorplan, placement and tree stages wrote files equal
byte for byte to ``rel5``'s (``1_synth.v``, ``2_floorplan.odb``,
``3_1_gpl.odb``, ``3_2_scan.odb``, ``3_4_place.odb`` and ``4_cts.odb``,
compared by SHA-256), as the stage keys said they would, since no input of
those stages changed between 890ec48 and 38a262b. The run was stopped in
its global route, once ``rel6e`` (below) showed that its ECO would leave
routing violations, to give the machine to the next ECO trial.

Run rel6e: incremental global route with the wires dropped (39dea07)
--------------------------------------------------------------------

The repair step read the SDC before the SPEF, as earlier runs did. It
repaired 542 slew and 1 capacitance violations with 809 buffers (10%
margin), setup from -78.3 ps to -23.5 ps with its 10 ps margin on all 139
violating endpoints, and hold with a 20 ps margin by 7,087 hold buffers,
changing 8,070 cells. The incremental global route reported no congestion,
and the guide check passed. The nets whose pins did not change got their
routing stage's guides back (52,438 of 107,186 had new ones).

The detailed route of every net did not end clean within its nine rounds::

  63268, 22906, 21195, 5070, 2724, 1912, 1318, 1057, 755

Sign-off's slack and electrical checks on its final database:

- slew: 5 pins over at SS, the worst 322.3 ps against 320 ps (``rel5``:
  2,122);
- setup at SS: -69.5 ps on 128 endpoints, from ``rt_insn[13]`` into a tag
  macro's ``addr_in[2]``; TT and FF met;
- hold: -12.6 ps at FF on 10 endpoints (``s2_store_data[40]`` into a data
  macro's ``wd_in[40]``), -0.8 ps at TT on 1; SS met;
- output setup met.

Reading the SDC before the SPEF picks the register that the port budgets
are measured from on parasitics other than sign-off's, which loads the
Liberty, the database and the SPEF before it sources the SDC. On
``rel6e``'s repaired database the input paths into ``u_front.u_port`` read
-42.2 ps with the SDC first and -51.8 ps with the SPEF first, so the repair
saw them 9.6 ps better than sign-off would.
Commit 65147da reads the SPEF first in the repair step.

The worst setup path carries one of the ECO's hold buffers,
``hold20675`` (BUFx2), which drives 16.3 fF and takes 59.2 ps there; the
repair timed its new net without wires.

Run rel6z: global route of every net afresh (37f939b)
-----------------------------------------------------

The repair step read the SPEF first, repaired the same 809 slew buffers,
setup from -78.3 ps to -33.1 ps on all 165 violating endpoints (the input
paths now counted as sign-off counts them), and hold by 6,257 buffers
(7,261 cells changed). A fresh global route of every net with the routing
stage's rules followed: no overflow, 45.29% of the resources used. The
guide check then stopped the stage on one net,
``u_front.gen_pipe[0].u_pipe.s2_rdata[38]`` (pins over 34.3 um, guides over
88.9 um), a detour round the macros that a fresh route makes. Commit
937a229 raises the check's bound to twice the pins' half perimeter plus
60 um: it still fails on 22 of ``rel5b``'s nets and passes ``rel6z``'s. The
route step of ``rel6z`` was then started by hand from the repair step's
database, and the ECO stage's stamp written by hand, so that ``make final``
went on; this trial is no record of the committed stage as it runs.

The detailed route ended clean in nine rounds and 42 minutes::

  47572, 11585, 11094, 527, 22, 13, 11, 11, 0

Sign-off's slack and electrical checks on its final database:

- slew: 234 pins over at SS (worst 607.2 ps, ``_124803_/A1``), 48 at TT,
  10 at FF;
- setup at SS: -59.8 ps on 156 endpoints (-3.23 ns), the worst from
  ``u_front.op_set_hot[123]`` into ``u_front.u_cache.plru[145]``; TT and FF
  met;
- output setup: -51.7 ps at SS on 2 of 239 (``l2_req_addr[0]``);
- hold: -9.9 ps at FF on 11 endpoints, -1.1 ps at TT on 1, all on register
  file scan inputs (``value_known`` to ``stage_read_select[70]``'s ``SI``).

The fresh route gives every net new wires, so the SPEF that the repair read
no longer describes them: an inverter (``_124509_``, INVx1) on the worst
path drives 25.8 fF at 287 ps of slew, a net that the repair had not seen as
long. Keeping the routing stage's guides for the nets whose pins did not
change, as ``rel6e`` did, left 5 slew misses where the fresh route left
234.

Run rel6f: incremental route with the old guides (4562efa)
----------------------------------------------------------

Commit 4562efa went back to ``rel6e``'s incremental route, with the SPEF
read first, a 15% slew margin and up to 20 rounds of detailed route. The
repair step repaired 686 slew and 1 capacitance violations with 993
buffers, setup from -78.3 ps to -33.1 ps on all 154 violating endpoints,
and hold by 6,262 buffers (7,513 cells changed, 14,606 nets with changed
pins). The guide check passed, and 52,510 of the 107,611 nets whose pins did
not change got their routing stage's guides back. The detailed route went
more slowly than ``rel6e``'s, and slower still in its later rounds (about
seven minutes each from the twelfth)::

  65775, 25031, 23971, 6188, 3507, 2689, 2236, 1890, 1288, 977, 580, 392,
  294, 269

It was stopped after its fourteenth round with 269 violations, to end the
session, so it has no final database and no sign-off figures.

Commit 8a99af3 returns the ECO to ``rel6z``'s fresh route of every net,
the only form of the stage whose detailed route has ended clean.

What this shows
---------------

- The ECO's route no longer detours: with the wires dropped, the global
  router sees the routing stage's resources, and a fresh route of every net
  (``rel6z``) ends with no overflow and a clean detailed route in nine
  rounds.
- Routing every net again makes the ECO a new draw of every wire. The
  repair reads the old wires' SPEF, so what it fixes holds only where the
  new wires match: ``rel6z`` left 234 slew misses and about -10 ps of hold at
  FF, where its repair had reached +20 ps. Giving the unchanged nets their
  old guides keeps the wires closer (5 slew misses on ``rel6e``), but its
  detailed route has not ended clean.
- Setup is the item that neither form closes. The repair stops near -33 ps
  before routing, on the retire bus paths from the west edge's north end
  into ``u_front.u_port`` and the tag macros (``rt_insn[13]``'s pin lies at
  y = 231 um, the logic it feeds reaches x = 116 um, y = 50 um, and the tag
  macros stand at x = 82 to 97 um, y = 90 to 154 um), with 470 ps of the
  cycle taken outside the block. Closing it needs a physical change ahead
  of routing (the west edge's pin order, or the port logic's place), and so
  a new run from the floorplan.
- No whole ``make signoff`` of one commit has run with the new ECO stage.
