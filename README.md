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

![Routed Thaw-CHK, run rel9](runs/pictures/route.png)

## Status

The design is **not signed off**. Release 1.0 is still commit b19e456, on
the build of run `rel8` (`runs/release7.rst`), which went out not signed
off.

The latest whole run is `rel9` (`runs/release9.rst`): `make signoff` of
aba578a, the commit that added the ECO's patch step, from a clean clone,
with no stage moved to another commit. Every figure below is `rel9`'s unless
it names another run. On that build:
- The sign-off run of `make signoff` (with `--record`) gave **SIGNOFF
  FAIL**, because nothing failed any more under the pending rows of hold and
  slew. Commit 83a5aa7 removed those rows and nothing else.
- `signoff run signoff/thaw_chk.toml --record` on the same build then gave
  **SIGNOFF OPEN**: 27 checks passed and slack is open, its one failure the
  setup miss of -1.8 ps at SS on a pending row. It renewed
  `runs/signoff.csv`.
- `make checks` passed six of seven scripts; the clock report fails on
  clk_core insertion at SS (359.5 ps against 350 ps), also on the pending
  list.
- No release run was made, since the release bars allow nothing open.

The run repeated `rel8` exactly up to the ECO's swap step, on another
processor, and the routing stage's global route and repair gave the same
database on one, four and twelve threads. A run of the same commit on a
machine with another processor first differed at the routing stage's global
route and ended 4.8 ps apart in setup and 6.7 ps in hold, which is the
margin that closure must keep.

Closed, on `rel9`'s sign-off runs and own checks:
- Hold at every corner and in both modes (FF +8.5 ps, TT +17.0 ps, SS
  +32.5 ps), and slew and capacitance at every corner (worst slew 297.7 ps
  at SS against 320 ps): their pending rows are removed.
- Detailed routing ends with no violation in the routing stage (43,578 in
  the first round, 0 after eight), in the ECO's route (0 after ten) and in
  the patch's route (0 after eight), with no global-route overflow; sign-off's
  routing check passes.
- Static IR drop 1.33% on VDD and 1.01% on VSS against 3%; every supply pin
  is on its net.
- Output setup and hold at every corner.
- Lock, design, size, structure, bench, placement, crossings, coverage,
  equivalence, LVS, gate-level simulation, macros, power, parasitics,
  corners, DRC, RTL, mutants, grid, IR, clocks (clock-pin slew 50.5 ps at TT,
  port registers within 32.8 ps of their mean), SDC, constraints,
  exceptions, routing, electrical and goals pass.
- Own checks: scan shift through all 16 chains (15,735 flops), the
  four-state simulation (13 of 13 control outputs known after reset), SLVT
  in 9.5% of 119,498 cells against 35%, the floorplan (10 of 10), no
  withdrawn 256x64 macro in the synthesised (98,423 instances) or the final
  netlist (119,523), and clock insertion and skew at FF.

Open, each with its cause:
- Setup at SS: -1.8 ps on 1 of 33,547 endpoints, the port path from
  `rt_insn[13]` to the address of the tag macro
  `u_front.gen_tag_copy[1].gen_tag_way[3]`, whose cells are all SLVT. The
  patch step delays the clocks of registers that miss, and left this macro's
  clock alone. TT and FF are met (+152.7 ps, +224.1 ps).
- Clock insertion: clk_core 359.5 ps at SS against 350 ps (258.4 ps at FF
  passes), at the data macros, which sit behind two padding buffers, and the
  flops between the two data macro columns. It is the fourth tree that
  misses (rel2 677.3 ps, rel4 454.5 ps, rel5 374.4 ps, rel8 359.2 ps).

Since `rel9` the flow has changed, so HEAD's flow is not the one that
`rel9` ran, and no whole run of it exists yet. Each change was judged on
copies of `rel9`'s databases (`runs/runs.rst`):
- clk_core's tree has no leaf buffers: every clock gate and free-flop pad
  is cloned into copies of at most 20 flops within 30 um, which drive their
  flops, and the data macros lose their two padding buffers
  (`runs/cts_leafless.rst`). On `rel9`'s placement the latest sink moved
  from 311.1 to 290.8 ps at SS after the tree stage and from 325.3 to
  288.8 ps on the global routes, with skew 31.1 ps; `scripts/clock_budget.tcl`
  writes the budget level by level.
- The routing stage estimates its global routes with layer RC and via
  resistance fitted to `rel9`'s routed wires (`runs/route_estimate.rst`), so
  that its repair sees what detailed routing will cost: on `rel9`'s global
  routes the worst routed path read -72.2 ps against -76.6 ps routed, where
  the kit's values read +3.0 ps.
- The slack summaries in the logs read the worst path of each endpoint, not
  the timer's running figure, which went stale after cell swaps
  (`runs/eco_patch_repair.rst`).
- The ECO's patch step also delays a macro's clock, and takes every
  endpoint within 5 ps of a miss. On `rel9`'s ECO database (trial p4,
  `runs/release9.rst`) sign-off read setup +2.0 ps at SS and hold +8.5 ps
  at FF, where `rel9` read -1.8 ps.

Together, the new tree and estimate read -17.0 ps at SS (TNS -0.20 ns) and
-6.3 ps hold at FF after the routing stage's repair on `rel9`'s placement,
against what the routed wires would cost rather than the kit's estimate
(trial i1). Routed in detail, the same trial read -5.7 ps at SS and -12.7 ps
hold at FF on its extracted wires, where `rel9` read -76.6 ps and -35.4 ps
before its ECO, and clk_core's insertion at SS read 317.7 ps (skew 45.0 ps)
against `rel9`'s 359.2 ps there. The ECO's repair as an incremental patch and the retire-port
cone rebuilt in RTL were tried and are not in the flow
(`runs/eco_patch_repair.rst`, `runs/port_cone.rst`).

## Targets and results

Each figure is from run `rel9` (commit aba578a, clean clone): the sign-off
command's where the source says sign-off, else the project's own scripts on
the same build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 | -1.8 ps, 1 of 33,547 endpoints | sign-off |
| Setup at TT and FF, shift mode | WNS >= 0 | TT +152.7 ps, FF +224.1 ps; shift mode +1,110.0 ps at SS | sign-off |
| Output setup and hold | >= 0 | +18.2 ps at SS, +32.9 ps at FF | sign-off |
| Hold at every corner, both modes | >= 0 | FF +8.5 ps, TT +17.0 ps, SS +32.5 ps | sign-off |
| Insertion delay | 350 ps | clk_core 359.5 ps at SS, 258.4 ps at FF; clk_cfg 305.9 ps, 183.6 ps | `scripts/clock_report.tcl`, final wires |
| Skew | 80 ps | clk_core 76.6 ps at SS, 66.7 ps at FF; clk_cfg 15.9 ps, 14.7 ps | `scripts/clock_report.tcl`, final wires |
| Clock-pin slew at TT, port registers against their mean | 60 ps; the specification's bound | 50.5 ps; 32.8 ps at SS | sign-off |
| Slew, capacitance | 0.32 ns, Liberty | no pin over at any corner (worst 297.7 ps at SS) | sign-off |
| Retired per 1,000 cycles | >= 2,990 | 3,000 | bench `test=workload` |
| Memory operations per 1,000 cycles | >= 1,990 | 2,000 | bench `test=workload` |
| Hit latency from `IN` to the verdict | <= 5 cycles | 5 under sustained load, asserted on every verdict | bench, every run |
| Size | about 90,000 logic cells at three lanes | 98,398 cells after synthesis, 119,498 standard cells in the final database | sign-off, `scripts/vt_share.py` |
| Die area | <= 38,900 um2 | 38,897 um2 (156.762 x 248.13 um) | floorplan, sign-off |
| Outline | 1.6:1, frozen | core 152.442 x 243.81 um, 1.599; 52.62% at the floorplan; 64% in the final database (23,889 um2 of cells and macros in the 37,167 um2 core) | floorplan check, final stage (`report_design_area`), sign-off |
| Global routing overflow | 0 | 0 (42.47% usage; 43.08% in the ECO) | route and ECO stages |
| Detailed routing | no violation | 0 after eight rounds; 0 after the ECO's ten and the patch's eight | route and ECO stages, sign-off |
| DRC, LVS | no class beyond a stock block's; every pin on its net | pass | sign-off |
| Supply connection | every supply pin on its net | pass | sign-off |
| Static IR drop | 3% | 1.33% on VDD, 1.01% on VSS | sign-off |
| Pins, macros, keep-outs, scan chains | the plan's floorplan | 10 of 10 floorplan checks; 16 chains, 15,735 scan flops | `scripts/check_floorplan.py` |
| SLVT share | <= 35% of cells | 9.5% of cells, 8.9% of their area | `scripts/vt_share.py` |
| Withdrawn 256x64 macro | none | none in the synthesised or the final netlist | `scripts/check_withdrawn.py` |
| Bench mutants | 85% of 30, 70% of 20 | pass (2 of 2 items) | sign-off |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off |
| Power | -- | 162.9 mW on the workload at TT, 114.1 mW of it in the macros (their stated figure, an estimate) | sign-off |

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
| `make eco` | Repair on the extracted routed wires (slew, capacitance, setup, hold), with every signal wire dropped first so that the global router sees the routing stage's resources, then every net routed again, globally with the routing stage's rules and then in detail; the stage fails when a net's guides reach far beyond its pins; on the new routes' extracted parasitics, cells swap between the LVT and SLVT flavours of one layout for the setup and hold misses left, which moves no wire; then the patch: slew repair, a later clock for registers and macros within 5 ps of missing setup where their own paths leave room, hold repair, and an incremental route of only the changed nets, then the swap once more; `ECO=1` puts it ahead of `make final` |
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
