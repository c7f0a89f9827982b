Clock report on one set of arrivals
===================================

The clock report (``scripts/clock_report.tcl``) turns the SDC's derates off
and measures ``clk_core`` and ``clk_cfg`` at every register and macro clock
pin, one corner a session. On rel4's final database (``6_final.odb`` with its
SPEF) one sink's early and late rising arrivals still differed by 8.8 to
24.6 ps at SS and by 4.2 to 16.8 ps at FF, and skew was taken as the latest
late arrival less the earliest early one.

Cause
-----

The early and late clock paths of a sink run through the same cells and
edges, and only the loads differ. The ASAP7 libraries give each input pin a
``rise_capacitance_range`` and ``fall_capacitance_range`` (0.87 to 1.16 fF on
``BUFx8``), whose upper end is the nominal capacitance. OpenSTA loads every
pin with the lower end for early arrivals and the upper end for late ones.
On ``u_regfile.file_value[226]`` at SS, early then late (fanout, load in fF,
slew, delay, time in ps)::

   1    2.52   12.74    2.37    2.37 ^ clk_core (in)
   1    3.12   13.53    2.93    2.93 ^ clk_core (in)
  13   88.29   35.52   27.77  276.94 ^ clk_spread_74/Y (BUFx16f_ASAP7_75t_SL)
  13   94.74   37.86   29.41  292.77 ^ clk_spread_74/Y (BUFx16f_ASAP7_75t_SL)
                345.50  109.53  386.47 ^ clk_leaf_717/A (BUFx12f_ASAP7_75t_SL)
                369.74  117.24  410.01 ^ clk_leaf_717/A (BUFx12f_ASAP7_75t_SL)
                 31.09    1.89  420.55 ^ u_regfile.file_value[226]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 32.79    2.12  445.16 ^ u_regfile.file_value[226]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

With the ranges removed from copies of the libraries, early and late agreed
at every sink and matched the late arrivals read with the ranges in place.
The SRAM cell derates, the derate types, CRPR and the clock uncertainty play
no part, because none of them enters a clock pin's arrival here.

Fix
---

The report now takes the late arrival alone at each sink, so insertion, the
minimum, the mean and skew come from the nominal loads. Note that OpenSTA's
``report_clock_latency`` still takes early against late and reads wider.

.. list-table:: rel4 final database, before and after (ps)
   :header-rows: 1

   * - Clock, corner
     - Insertion
     - Skew before
     - Skew after
   * - ``clk_core`` SS
     - 454.5
     - 167.5
     - 152.4
   * - ``clk_core`` FF
     - 360.1
     - 163.5
     - 156.0
   * - ``clk_cfg`` SS
     - 307.0
     - 19.5
     - 10.6
   * - ``clk_cfg`` FF
     - 184.6
     - 13.2
     - 8.9

Insertion did not change. ``clk_core`` still fails the 350 ps insertion and
80 ps skew limits at both corners. The figures in the integration notes and
the earlier run records were measured the old way and have not been renewed.
``make check-cases`` passes, the missing-tree case included.
