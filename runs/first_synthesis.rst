First synthesis at four and three lanes
=======================================

The first synthesis was made at ``LANES = 4`` and ``LANES = 3`` to choose the
number of check lanes. ``LANES`` takes the value whose logic-cell count lies
nearer the planned 50,000 cells. Logic cells are the synthesised standard cells
less buffers, ties and inverters that serve only as buffers, as counted by
``scripts/count_cells.py``.

Both runs used the same RTL and ``flow/synth.tcl``: Yosys with ``read_slang``,
the clock gate cell in place of its behavioural model, ``synth -noabc`` with the
installed flow's Kogge-Stone carry map and no adder-cell map, flops mapped to
the slow LVT Liberty with ``DFFHQx4`` excluded, and one ABC run (the installed
flow's speed script) on the slow LVT and SLVT Liberty with a 1,176 ps target.

Commands
--------

Each run writes a build copy of the package with the given ``LANES`` and leaves
``rtl/`` as it is. The two ran side by side, one thread each:

.. code-block:: sh

   make synth LANES=4 FLOW_DIR=build/f1/lanes4c
   make synth LANES=3 FLOW_DIR=build/f1/lanes3c

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES = 4``
     - ``LANES = 3``
   * - Standard cells
     - 116,485
     - 92,388
   * - Buffers
     - 11,878
     - 8,803
   * - Ties
     - 1
     - 1
   * - Inverters (serving only as buffers)
     - 10,102 (0)
     - 10,044 (0)
   * - Flops
     - 15,329
     - 12,692
   * - Clock gates
     - 154
     - 129
   * - Logic cells
     - 104,606
     - 83,584
   * - SLVT share of cells
     - 14.5%
     - 14.5%
   * - Chip area, macros included (um2)
     - 20,960
     - 17,909
   * - SRAM macros
     - 16 + 8
     - 16 + 8
   * - Wall time
     - 797 s
     - 616 s

Lines from the four-lane reports::

   count_cells: logic_cells            104606
   count_cells: vt                     {'L': 99573, 'SL': 16912}
      15329 4.47E+03   DFFHQNx1_ASAP7_75t_L
        154   42.661   ICGx2_ASAP7_75t_L
   Chip area for module '\thaw_chk': 20960.000380

Yosys counts the 24 macros in its chip area at 6,106 um2 (5,503.8 um2 for the
data macros and 602.0 um2 for the tag macros), from their Liberty views, which
exist only at the typical corner. The standard cells alone take 14,854 um2 at
four lanes and 11,803 um2 at three, and the floorplan measures the same
11,803.4 um2 from the cells' LEF.

Findings
--------

Both counts lie far above the planned 50,000 cells. Three lanes is the nearer
value, 33,584 cells over the plan against 54,606 at four lanes. Both stay within
the specification's ceiling of 150,000 synthesised cells (1.5 times the 100,000
of the sign-off limits). The standard cells at four lanes take 14,854 um2
against the plan's 9,000 um2, and 11,803 um2 at three, so the outline is sized
from the synthesis instead of the plan.

The flops alone are 15,329 at four lanes. Every flop maps to ``DFFHQNx1``, whose
only output is inverted, and 5,979 of them take their data through an inverter
that ABC could not absorb. ABC adds most of the 11,878 buffers. On an RTL a few
edits older, ABC's own delay script gave 94,968 logic cells at four lanes
against 104,258 with the speed script, 9% fewer, in a third of the time (218 s
against 695 s). CI builds the same netlist as a full run, with the speed script,
in a folder of its own.

Two earlier pairs of runs were made while the RTL was still being edited. The
first gave 123,225 and 99,713 logic cells. The second stopped in elaboration,
because ``rtl/chk_cache_ctrl.sv`` then read ``store_in_flight`` before declaring
it, which slang refuses::

   rtl/chk_cache_ctrl.sv:140:30: error: identifier 'store_in_flight' used before its declaration

With ``SLANG_ARGS=--allow-use-before-declare`` that pair gave 103,439 and 84,162.
The declaration was then moved, and the runs above need no such option.

What was not checked
--------------------

Timing was not judged at this stage. The SLVT share is ABC's own choice and has
not yet been held to the 35% bound after placement and repair.
