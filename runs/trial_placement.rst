Trial placement at four lanes
=============================

The first placements took the four-lane netlist of the first synthesis
(``LANES = 4``, 115,770 standard cells, RTL of commit 06cfb46) through the
floorplan, scan swap, global placement without the timing-driven passes, scan
stitching, repair and legalisation, with ``flow/floorplan.py`` and
``flow/place.tcl``. Timing is the slow corner (SS, 0.63 V, 100 C) with
placement parasitics, ideal clocks, 35 ps of uncertainty and the functional
constraints. The timing-driven global placement was stopped after 40 minutes
in its second pass and gave no figure.

What was seen
-------------

The first run (``trial-a``) kept the synthesis buffers. It ended at a WNS of
-502 ps and a TNS of -591 ns over 4,117 endpoints. The worst path ran from
the memory pipe's S3 data register through the aligner, the AMO adder, a
multiplexer of the nine AMO functions and a 64-bit compare into ``s4_mem``::

   u_front.gen_pipe[0].u_pipe.s3_rdata[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   110.2
   ...
   _182638_/Y (OR5x1_ASAP7_75t_SL)      45.8   1188.3
   _182639_/Y (OR5x1_ASAP7_75t_SL)      45.8   1234.1
   ...
   s4_mem[208]$_SDFF_PP0_/D                    1620.2
                                        -501.8   slack (VIOLATED)

The lane paths from ``IN`` into the S2 register (next PC -392 ps, ALU value
-346 ps) each went through a chain of nine ``BUFx2`` cells of fanout ten,
about 450 ps, which ABC had built to drive the decoded selects of 64-bit
multiplexers::

   _109831_/Y (BUFx2_ASAP7_75t_SL)   42   457
   _109832_/Y (BUFx2_ASAP7_75t_SL)   45   502
   ...
   _117187_/Y (BUFx2_ASAP7_75t_SL)   50   843

The second run (``trial-b``) removed the 11,511 synthesis buffers before
global placement (``remove_buffers`` in ``flow/place.tcl``) and let the
resizer buffer the nets after placement. Its WNS was -674 ps and its TNS
-430 ns over 2,333 endpoints, at 58% utilisation after repair. The worst
groups of endpoints were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
     - Path
   * - ``s5_lane``
     - 4
     - -674
     - S4: register read address, 31-to-1 read multiplexer, operand compare
   * - ``s4_mem``
     - 4
     - -590
     - S3: alignment, AMO adder and compare
   * - lane ``s2_value``, ``s2_next_pc``
     - 509
     - -514
     - S1: decode, selects of 64-bit multiplexers, adder
   * - ``vd_fix_data``
     - 64
     - -454
     - S5 and restore: correction data selection
   * - lane ``s2_difference`` (divide check)
     - 111
     - -439
     - S1: residue subtraction
   * - register file
     - 1,107
     - -374
     - S5: write enables and data into 31 registers

In every group except S3, ten to fifteen of the path's levels are repair
buffers strung along one long select net (``load_slew`` and ``wire``
cells of fanout four to ten), about 300 to 400 ps of each path. Scan shift
met with 1,120 ps to spare.

Diagnosis and fixes
-------------------

The S3 path puts a carry chain in series with a 64-bit compare, which is
what the lane engineers had avoided in S1 and S2. The AMO check was rewritten
(commit 6077a67): the sum is checked bit by bit through its carries, and a
minimum or maximum by comparing the store data with both inputs while the
order is found.

The other groups are wide selects that fan out to 64 bits or more and are
spread over much of the die. They need the selects duplicated per field group
in the RTL (as the clock gates already are) and a tree rather than a chain of
buffers. Neither was done in this run. The lane count was then set to three
(see the first synthesis record), which shortens every cross-lane path.

``scripts/check_floorplan.py`` passed all ten of its checks on the placed
database of ``trial-b``: utilisation 51.97% at the floorplan, core
159.73 x 255.69 um (1.601), 2,199 pins on their edges, macro columns and
orientations, keep-outs, 16 scan chains (15 on ``clk_core`` of 1,015 or
1,016 flops, one on ``clk_cfg`` of 99), and no layer above M7.

Not run
-------

No clock tree, routing or hold analysis was made. The macros' views are
typical only, so every figure that involves them is an estimate.
