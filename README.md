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

![Routed Thaw-CHK, run rel2](runs/pictures/route.png)

## Status

The design is **not signed off**. Run `rel3` (`runs/release3.rst`) is the
first `make signoff` of one commit (a5acfd8) from a clean clone, with no
stage moved to a later commit. Its detailed routing ended with 7,004
violations, every one at the tag macros' pins, which the step between data
macros had put half an M4 track off; commit dffa887 puts them back on the
tracks and makes the floorplan check fail such a floorplan. Extracted after
routing, `rel3` met setup at SS with 88.2 ps to spare and missed hold at FF
by 32.1 ps on 2,127 endpoints, ahead of its ECO stage. Its ECO stage, final
views and sign-off run had not finished when these figures were written, so
`rel3` has no sign-off verdict. The last verdict is that of `rel2` (SIGNOFF
FAIL, on older RTL and an older tree), and `signoff/pending` holds its
figures beside those of `rel3`.

The freeze outline is now a setting of the floorplan (core 152.442 x
243.81 um, die 156.76 x 248.13 um, 38,897 um2), and the RTL of `rel3` fills
52.62% of it at the floorplan with 90,103 logic cells.

Closed since `rel2`, each measured on the runs named:
- Stacked data macros stand one 2.16 um step apart, so a column is
  187.92 um tall (floorplan check on `p1` and `rel3`).
- Every scan port has a buffer of its own; synthesis had tied every scan
  output to one constant net (floorplan check on `rel3`'s CI placement).
- Global routing ends without overflow (47 edges in `p1`, none in `p2` and
  `rel3`), and it repairs slew and setup on its own parasitics. Only
  repaired cells are legalised afterwards, which removed the jump in the
  global-route slack that `rel2` showed (`runs/route_p1_p2.rst`).
- The long select nets of the skid and `IN` have placed trees; the
  global-route TNS of `p2` fell from -37.13 ns to -2.70 ns.
- The grid has M8 straps over the whole core and between the macros' M4
  stripes. The cause of PDN-0179 is found, and the static drop of
  `scripts/ir_drop.tcl` on `p1`'s placement fell from 5.30% to 1.33% on
  VDD and from 4.05% to 1.16% on VSS (`runs/power_grid.rst`); sign-off's
  own IR check has not read it.
- The clock tree is built for M6 and M7 and balanced by rounds: 315.1 ps
  and 53.4 ps at SS, 221.5 ps and 47.2 ps at FF, clock-pin slew 35.1 ps at
  TT, no hold cell on the data macros' write data, on `p1`'s placement in
  the tree stage (`runs/cts_p1.rst`). `rel3`'s tree stage read 320.7 ps and
  51.8 ps at SS.
- The fixes after freeze: `rt_ready` low from the first cycle of a
  core-domain reset, the unknown mark of unchecked 16-bit encodings, the
  L2's owed fill beats across that reset and the uncached LR and AMO rule,
  each with a directed test that fails on the old RTL (`runs/bench.rst`).
- The control survivor is proven equivalent at the pins (`make
  mutant-proof`, `runs/mutant_kill_copy.rst`).
- Hand-off views: `make views` and `make views-check`, tried on a tree
  database of `p1` (78 of 79 read-back checks pass, the GDS is missing
  there), not yet on a routed one (`runs/views_p1.rst`).

Open:
- A whole run from commit dffa887 or later, and its sign-off verdict, which
  every row of `signoff/pending` waits for.
- The clock tree on routed wires: on `rel3`'s global routes clk_core reads
  409.8 ps and 141.8 ps of skew at SS (320.7 ps and 51.8 ps in the tree
  stage's estimate), because a few register-file branches arrive late. The
  routed, extracted wires read far better for timing (hold -32.1 ps against
  -99.7 ps), and the clock report on them reads 250.7 ps and 86.8 ps at SS
  (skew over the limit) and 173.5 ps and 67.7 ps at FF. clk_cfg, whose
  delay chain is made of cells, now trails clk_core's mean by 92 ps at SS.
  The cause of the global-route figure is not found (`runs/release3.rst`).
- The global-route estimates, which read setup 145 ps worse and hold 68 ps
  worse than `rel3`'s extraction after routing, so the repairs at global
  route work against figures that are too pessimistic.
- Release 1.0, which waits for a closed run.
- The sign-off command still counts the kill copy mutant as a survivor,
  because its own proof stops undecided.

## Targets and results

Each figure names its run. `rel3` is commit a5acfd8 and `rel2` runs the RTL
of 93deda3; `p1`, `p2` and `c7` are trial runs of the current RTL on
commits 10a2cb2, b196cbe and 28b77ee. Figures of `rel2` are the sign-off
command's; the others are the flow's own estimates, which sign-off has not
read.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 | `rel3` routed and extracted, before its ECO: +88.2 ps; on global-route estimates after repair -56.7 ps; `rel2` sign-off: -240.4 ps, -22.42 ns | flow, sign-off |
| Hold at FF, 0.77 V, 25 C | >= 0 | `rel3` routed and extracted, before its ECO: -32.1 ps on 2,127 endpoints, -2.45 ns; tree stage -21.1 ps; `rel2` sign-off: -194.7 ps | flow, sign-off |
| Insertion delay, skew | 350 ps, 80 ps | `rel3` routed and extracted, before its ECO: clk_core 250.7 ps, 86.8 ps at SS and 173.5 ps, 67.7 ps at FF; clk_cfg 308.1 ps, 20.0 ps at SS. Tree stage: 320.7 ps, 51.8 ps at SS; global routes: 409.8 ps, 141.8 ps at SS | `scripts/clock_report.tcl` |
| Clock-pin slew at TT | 60 ps | 35.1 ps (`c7`); `rel2` sign-off: 201 pins over | tree stage, sign-off |
| Slew, capacitance | 0.32 ns, Liberty | `rel3` global route after repair: 2 slew violations (output buffers, worst 349.5 ps); `rel2` sign-off: 2,924 pins over at SS | flow, sign-off |
| Retired per 1,000 cycles | >= 2,990 | 3,000 | bench `test=workload` |
| Memory operations per 1,000 cycles | >= 1,990 | 2,000 | bench `test=workload` |
| Hit latency from `IN` to the verdict | <= 5 cycles | 5 under sustained load, asserted on every verdict | bench, every run |
| Size | about 90,000 logic cells at three lanes | 90,103 | `rel3` synthesis |
| Die area | <= 38,900 um2 | 38,897 um2 (156.762 x 248.13 um) | `rel3` floorplan |
| Outline | 1.6:1, frozen | core 152.442 x 243.81 um, 1.599; 52.62% utilisation at the floorplan | `rel3` floorplan |
| Global routing overflow | 0 | 0 | `rel3` |
| Detailed routing | no violation | 7,004, all at the tag macros' off-track pins (fixed in dffa887, not yet routed); `rel2`: 30 | `rel3`, `rel2` |
| DRC, LVS | no class beyond a stock block's; every pin on its net | `rel2` sign-off: pass | sign-off |
| Static IR drop | 3% | 1.33% on VDD, 1.16% on VSS (own script on `p1`'s placement, estimated power); `rel2` sign-off: 5.84%, 4.45% | `scripts/ir_drop.tcl`, sign-off |
| Pins, macros, keep-outs, scan chains | the plan's floorplan | 10 of 10 floorplan checks; 16 chains, 15,735 scan flops | CI placement of a5acfd8 |
| SLVT share | <= 35% of cells | 12.8% of the synthesised cells | `rel3` synthesis |
| Withdrawn 256x64 macro | none | none in the synthesised netlist or the placed database | CI of a5acfd8, `scripts/check_withdrawn.py` |
| Bench mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | CI of a5acfd8 |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.13% of branches | bench record |
| Power | -- | `rel2`: 167 mW on the workload at TT (114 mW of it the macros' stated figures, an estimate) | sign-off |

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
