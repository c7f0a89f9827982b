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

![Routed Thaw-CHK, run rel11 (release 1.1)](runs/pictures/route.png)

## Status

Release 1.1 (tag `v1.1`) is **signed off**, from run `rel11`
(`runs/release11.rst`); its design files are those of commit c10e037.
**Main is not signed off.** Since release 1.1 it mends seven faults at the
ports in the RTL (below). Its whole run `rel14` (`runs/release14.rst`),
from an empty folder at 4c504ec, met setup and hold at every corner in
sign-off (hold at FF by 0.5 ps), but ended SIGNOFF FAIL (26 checks passed)
on electrical and routing: the three AXI ready outputs have no port
buffer, which sign-off requires at every port that switches; three pins at
SS exceed the 320 ps slew limit (worst 342.4 ps) at the inputs of buffers
that the slew stage added; and sign-off's rules check finds two M6
spacing markers between the clock trunk and a data macro's read data,
which no route of the flow reported. The project's clock report also
misses the 80 ps skew target (87.7 ps at SS, 80.5 ps at FF), because the
three AXI ready registers are clocked 29 to 40 ps ahead of the mean. The figures in this section and in the table below
are `rel11`'s, of release 1.1, unless they name another run.

`rel11` is `make signoff SIGNOFF_ARGS=--record` at c10e037 in a clean
clone, in the build that run `rel10` began from an empty folder at 90bb86a.
On that build:
- `signoff run signoff/thaw_chk.toml --record` gave **SIGNOFF PASS**: 28
  checks passed; frozen, antenna, rebuilt, levels, faults and record had
  nothing to judge. It renewed `runs/signoff.csv`.
- `signoff run signoff/thaw_chk.toml --release` on the same build, in its
  own folder, gave **SIGNOFF PASS**: 29 checks passed, the record check
  against `runs/signoff.csv` among them.
- `make checks` passed all seven scripts, the clock report at SS included
  (clk_core 315.2 ps against 350 ps, skew 41.7 ps).
- `make views` wrote the hand-off views and `make views-check` read them
  back with 80 checks, none failed.
- No withdrawn 256x64 macro is in the synthesised netlist (98,423
  instances) or the final netlist (118,778), and the bench holds the
  five-cycle hit latency under sustained load (5).
- `signoff/pending` is empty.

Closed, on `rel11`'s sign-off run and own checks:
- Setup in both modes at every corner: +6.8 ps at SS, +156.1 ps at TT and
  +224.6 ps at FF; scan shift +1,110.8 ps at SS.
- Hold in both modes at every corner: +6.3 ps at FF, +12.9 ps at TT and
  +25.9 ps at SS.
- Slew and capacitance at every corner (worst slew 288.1 ps at SS against
  320 ps).
- Clock insertion and skew: clk_core 315.2 ps and 41.7 ps at SS, 227.2 ps
  and 41.6 ps at FF; clk_cfg 280.0 ps and 15.6 ps, 168.4 ps and 14.6 ps.
- Routing: no global-route overflow, and sign-off's routing check finds no
  violation. The ECO's route of every net had left 3 Rect Only markers on
  the clock trunk's M6; the slew stage now routes such a net again and
  mends any Rect Only marker left with one rectangle over the net's shapes
  there, and stops on any other marker.
- DRC, LVS, the power grid and static IR drop (1.33% on VDD, 1.01% on VSS).
- Every other sign-off check, and every own check: scan shift through all
  16 chains, the four-state simulation, the SLVT share (10.2% of 118,753
  cells), the floorplan (10 of 10) and the withdrawn macro.

Open, each with its cause:
- Main is not signed off (`runs/release14.rst`). In `rel14` sign-off failed
  on two electrical items and on routing, and the project's clock report
  on skew:
  - `cfg_awready`, `cfg_wready` and `cfg_arready` are driven straight by
    the hand-mapped AND2 (`chk_ready_gate`), with no port buffer. The place
    stage removes their buffers for the one-`clk_core`-cycle path from the
    core reset copies (81 ps at SS), so the gate needs a buffer of its own
    at the pin, and the path has to be timed again with it.
  - Three pins at SS over 320 ps (worst 342.4 ps at `slew_split_424372/A`):
    the slew stage puts each split buffer at the centre of the far loads,
    so for a single far load the driver still drives the whole wire, now
    into a BUFx12f.
  - Skew 87.7 ps at SS and 80.5 ps at FF against 80 ps. The tree stage
    chose the AXI ready copies' nets on its placement estimate, 14 to 27 ps
    before the mean there; in the clock report of the final wires they
    stand 29 to 40 ps before the mean (252.0 to 263.0 ps at SS, mean 292.0
    ps), and the latest sinks (`line_valid`, 339.8 ps) came 24.6 ps later
    than `rel11`'s latest. Without the three copies the spread at SS is
    68.6 ps. The copies also stand outside the specification's 30 ps band
    for registers on port paths.
  - Two M6 spacing markers between the clock trunk (double width and
    spacing) and read data nets of bank 0's data macros, at 146.8, 64.7 um
    and 115.8, 64.6 um. Not yet diagnosed.
  All four need a new run from placement or the tree. `rel13`'s routing
  markers (a buffer pile at the channel's mouth) and its `cfg_wready` miss
  are gone in `rel14`.
- Margin in `rel14`: hold at FF +0.5 ps (`op_addr[0]` of pipe 1 to
  `s2_ctl[45]` of pipe 0), setup at SS +6.3 ps.
- Margin in release 1.1. Setup at SS has 6.8 ps and hold at FF 6.3 ps. A run
  of aba578a on a machine with another processor ended 4.8 ps from `rel9`
  in setup and 6.7 ps in hold (`runs/release9.rst`), so the hold margin may
  not cover that spread. The spread between processors is not measured.
- The routing stage and the ECO's routes go on past a marker that they
  leave; only the slew stage stops on one, and its mend covers Rect Only
  markers only.
- An AMO with rs2 = x0 forms its new value from `rt_src2` as given, so the
  core must send 0 there (the interface says so); every other operand read
  from x0 is ignored.
- A 16-byte store (STORE funct3 100) at offset 56 of a line also writes the
  next line, whose set it does not clear.
- The reference model counts only STORE-FP as an unchecked writer, so its
  split after a writer is not exercised for CBO.ZERO, wide stores or the
  reserved AMO encodings; the bench's directed cases are.
- The retire-port cone rebuilt in RTL (`runs/release10.rst`) is not in the
  design, and its branch is not in this repository.
- A build with four lanes fails every bench run at its first bundle: the
  retire port's split handles three lanes only. The design ships at three.

### Main since release 1.1

Main differs from `v1.1` in the RTL, the bench, the flow and the
documents. Its RTL mends seven faults at the ports, each with a directed
case in the bench that failed before the mend and passes after it
(`runs/release13.rst` lists them):
- A load, LR or AMO behind a cached unchecked writer (CBO.ZERO, a wide
  store) in the same sub-bundle read the line from before the writer's
  clear. The port now ends the sub-bundle after such a writer when a cached
  memory operation follows it.
- A multiply or divide with rd = x0 failed on any `rt_result`.
- The port decoded C.LWSP and C.LDSP with rd = x0, and LR with rs2 != 0, as
  loads; it now decodes them as the lanes do.
- The watchdog kept its count through a miss; it skipped the PC check after
  flushing the resync sub-bundle; and after ECALL, EBREAK, MRET or SRET it
  restarted the core at the next sequential PC. It now counts only while
  the expected PC is known.
- The AXI readies stayed high up to two `clk_core` cycles into a
  core-domain reset. A `clk_core` copy of the reset for each ready, placed
  beside its pin with a hand-mapped AND2 (`chk_ready_gate`), gates them, and
  the flow leaves those three ports without a port buffer. The bench fails
  a ready that is high in any `clk_core` cycle of either reset.

On b1c1e97, lock, design, bench (16 of 16 items), mutants and coverage
passed (lines 99.93%, branches 98.98%), and the throughput and latency
figures are unchanged. Also since release 1.1: the directed retire-port test
`test=port` replaced the third plain random run, the ECO keeps the clock
nets' routed wires unless a cell on them changes (`runs/eco_clock_wires.rst`),
and the change tracking of the patch step and the slew stage is one set of
procedures in `flow/common.tcl`.
The placement step places the cells that repair leaves on a macro again,
by an incremental global placement, which removed `rel13`'s buffer pile at
the channel's mouth, and the tree stage clocks the three AXI ready copies
ahead of the mean (`runs/release14.rst`).

## Targets and results

Each figure is from run `rel11` (commit c10e037, clean clone): the sign-off
command's where the source says sign-off, else the project's own scripts on
the same build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 | +6.8 ps, no endpoint misses | sign-off |
| Setup at TT and FF, shift mode | WNS >= 0 | TT +156.1 ps, FF +224.6 ps; shift mode +1,110.8 ps at SS | sign-off |
| Output setup and hold | >= 0 | +28.1 ps at SS, +28.7 ps at FF | sign-off |
| Hold at every corner, both modes | >= 0 | FF +6.3 ps, TT +12.9 ps, SS +25.9 ps | sign-off |
| Insertion delay | 350 ps | clk_core 315.2 ps at SS, 227.2 ps at FF; clk_cfg 280.0 ps, 168.4 ps | `scripts/clock_report.tcl`, final wires |
| Skew | 80 ps | clk_core 41.7 ps at SS, 41.6 ps at FF; clk_cfg 15.6 ps, 14.6 ps | `scripts/clock_report.tcl`, final wires |
| Clock-pin slew at TT, port registers against their mean | 60 ps; the specification's bound | 44.7 ps; port registers within 26.4 ps of their mean at SS | sign-off |
| Slew, capacitance | 0.32 ns, Liberty | no pin over at any corner (worst 288.1 ps at SS, 297.2 ps at FF) | sign-off |
| Retired per 1,000 cycles | >= 2,990 | 3,000 | bench `test=workload` |
| Memory operations per 1,000 cycles | >= 1,990 | 2,000 | bench `test=workload` |
| Hit latency from `IN` to the verdict | <= 5 cycles | 5 under sustained load, asserted on every verdict | bench, every run |
| Size | about 90,000 logic cells at three lanes | 98,398 cells after synthesis, 118,753 standard cells in the final database | sign-off, `scripts/vt_share.py` |
| Die area | <= 38,900 um2 | 38,897 um2 (156.762 x 248.13 um) | floorplan, sign-off |
| Outline | 1.6:1, frozen | core 152.442 x 243.81 um, 1.599; 52.62% at the floorplan; 64% in the final database (23,900 um2 of cells and macros in the 37,167 um2 core) | floorplan check, final stage (`report_design_area`), sign-off |
| Global routing overflow | 0 | 0 (42.59% usage; 42.92% in the ECO) | route and ECO stages |
| Detailed routing | no violation | none (sign-off's routing check, 6 of 6 items); the routing stage 0 after nine rounds, the ECO's route 3 Rect Only after twenty, mended in the slew stage | route, ECO and slew stages, sign-off |
| DRC, LVS | no class beyond a stock block's; every pin on its net | pass | sign-off |
| Supply connection | every supply pin on its net | pass | sign-off |
| Static IR drop | 3% | 1.33% on VDD, 1.01% on VSS | sign-off |
| Pins, macros, keep-outs, scan chains | the plan's floorplan | 10 of 10 floorplan checks; 16 chains, 15,735 scan flops | `scripts/check_floorplan.py` |
| SLVT share | <= 35% of cells | 10.2% of cells, 9.4% of their area | `scripts/vt_share.py` |
| Withdrawn 256x64 macro | none | none in the synthesised or the final netlist | `scripts/check_withdrawn.py` |
| Bench mutants | 85% of 30, 70% of 20 | pass (2 of 2 items) | sign-off |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off |
| Power | -- | 162.4 mW on the workload at TT, 114.1 mW of it in the macros (their stated figure, an estimate) | sign-off |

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
| `make floorplan`, `make gpl`, `make place` | Floorplan, macros, pins and power grid; scan swap, global placement and scan stitching; repair, with the cells that repair leaves on a macro placed again by an incremental global placement, then legalisation |
| `make cts`, `make route`, `make final` | Clock tree and repair; global and detailed routing and fill; final database, netlist and GDS |
| `make eco` | Repair on the extracted routed wires (slew, capacitance, setup, hold), with every signal wire dropped first so that the global router sees the routing stage's resources, then every net routed again, globally with the routing stage's rules and then in detail; the stage fails when a net's guides reach far beyond its pins; on the new routes' extracted parasitics, cells swap between the LVT and SLVT flavours of one layout for the setup and hold misses left, which moves no wire; then the patch: slew repair, a later clock for registers and macros within 5 ps of missing setup where their own paths leave room, hold repair, and an incremental route of only the changed nets, then the swap once more; `ECO=1` puts it ahead of `make final` |
| `make slew` | Slew and capacitance repair on the patch route's extracted wires, with the new nets estimated from placement on the fitted M2 and M3 RC, and an incremental route of only the changed nets and of every net under a marker that the ECO's routes left; then, in a session of its own, each Rect Only marker left is mended with one rectangle over the net's shapes there, the router's check runs around each patch, and any marker left stops the stage; with `ECO=1` the final stage reads its database |
| `make views`, `make views-check` | Hand-off views in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, kit set-up), and their read-back |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/thaw_chk.toml` and `make checks` |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check`, `make withdrawn` | The project's own floorplan, scan and withdrawn-macro checks |
| `make checks` | Every own check on the final database: scan shift and four-state simulations, clock insertion and skew at both corners, SLVT share, floorplan, withdrawn macro; reports in `build/flow/reports/checks` |
| `make model` | The Murphi models of the checker cache (outside CI) |
| `make mutant-proof` | The proof that the kill copy survivor is equivalent, and its two failing cases (outside CI, about ten minutes) |

Each stage keeps a database in `build/flow` and is redone only when the content
of its inputs changes. Runs use four threads, and routing, the ECO and the slew stage twelve.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review and the runs that cover it
- `doc/cache_protocol.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
