Placement at three lanes
========================

This run (``run2``) is the first placement of the three-lane design, from
commit 6077a67 (the AMO check without a carry chain in series with its
compare). It used the stock stages of the Makefile with the timing-driven
passes of global placement turned off::

   GPL_TIMING_DRIVEN=0 make place FLOW_DIR=build/run2

Synthesis gave 84,023 logic cells (93,092 standard cells, 17,972 um2 of chip
area with the macros). The floorplan took a core of 148.50 x 237.60 um
(1.600) at 52.00% utilisation, and the die is 152.82 x 241.92 um. Global
placement took 165 s, repair about 20 minutes and legalisation 8 minutes, on
four threads.

What was seen
-------------

After ``repair_design``, setup stood at -1,290 ps over 1,774 endpoints.
``repair_timing`` brought it to -207 ps, with 577 buffers inserted, 3,514
cells resized (2,532 of them to another threshold flavour) and 115 cloned::

   Iter | Removed | Resized | Inserted | Cloned | Pin |  Area | WNS      | StTNS     | EnTNS     | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -1290.020 | -233309.3 | -709261.6 | 1774 | rt_ready$_SDFF_PN0_/D
  final |      54 |    3514 |      577 |    115 | 374 | +0.5% | -206.664 |  -56809.4 |   -5405.2 |  134 | rt_ready$_SDFF_PN0_/D

After legalisation the slow corner read::

   place: mode func, slow corner: worst slack -211.0 ps, WNS -211.0 ps, TNS -6409.8 ps
   place: mode scan_shift, slow corner: worst slack 1097.5 ps, WNS 0.0 ps, TNS 0.0 ps
   Design area 20337 um^2 58% utilization.

Hold at the slow corner, with ideal clocks, had 10.7 ps to spare. The
failing endpoints after repair fall in these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
     - Path
   * - ``rt_ready``, ``skid_valid``, ``skid_mask``
     - 5
     - -207
     - retire pins (470 ps input delay), memory-operation decode, sub-bundle split and the miss hold into the ready flop
   * - ``in_rmw_banks``, ``in_mask``, ``in_last``, ``in_valid``
     - 13
     - -191
     - retire pins, split and bank hold into ``IN``
   * - ``s5_lane``
     - 2
     - -131
     - S4 register read and operand compare
   * - ``l2_req_valid``
     - 1
     - -61
     - miss and older-store test into the request flop
   * - pseudo-LRU bits
     - 100
     - -49
     - S1 hit way into the replacement bits of 64 sets
   * - others (``s4_mem``, lane S2 registers, ``vd_fix_data``, macros)
     - 13
     - -27 to -2
     -

Compared with the four-lane trial (see the trial placement record), the
lanes, the register file and the correction path came to within 30 ps, and
the S3 path into ``s4_mem`` from -590 to -27 ps. The worst paths are now those
that start at the retire pins. Their 470 ps of input delay leaves about
640 ps for the memory-operation decode of each lane's instruction, the split
into sub-bundles and the choice between the pins and the skid register,
which takes 850 ps here. ``rt_ready`` is a flop, as the plan requires, but
its next state depends on that split and on the S1 miss.

Fix that follows
----------------

The port logic needs a different structure rather than more repair: the
ready flop's next state should depend only on registered state (for example
a second skid entry, so that ready can be computed from the occupancy and
the handshake alone), and the split decision should be reduced to a few
levels from the instruction bits. That is left for the next run. The S4 and
S1 paths are being shortened in the RTL at the same time (duplicated
selects, one-hot registered read selects).

The floorplan check passed nine of its ten checks on the unlegalised database
after global placement, and failed the keep-out check with 23 cells inside a
macro keep-out. Global placement does not honour the keep-outs exactly, so
CI now legalises before that check.

Not run
-------

No clock tree, routing or hold repair; both corners take the typical-only
macro views, so every figure through a macro is an estimate.
