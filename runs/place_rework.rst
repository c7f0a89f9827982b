Placement after the select rework
=================================

This run (``run4``) placed commit 48cbb34, which reworked the three groups of
wide selects that the first three-lane placement and the four-lane trial had
shown: the register stage and the register-file write (one-hot read selects
and commit flags registered per 16-bit group) and the lanes' S1 (selects taken
from raw instruction bits, the next PC finished in S2). The stages and
settings were those of ``run2``::

   GPL_TIMING_DRIVEN=0 make place FLOW_DIR=build/run4

Synthesis gave 85,437 logic cells (93,397 standard cells), with 13.2% SLVT.
Global placement removed 7,959 synthesis buffers.

What was seen
-------------

The run came out worse than ``run2``, which it was meant to improve::

   place: mode func, slow corner: worst slack -235.8 ps, WNS -235.8 ps, TNS -24426.3 ps
   place: mode scan_shift, slow corner: worst slack 1091.4 ps, WNS 0.0 ps, TNS 0.0 ps
   Design area 20657 um^2 57% utilization.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``run2`` worst (ps)
     - ``run4`` worst (ps)
   * - ``rt_ready``, skid, ``IN`` fields (port)
     - -207
     - -236
   * - lane ``s2_value``
     - -15
     - -159 (132 endpoints)
   * - lane jump target (was ``s2_next_pc``)
     - within -30
     - -150
   * - divide range check
     - -21
     - -178
   * - S5 group flags (new)
     - --
     - -158
   * - ``s5_lane`` (register read and compare)
     - -131
     - no longer failing

The register-stage rework removed ``s5_lane`` from the failing list, but the
lanes moved the other way. Their new selects come straight from the
instruction bits of ``IN``, so a few ``IN`` flops now drive the whole select
fan-out. One such path::

   in_lane[692]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 21   169
   _082509_/Y (AND5x1_ASAP7_75t_SL)                fanout 7    268
   ...
   load_slew2255 ... load_slew2244 (six buffers)               768
   ...
   u_lanes.g_lane[1].u_lane.s2_value[54]$_DFF_P_/D            1270   -159

Diagnosis
---------

Moving a select onto raw bits only helps if those bits have their own copies
of the ``IN`` flops. Synthesis merges identical flops and logic (also with
keep attributes), so the copies must sit behind their own clock gates, as
the register stage's copies do. The unit timing that the rework was judged by
had no placement and no wires, and did not show this.

Fix that follows
----------------

Give the instruction bits that the lanes decode their own ``IN`` flop copies
per lane and field group, each group behind its own clock gate, and place
again. The port change of the next commit (two skid entries) is placed in the
next run.

Not run
-------

No clock tree, routing or hold repair.
