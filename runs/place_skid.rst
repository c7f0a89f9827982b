Placement with the two-entry skid
=================================

This run (``run5``) placed commit a1aab51, which adds the second skid entry
so that ``rt_ready`` depends only on registered state, on top of the select
rework of ``run4``. Stages and settings were those of ``run2``::

   GPL_TIMING_DRIVEN=0 make place FLOW_DIR=build/run5

Synthesis gave 88,416 logic cells (96,955 standard cells), 13.9% SLVT.

What was seen
-------------

::

   place: mode func, slow corner: worst slack -294.8 ps, WNS -294.8 ps, TNS -162965.7 ps
   place: mode scan_shift, slow corner: worst slack 1086.3 ps, WNS 0.0 ps, TNS 0.0 ps
   Design area 21312 um^2 57% utilization.

The port paths are gone from the failing list: ``rt_ready``, the skid and the
``IN`` fields all meet, where ``run2`` had them at -207 ps. Everything else
got worse, and ``repair_timing`` left 1,108 endpoints failing:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
   * - restore read selects
     - 15
     - -295
   * - pseudo-LRU bits
     - 162
     - -286
   * - lane ``s2_value``
     - 58
     - -274
   * - valid bits
     - 138
     - -274
   * - data macro inputs
     - 15
     - -270
   * - lane jump target
     - 8
     - -236
   * - ``s4_mem``
     - 3
     - -219
   * - ``l2_req_valid``
     - 1
     - -215

The worst path starts at the ``kill`` flop, which now reaches the enables of
every stage's clock gates, the register stage's new select copies, the
restore selects and the cache's squash clear. The resizer strings its fan-out
through a chain of ten ``BUFx16f`` and ``BUFx24`` cells, about 450 ps before
any logic::

   kill$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)        fanout 22    87
   load_slew6875/Y (BUFx16f_ASAP7_75t_L)          fanout 15   149
   ...
   load_slew6690/Y (BUFx16f_ASAP7_75t_L)          fanout 27   541

Diagnosis and fix that follows
------------------------------

``kill`` and the few ``IN`` instruction bits that the lanes now decode have
become the highest fan-out nets of the design, and each is one flop. They need
copies per unit and field group, each behind its own clock gate so that
synthesis keeps them apart, placed near their loads. Until then the best
placed timing is that of ``run2`` (commit 6077a67).

The early sign-off run on this database is recorded in the README's status.

Not run
-------

No clock tree, routing or hold repair.
