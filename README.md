# Thaw-CHK

Thaw-CHK is the commit-stream checker of one core of a 96-core RV64 server
processor. The core retires up to three instructions a cycle into it, and none
commits until the checker has executed it again, in order, with the core's
operands and results as predictions, as "DIVA: A Dynamic Approach to
Microprocessor Verification" (Austin), section 2, describes. The checker keeps
its own register file (31 x 64 bits in flops) and a 16 KB, 4-way checker cache
in 16 `fakeram7_128x64` data macros and 8 `fakeram7_64x28` tag macros. On a
mismatch it corrects a register, flushes the core and restarts it from its own
state. The block is one flat level, `thaw_chk`, on ASAP7 at 850 MHz.

![Routed Thaw-CHK, run rel4](runs/pictures/route.png)

## Status

The design is **not signed off**. Run `rel4` (`runs/release4.rst`) is a
`make signoff` of one commit (6a9511c) from a clean clone, with no stage
moved to a later commit, and its sign-off verdict is SIGNOFF FAIL: the
supply, routing, IR, clock and electrical checks failed and the slack check
is open. The clock check failed only on two pending rows under which nothing
failed any more, and the routing and IR checks ended in errors, whose causes
are given below. Every figure below comes from `rel4` unless another run is
named. Release 1.0 has not been cut: several misses of `rel4` are new
classes with one attempt each, and their fixes, committed after 6a9511c,
have not run through detailed routing.

Closed, on `rel4`'s sign-off run and own checks:
- Detailed routing converges: 43,683 violations in the first round, 7 after
  eight. The tag macros' pins are back on the M4 tracks (7,004 violations in
  `rel3`).
- Lock, design, size, structure, bench, placement, coverage, crossings,
  equivalence, LVS (traced to the cells' pins), gate-level simulation,
  power, parasitics, RTL, corners, macros, DRC (80 of 400 windows) and
  mutants pass in sign-off. No pin misses a port buffer and none is over
  its capacitance limit.
- Own checks: scan shift through all 16 chains (15,735 flops), the
  four-state simulation (13 of 13 control outputs known after reset), SLVT
  in 8.5% of 111,356 cells against 35%, the floorplan (10 of 10), and no
  withdrawn 256x64 macro in the synthesised or the final netlist.
- The hand-off views of `make views` build from the final database, and
  `make views-check` reads them back (80 checks, none failed; what was
  not tried is listed in `runs/release4.rst`).

Open, each with its cause and the fix where one is committed:
- Hold: -105.7 ps at FF on 640 endpoints (-11.29 ns), and misses at SS and
  TT too; slew: 2,389 pins over 0.32 ns at SS. The ECO stage repaired both
  (7,823 hold buffers, 485 slew buffers) but its detailed route stopped
  (DRT-1231) on an untouched flop's pin that a hold buffer had left without
  an access point, so the final stage took the routed database. A free site
  beside every cell the ECO adds or resizes, tried since, did not cure it: on `rel4`'s routed database the ECO stopped again on the same pin at
  the same point of its first round. The cause is open.
- Setup: -74.4 ps at SS on 282 endpoints (-6.32 ns), and -43.0 ps on the
  `l2_req_addr` outputs. The ECO stage had reached -24.9 ps.
- The clock tree on routed wires: clk_core 454.5 ps of insertion and
  167.5 ps of skew at SS, 360.1 ps and 163.5 ps at FF (350 ps, 80 ps). The
  late tail is the register file, whose spread buffers drive their leaves
  across up to 81 x 74 um: one such net takes 156.4 ps from the spread
  buffer to a leaf's output, which the tree stage's placement estimate does
  not see. clk_cfg passes (307.0 ps, 19.5 ps at SS). No fix has met the
  limits on routed wires yet (`runs/release4.rst`).
- Supply pins: 3,158 pins of the 1,579 clock tree cells are on no supply
  net, because `global_connect` passes over dont_touch cells, so sign-off's
  IR check could not run. Later commit: the mark is lifted around
  `global_connect`. The project's own static drop on the final database
  reads 1.33% on VDD and 1.16% on VSS without those cells
  (`runs/pictures/ir_drop_rel4.png`).
- Routing: the 7 violations left are M4 spacing between a tag macro's lowest
  pin and the tag abutting below. Later commit: the tags stand one 2.16 um
  step apart, and the floorplan check fails abutting tags.
- Sign-off's routing check of the `make signoff` run ended in an error:
  its `openroad` was killed for want of memory (-9) while trial jobs shared
  the machine. The release run on the same build (`signoff run --release`,
  SIGNOFF FAIL, 23 passed) finished that check and found exactly the 7 tag
  spacings that the router reported. The next run gives sign-off the
  machine alone.
- The clock tree's cure is committed but not routed: clones of each spread
  gate in place of the spread buffers read 69.6 ps of skew and 346.2 ps of
  insertion at SS on `rel4`'s global routes, against 121.2 ps and 391.9 ps
  (`runs/cts_clones.rst`, trial `cl4`).
- The sign-off command still counts the kill copy mutant as a survivor;
  `make mutant-proof` proves it equivalent at the pins.

## Targets and results

Each figure is from run `rel4` (commit 6a9511c): the sign-off command's
where the source says sign-off, else the project's own scripts on the same
final database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 | -74.4 ps, 282 endpoints, -6.32 ns | sign-off |
| Output setup | >= 0 | -43.0 ps (`l2_req_addr[1]`), 3 of 239 outputs | sign-off |
| Hold at every corner, both modes | >= 0 | FF -105.7 ps on 640 endpoints; TT -89.5 ps on 184; SS -73.9 ps on 58 | sign-off |
| Insertion delay, skew | 350 ps, 80 ps | clk_core 454.5 ps, 167.5 ps at SS and 360.1 ps, 163.5 ps at FF; clk_cfg 307.0 ps, 19.5 ps at SS and 184.6 ps, 13.2 ps at FF | `scripts/clock_report.tcl` |
| Clock-pin slew at TT | 60 ps | 59.9 ps at TT, 0 of 15,735 pins over; the register file's leaf buffer inputs, inside the tree, reach 424.9 ps (electrical slew) | sign-off |
| Port registers against their mean | the specification's bound | clk_core 52.4 ps from the mean at SS against 58.8 ps; clk_cfg 6.5 ps against 117.6 ps | sign-off |
| Slew, capacitance | 0.32 ns, Liberty | 2,389 pins over at SS (worst 470.6 ps), 75 at TT; no capacitance miss | sign-off |
| Retired per 1,000 cycles | >= 2,990 | 3,000 | bench `test=workload` |
| Memory operations per 1,000 cycles | >= 1,990 | 2,000 | bench `test=workload` |
| Hit latency from `IN` to the verdict | <= 5 cycles | 5 under sustained load, asserted on every verdict | bench, every run |
| Size | about 90,000 logic cells at three lanes | 90,103 after synthesis, 111,356 standard cells in the final database | synthesis, `scripts/vt_share.py` |
| Die area | <= 38,900 um2 | 38,897 um2 (156.762 x 248.13 um) | floorplan, sign-off |
| Outline | 1.6:1, frozen | core 152.442 x 243.81 um, 1.599; 52.62% at the floorplan, 62% with the tree, repair and buffers | floorplan check, final stage |
| Global routing overflow | 0 | 0 | route stage |
| Detailed routing | no violation | 7 (M4 spacing at the tag abutments) | route stage and the release run's sign-off (the main sign-off run's check ended in an error) |
| DRC, LVS | no class beyond a stock block's; every pin on its net | pass (DRC on 80 of 400 windows) | sign-off |
| Supply connection | every supply pin on its net | 3,158 pins of 1,579 clock cells on no net | sign-off |
| Static IR drop | 3% | sign-off could not run; own script 1.33% on VDD, 1.16% on VSS without the unconnected cells | sign-off, `scripts/ir_drop.tcl` |
| Pins, macros, keep-outs, scan chains | the plan's floorplan | 10 of 10 floorplan checks; 16 chains, 15,735 scan flops | `scripts/check_floorplan.py` |
| SLVT share | <= 35% of cells | 8.5% of cells, 7.5% of their area | `scripts/vt_share.py` |
| Withdrawn 256x64 macro | none | none in the synthesised or the final netlist | `scripts/check_withdrawn.py` |
| Bench mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.13% of branches | sign-off |
| Power | -- | 159.2 mW on the workload at TT, 114.1 mW of it the macros' stated figures (an estimate) | sign-off |

## Building

You need the installed tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator
5, Icarus Verilog, Python 3, for `make model` the Debian package `rumur`, and
for `make mutant-proof` SymbiYosys with yices. The flow reads
the ASAP7 platform under `$FLOW_HOME/platforms/asap7` and never copies it into
the repository. `build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run` installs what it needs and calls it) |
| `make kit` | Run-time copy of the ASAP7 platform without the withdrawn 256x64 shape |
| `make synth` | Yosys synthesis to `build/flow/1_synth.v` |
| `make floorplan`, `make gpl`, `make place` | Floorplan, macros, pins and power grid; scan swap, global placement and scan stitching; repair |
| `make cts`, `make route`, `make final` | Clock tree and repair; global and detailed routing and fill; final database, netlist and GDS |
| `make eco` | Repair on the extracted routed wires, with the changed nets routed again; `ECO=1` puts it ahead of `make final` |
| `make views`, `make views-check` | Hand-off views in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, kit set-up), and their read-back |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/thaw_chk.toml` and `make checks` |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check`, `make withdrawn` | The project's own floorplan, scan and withdrawn-macro checks |
| `make checks` | Every own check on the final database: scan shift and four-state simulations, clock insertion and skew at both corners, SLVT share, floorplan, withdrawn macro; reports in `build/flow/reports/checks` |
| `make model` | The Murphi models of the checker cache (outside CI) |
| `make mutant-proof` | The proof that the kill copy survivor is equivalent, and its two failing cases (outside CI, about ten minutes) |

Each stage keeps a database in `build/flow` and is redone only when the content
of its inputs changes. Runs use four threads, and routing and the ECO stage twelve.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review and the runs that cover it
- `doc/cache_protocol.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
