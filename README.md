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

![Routed Thaw-CHK, run rel8](runs/pictures/route.png)

## Status

The design is **not signed off**. Release 1.0 is commit b19e456, on the
build of run `rel8` (`runs/release7.rst`): every stage of b4ba72f from a
clean clone, with no stage moved to another commit. The commits from
b4ba72f to b19e456 change only records, documents, pictures, the pending
list and `runs/signoff.csv`, so b19e456's RTL, constraints, flow scripts and
settings equal b4ba72f's and `rel8`'s build stands for it. On that build:
- `signoff run signoff/thaw_chk.toml --record` gave **SIGNOFF OPEN**:
  26 checks passed, and slack and electrical are open, every failure on a
  pending row with three or more recorded attempts. It renewed
  `runs/signoff.csv` (b19e456).
- `signoff run signoff/thaw_chk.toml --release` gave **SIGNOFF FAIL**:
  27 checks passed, the record among them, and slack and electrical failed,
  since the release bars allow nothing open.
- `make checks` passed six of seven scripts; the clock report fails on
  clk_core insertion at SS, also on the pending list.
- `make views` built every hand-off view and `make views-check` read them
  back with 80 checks, none failed.

Release 1.0 therefore goes out not signed off, with setup, hold, slew and
clock insertion open (below). Every figure below is `rel8`'s unless it names
another run.

Since release 1.0 the flow has changed, so HEAD's flow is no longer the
release's, and no whole run of it exists yet (`runs/release8.rst`):
- The ECO stage gains a patch step after its swap step: slew repair on the
  ECO route's extracted wires, a later clock through one buffer for
  registers that still miss setup where their own paths leave room, hold
  repair, and an incremental route of only the nets whose pins
  changed or moved, every other wire kept; then the swap step once more.
- The final stage reads the SPEF ahead of the SDC, as the ECO and sign-off
  do, so that its report measures the port budgets as sign-off does.

On a copy of `rel8`'s ECO database, the patch's trials read in sign-off
(`--only slack,electrical,clocks` on their final databases), trial `p2`,
whose step HEAD holds: setup -1.8 ps at SS on one port path to a tag macro
(`rel8` -17.7 ps on 7), hold met at every corner (FF +8.5 ps, TT +17.0 ps),
no slew miss (`rel8` 97 pins), clocks pass; clock insertion is unchanged
(clk_core 359.5 ps at SS). These are trial figures, not a signed-off run.
A whole run of HEAD from a clean clone is the next step; it takes about five
and a half hours before sign-off.

What b4ba72f changed against the runs before it (`runs/release7.rst`):
- Each lane's retire pins run from the common pins outwards, instruction,
  lane valid and address first, so that lane 0's instruction lies at
  y = 174 to 180 um instead of 228 to 234 um, nearer the port logic that it
  steers. After the repair at global route the worst slack went from
  -49.5 ps (`rel5`) to -13.4 ps, on 6 endpoints.
- The ECO stage ends with a step that swaps cells between the LVT and SLVT
  flavours of one layout on the extracted parasitics of the ECO's own
  routes, for setup and then hold, which moves no wire.

Closed, on `rel8`'s sign-off run and own checks:
- Detailed routing ends with no violation in the routing stage (43,578 in
  the first round, 0 after eight) and in the ECO's route (45,214, 0 after
  ten), with no global-route overflow (42.47% and 43.08% usage); sign-off's
  routing check passes.
- Every supply pin is on its net, and sign-off's static IR drop reads 1.33%
  on VDD and 1.01% on VSS against 3%.
- Output setup is met at every corner (it missed in `rel5` and `rel6z`).
- Lock, design, size, structure, bench, placement, crossings, coverage,
  equivalence, LVS (traced to the cells' pins), gate-level simulation,
  macros, power, parasitics, corners, DRC (80 of 400 windows), RTL, mutants,
  grid, IR, clocks (clock-pin slew at TT and the port registers within
  their bound), SDC, constraints, exceptions, routing, goals and the record
  pass.
- Own checks in the run's `make checks`: scan shift through all 16 chains
  (15,735 flops), the four-state simulation (13 of 13 control outputs known
  after reset), SLVT in 9.5% of 118,461 cells against 35%, the floorplan
  (10 of 10), no withdrawn 256x64 macro in the synthesised (98,423
  instances) or the final netlist (118,486), and clock insertion and skew at
  FF.
- Clock skew at both corners: clk_core 76.7 ps at SS and 66.7 ps at FF
  (80 ps), clk_cfg 15.5 ps and 14.6 ps.
- `make views` built every hand-off view from the final database, and
  `make views-check` read them back with 80 checks, none failed.

Open, each with its cause:
- Setup at SS: -17.7 ps on 7 of 33,547 endpoints (TNS -0.07 ns), all from
  lane 0's instruction pins (`rt_insn[35]`) through 24 cells, already SLVT,
  into `u_front.u_port`. The input delay counts from a clock arrival of
  323.2 ps and the capture register's clock arrives at 277.2 ps, which costs
  the path more than its miss. TT and FF are met (+154.4 ps, +226.6 ps).
  `rel6z` missed by 59.8 ps on 156 endpoints, `rel5` by 78.3 ps on 149.
- Hold: -9.5 ps at FF on 7 endpoints and -5.9 ps at TT on 5 (SS met), on
  scan paths with no cell between a flop's `QN` and the next flop's `SI`.
  The ECO repaired hold with a 20 ps margin (5,749 buffers) and then routed
  every net again, clock nets too, which moved the skew between neighbours.
  The swap step cannot help there, since no cell lies on those paths.
- Slew: 97 pins over 0.32 ns at SS (worst 403 ps), none at TT or FF, on
  wires that the ECO's route of every net made longer than the SPEF that its
  repair read (`rel6z` 234 pins, `rel5` 2,122).
- Clock insertion: clk_core 359.2 ps at SS against 350 ps (258.1 ps at FF
  passes), on the data macros' clock pins and the flops between the two data
  macro columns, the farthest sinks from the corner pin. It is the fourth
  tree that misses (rel2 677.3 ps, rel4 454.5 ps, rel5 374.4 ps).
- In `rel8`, the final stage's own timing report read -39.9 ps where
  sign-off read -17.7 ps: it read the SDC before the SPEF, so the SDC
  counted the port budgets from a register chosen on no parasitics (24.1 ps
  later on that path). HEAD's final stage reads the SPEF first.

## Targets and results

Each figure is from run `rel8` (commit b4ba72f): the sign-off command's
where the source says sign-off, else the project's own scripts on the same
build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 | -17.7 ps, 7 of 33,547 endpoints, -0.07 ns | sign-off |
| Setup at TT and FF, shift mode | WNS >= 0 | TT +154.4 ps, FF +226.6 ps; shift mode +1,110.0 ps at SS | sign-off |
| Output setup | >= 0 | met at every corner | sign-off |
| Hold at every corner, both modes | >= 0 | FF -9.5 ps on 7 endpoints; TT -5.9 ps on 5; SS +0.6 ps | sign-off |
| Insertion delay | 350 ps | clk_core 359.2 ps at SS, 258.1 ps at FF; clk_cfg 305.5 ps, 183.4 ps | `scripts/clock_report.tcl`, final wires |
| Skew | 80 ps | clk_core 76.7 ps at SS, 66.7 ps at FF; clk_cfg 15.5 ps, 14.6 ps | `scripts/clock_report.tcl`, final wires |
| Clock-pin slew at TT, port registers against their mean | 60 ps; the specification's bound | pass (sign-off's clock check) | sign-off |
| Slew, capacitance | 0.32 ns, Liberty | 97 pins over at SS (worst 403 ps), none at TT or FF; capacitance met | sign-off |
| Retired per 1,000 cycles | >= 2,990 | 3,000 | bench `test=workload` |
| Memory operations per 1,000 cycles | >= 1,990 | 2,000 | bench `test=workload` |
| Hit latency from `IN` to the verdict | <= 5 cycles | 5 under sustained load, asserted on every verdict | bench, every run |
| Size | about 90,000 logic cells at three lanes | 98,398 cells after synthesis, 118,461 standard cells in the final database | sign-off, `scripts/vt_share.py` |
| Die area | <= 38,900 um2 | 38,897 um2 (156.762 x 248.13 um) | floorplan, sign-off |
| Outline | 1.6:1, frozen | core 152.442 x 243.81 um, 1.599; 52.62% at the floorplan; 64% in the final database (23,813 um2 of cells and macros in the 37,167 um2 core) | floorplan check, final stage (`report_design_area`), sign-off |
| Global routing overflow | 0 | 0 (42.47% usage; 43.08% in the ECO) | route and ECO stages |
| Detailed routing | no violation | 0 after eight rounds; 0 after the ECO's ten | route and ECO stages, sign-off |
| DRC, LVS | no class beyond a stock block's; every pin on its net | pass (DRC on 80 of 400 windows) | sign-off |
| Supply connection | every supply pin on its net | pass | sign-off |
| Static IR drop | 3% | 1.33% on VDD, 1.01% on VSS | sign-off |
| Pins, macros, keep-outs, scan chains | the plan's floorplan | 10 of 10 floorplan checks; 16 chains, 15,735 scan flops | `scripts/check_floorplan.py` |
| SLVT share | <= 35% of cells | 9.5% of cells, 8.9% of their area | `scripts/vt_share.py` |
| Withdrawn 256x64 macro | none | none in the synthesised or the final netlist | `scripts/check_withdrawn.py` |
| Bench mutants | 85% of 30, 70% of 20 | pass (2 of 2 items) | sign-off |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off |
| Power | -- | 163 mW (total of the IR check's power input) on the workload at TT (the macros' share is their stated figure, an estimate) | sign-off |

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
| `make eco` | Repair on the extracted routed wires (slew, capacitance, setup, hold), with every signal wire dropped first so that the global router sees the routing stage's resources, then every net routed again, globally with the routing stage's rules and then in detail; the stage fails when a net's guides reach far beyond its pins; on the new routes' extracted parasitics, cells swap between the LVT and SLVT flavours of one layout for the setup and hold misses left, which moves no wire; then the patch: slew repair, a later clock for registers that still miss setup where their own paths leave room, hold repair, and an incremental route of only the changed nets, then the swap once more; `ECO=1` puts it ahead of `make final` |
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
