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

![Routed Thaw-CHK, run rel5](runs/pictures/route.png)

## Status

The design is **not signed off**. The last whole run is `rel5`
(`runs/release5.rst`), a `make signoff` of one commit (890ec48) from a clean
clone, with no stage moved to a later commit and nothing else on the machine
during sign-off. Its verdict is SIGNOFF FAIL: the electrical check failed and
the slack check is open. Its ECO stage stopped while it loaded, so its final
database has no repair on the extracted wires. The table below gives its
figures. Release 1.0 has not been cut.

Since then the ECO stage has been reworked on copies of `rel5`'s build folder
(`runs/release6.rst`), whose stages from synthesis to routing were up to date
by their keys. A clean clone of 38a262b (`rel6`) wrote synthesis, floorplan,
placement and tree databases equal byte for byte to `rel5`'s before it was
stopped. What the trials found:
- The ECO's incremental global route counted the kept detailed wires as
  obstructions and saw 2.73 M of the routing stage's 5.02 M units of routing
  resource, so the nets that it routed again took detours (`rel5b`). The ECO
  now drops every signal wire first; the timer keeps the routed SPEF.
- The repair now reads the SPEF before the SDC, as sign-off does, since the
  SDC measures the port budgets from a register chosen on the parasitics
  then loaded (9.6 ps on the input paths into `u_front.u_port`).
- Sign-off's slack and electrical checks on the ECO trials' final databases:

  | Run (commit) | ECO route | Setup at SS | Hold | Slew at SS | Routing |
  |---|---|---|---|---|---|
  | `rel5` (890ec48), no ECO | -- | -78.3 ps, 149 endpoints | -36.2 ps at FF | 2,122 pins | 0 violations |
  | `rel6e` (39dea07) | incremental, old guides kept | -69.5 ps, 128 endpoints | -12.6 ps at FF | 5 pins | 755 violations left |
  | `rel6z` (37f939b) | every net afresh | -59.8 ps, 156 endpoints | -9.9 ps at FF | 234 pins | 0 violations |

  `rel6z`'s ECO route was started by hand after its guide check had stopped
  the stage on a detour round the macros; commit 937a229 widened the
  check's bound. `rel6f` (4562efa) tried `rel6e`'s form again with the SPEF
  read first: its detailed route still had 1,288 violations after nine
  rounds and 269 after fourteen, when it was stopped, so it has no sign-off
  figures. The committed ECO stage is `rel6z`'s form, the only
  one whose detailed route has ended clean.

Closed, on `rel5`'s sign-off run and own checks:
- Detailed routing ends with no violation (47,272 in the first round, 0
  after eight), and sign-off's routing check finds none. The tag macros
  stand one 2.16 um step apart.
- Every supply pin is on its net, and sign-off's static IR drop reads 1.33%
  on VDD and 1.01% on VSS against 3%.
- Sign-off's clock check passes: clock-pin slew at TT and the port registers
  within their bound.
- Lock, design, size, structure, bench, placement, crossings, coverage,
  equivalence, LVS (traced to the cells' pins), gate-level simulation,
  macros, power, parasitics, corners, DRC (80 of 400 windows), RTL, mutants,
  exceptions, constraints, SDC and goals pass.
- Own checks: scan shift through all 16 chains (15,735 flops), the
  four-state simulation (13 of 13 control outputs known after reset), SLVT
  in 9.4% of 112,144 cells against 35%, the floorplan (10 of 10), and no
  withdrawn 256x64 macro in the synthesised or the final netlist.
- Clock skew: clk_core 76.0 ps at SS and 67.3 ps at FF on the routed wires
  (80 ps), with clones of each spread gate in the tree, read by the
  committed clock report on each sink's late arrival (sign-off's own clock
  skew figure reads 76.1 ps). The run's `make checks`, on the earlier
  measure of late against early arrivals, read 91.1 ps at SS.
- The hand-off views of `make views` build from the final database, and
  `make views-check` reads them back.

Open, each with its cause:
- Setup at SS. After the ECO it misses by 60 to 70 ps. Many
  of the worst paths run from the retire bus pins, which fill the west edge,
  through lane 0's decode at the north-west corner, about 200 um to the tag
  macros and `u_front.u_port` near the die's centre, with 470 ps of the
  1,176 ps cycle taken outside the block (`rel6e`'s worst path, from
  `rt_insn[13]`); the repair stops near -33 ps on them before routing. The
  cure is physical (the order of the west edge's pins, or where the port
  logic sits) and needs a new run from the floorplan. The rest are wires
  that the ECO's route makes longer than the repair saw (`rel6z`'s worst
  path, in the cache's replacement state, has an INVx1 driving 25.8 fF).
- Hold: about 10 ps short at FF after the ECO, on register file scan inputs
  and on store data into a data macro, after a repair with a 20 ps margin;
  routing every net again moves the clock tree's wires too.
- Output setup: `l2_req_addr[0]` -51.7 ps at SS after `rel6z`'s ECO, on 2
  of 239 outputs (met after `rel6e`'s).
- Slew: it depends on the ECO's route (5 pins over at SS with the old guides,
  234 with every net routed afresh).
- Clock insertion: clk_core 374.4 ps at SS against 350 ps (271.3 ps at FF
  passes). It is the third tree that misses (rel2 677.3 ps, rel4 454.5 ps),
  so the item stays pending with its figure.
- A whole `make signoff` of one commit with the new ECO stage has not been
  run.

## Targets and results

Each figure is from run `rel5` (commit 890ec48): the sign-off command's
where the source says sign-off, else the project's own scripts on the same
build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 | -78.3 ps, 149 endpoints, -4.00 ns | sign-off |
| Setup at TT and FF, shift mode | WNS >= 0 | TT +103.7 ps, FF +186.8 ps; shift mode +1,095.7 ps at SS | sign-off |
| Output setup | >= 0 | -19.9 ps (`l2_req_addr[2]`), 3 of 239 outputs | sign-off |
| Hold at every corner, both modes | >= 0 | FF -36.2 ps on 96 endpoints; TT -29.1 ps on 3; SS -24.3 ps on 1 | sign-off |
| Insertion delay | 350 ps | clk_core 374.4 ps at SS, 271.3 ps at FF; clk_cfg 302.7 ps, 178.1 ps | `scripts/clock_report.tcl`, routed wires |
| Skew | 80 ps | clk_core 76.0 ps at SS, 67.3 ps at FF; clk_cfg 7.3 ps, 5.0 ps | `scripts/clock_report.tcl`, routed wires |
| Clock-pin slew at TT | 60 ps | 51.4 ps | sign-off |
| Port registers against their mean | the specification's bound | 49.7 ps at most | sign-off |
| Slew, capacitance | 0.32 ns, Liberty | 2,122 pins over at SS (worst 462.4 ps), 11 at TT; 1 pin over capacitance (23.15 fF against 23.04 fF) | sign-off |
| Retired per 1,000 cycles | >= 2,990 | 3,000 | bench `test=workload` |
| Memory operations per 1,000 cycles | >= 1,990 | 2,000 | bench `test=workload` |
| Hit latency from `IN` to the verdict | <= 5 cycles | 5 under sustained load, asserted on every verdict | bench, every run |
| Size | about 90,000 logic cells at three lanes | 90,103 logic cells (98,398 cells) after synthesis, 112,144 standard cells in the final database | sign-off |
| Die area | <= 38,900 um2 | 38,897 um2 (156.762 x 248.13 um) | floorplan, sign-off |
| Outline | 1.6:1, frozen | core 152.442 x 243.81 um, 1.599; 52.62% at the floorplan, 63.0% final | floorplan check, sign-off |
| Global routing overflow | 0 | 0 | route stage |
| Detailed routing | no violation | 0 | route stage, sign-off |
| DRC, LVS | no class beyond a stock block's; every pin on its net | pass (DRC on 80 of 400 windows) | sign-off |
| Supply connection | every supply pin on its net | pass | sign-off |
| Static IR drop | 3% | 1.33% on VDD, 1.01% on VSS | sign-off |
| Pins, macros, keep-outs, scan chains | the plan's floorplan | 10 of 10 floorplan checks; 16 chains, 15,735 scan flops | `scripts/check_floorplan.py` |
| SLVT share | <= 35% of cells | 9.4% of cells, 8.7% of their area | `scripts/vt_share.py` |
| Withdrawn 256x64 macro | none | none in the synthesised or the final netlist | `scripts/check_withdrawn.py` |
| Bench mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.13% of branches | sign-off |
| Power | -- | 162.4 mW on the workload at TT (the macros' share is their stated figure, an estimate) | sign-off |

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
| `make eco` | Repair on the extracted routed wires (slew, capacitance, setup, hold), with every signal wire dropped first so that the global router sees the routing stage's resources, then every net routed again, globally with the routing stage's rules and then in detail; the stage fails when a net's guides reach far beyond its pins; last, on the new routes' extracted parasitics, cells swap between the LVT and SLVT flavours of one layout for the setup and hold misses left, which moves no wire; `ECO=1` puts it ahead of `make final` |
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
