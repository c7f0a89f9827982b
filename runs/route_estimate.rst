Global-route estimate against the routed wires
==============================================

The routing stage repairs setup on the global-route estimate, and the
detailed routes then cost the worst paths about 63 ps. In ``rel8`` the
stage ended at -13.4 ps and the routed wires (``5_3_routed.spef``, the ECO's
own extraction) read -76.6 ps; ``rel5`` read -49.5 and -78.3 ps. The ECO won
it back with 787 slew buffers, 106 resized cells and setup repair on 295
endpoints, beside its hold buffers. This record measures the estimate
against the routed wires of run ``rel9`` (aba578a, whose figures up to the
routed SPEF equal ``rel8``'s) and sets the estimate from that comparison.

Comparison
----------

``scripts/wire_compare.tcl`` times ``rel9``'s routed database on its
``5_3_routed.spef`` (``WIRE_SIDE=routed``) and its globally routed, repaired
database ``5_1_grt.odb`` on ``estimate_parasitics -global_routing``
(``WIRE_SIDE=estimate``). Both sides read the parasitics ahead of the SDC and
time the shift paths apart from the enable, as the ECO does, and write the
wire length of every net by layer (``report_wire_length``), their
parasitics and their 100 worst setup paths of each group. The estimate side
times the routed side's worst paths again, pin for pin, and
``scripts/wire_compare.py`` compares the two::

   cd <clone>; set -a; source <flow.env>; set +a
   FLOW_DIR=build/flow WIRE_SIDE=routed WIRE_OUT=build/wires/routed \
     openroad -no_init -no_splash -threads 3 -exit scripts/wire_compare.tcl
   mkdir -p build/wires/route; cp build/wires/routed/paths_routed.tcl build/wires/route/
   FLOW_DIR=build/flow WIRE_SIDE=estimate WIRE_OUT=build/wires/route \
     openroad -no_init -no_splash -threads 3 -exit scripts/wire_compare.tcl
   python3 scripts/wire_compare.py --wires build/wires/route \
     --routed-wires build/wires/routed --routed-spef build/flow/5_3_routed.spef

``WIRE_ESTIMATE_RC=kit`` gives the kit's values alone. R and C per um of the
routed wires are fitted over all nets (least squares of each net's extracted
total on its wire length by layer, its vias and its pins). The columns below
cover the 101,672 nets with two pins or more, with the kit's values that
the estimate used (R in ohm/um, C in fF/um, coupling included):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global routes (mm)
     - Routed (mm)
     - R, kit
     - R, routed
     - C, kit
     - C, routed
   * - M2
     - 239.2
     - 141.1
     - 46.2
     - 32.4
     - 0.185
     - 0.130
   * - M3
     - 388.0
     - 302.1
     - 36.3
     - 32.6
     - 0.154
     - 0.147
   * - M4
     - 185.7
     - 189.4
     - 20.3
     - 18.1
     - 0.189
     - 0.181
   * - M5
     - 239.2
     - 225.7
     - 19.3
     - 18.5
     - 0.172
     - 0.188
   * - M6
     - 67.0
     - 60.9
     - 11.9
     - 9.8
     - 0.176
     - 0.148
   * - M7
     - 93.4
     - 90.4
     - 12.5
     - 11.8
     - 0.147
     - 0.211
   * - All
     - 1,212.4
     - 1,009.6
     -
     -
     -
     -

The routed nets are 17% shorter than their global routes (median 0.84 a
net), mostly on M2 and M3, where a global route runs from gcell centre to
gcell centre, and they have 1,325,087 vias against 795,875. Each cut takes
the kit's resistance on both sides (a V1 cut reads 17.2 ohm in the SPEF).
In sum the two sides carry nearly the same capacitance, 190.1 pF routed
against 188.6 pF, 60% of it coupling, but not on the same nets. Nets whose
global route is shorter than 10 um (76,235) read 0.66 times their estimate,
nets of 30 to 80 um 1.08 times and longer nets 1.14 times: long routed wires
carry 0.19 fF/um against the estimate's 0.155.

On the 30 worst routed paths (-76.6 to -39.6 ps), which the estimate had
read at +2 to +63 ps, the slack differs by 70.6 ps on average: the data
paths take 42.0 ps more in cells and 31.7 ps more in wires, and the clock
arrives about 26 ps later at launch and capture alike, which cancels. The
176 nets that these paths drive are 0.86 times as long as their global
routes but carry 1.14 times the estimated capacitance (0.202 fF/um of
routed wire, 63% coupling), and 1.8 times the vias. The worst path, from
``u_front.op_set_hot[88]`` to ``u_front.u_cache.line_valid[235]``, shows
it on every long net::

   pin (routed / estimate)          load (fF)     slew (ps)      delay (ps)
   op_set_hot[88]$_DFF_P_/QN     29.50  25.38   173.5  149.5   117.6  113.4
   _124492_/A                                   191.3  157.7    30.7   19.7
   _124492_/Y                    25.93  19.68   149.6  122.0    81.6   63.9
   _124617_/A                                   144.3  121.7    26.3   18.1

So the loss is capacitance per um on the critical nets' upper layers, more
resistance at their pins and vias, and the slew that both carry along. It
is not detours or a change of layer: the routed nets keep their global
routes' M4 to M7 lengths within 10%, and are shorter on M2 and M3.

Setting
-------

The estimate's values were fitted again on the nets of the worst routed
paths, as the ratio of the routed wires' fit to the estimate's own fit on
the same global lengths, so that the fit's bias cancels
(``wire_compare.py --fit-slack``): 189 nets of the 52 paths below -30 ps
and 292 nets of the 100 paths below -10 ps. The two agree within 5%
except on M3 and M4 (up to 8%) and on the vias (1.65 and 1.86 times), where
the setting lies between them. Each setting was tried on
``rel9``'s global routes (``WIRE_RC``, a file of ``set_layer_rc`` lines):

.. list-table::
   :header-rows: 1

   * - Trial
     - 30 worst paths: mean difference (ps)
     - Worst routed path on the estimate (ps)
   * - Kit values
     - -70.6
     - +3.0
   * - C fitted on nets over 30 um
     - -55.0
     - -20.4
   * - The same with R and vias
     - -46.4
     - -31.0
   * - C, R and vias fitted on the worst paths' nets, M7 0.245 fF/um
     - +9.1
     - -89.9
   * - The same with 25% more resistance
     - +27.2
     - -106.1
   * - M6 0.160 and M7 0.225 fF/um
     - -3.6
     - -73.5
   * - The same with M2 at the kit's values
     - -11.6
     - -67.4

The committed setting is the sixth, with the resistance of M3 to M7 put
back to the kit's values, from which it differed by 4% at most.
``set_route_estimate_rc`` (``flow/route_rc.tcl``) sets:

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um), kit
     - R, estimate
     - C (fF/um), kit
     - C, estimate
   * - M2
     - 46.2
     - 57.0
     - 0.185
     - 0.205
   * - M3
     - 36.3
     - 36.3
     - 0.154
     - 0.157
   * - M4
     - 20.3
     - 20.3
     - 0.189
     - 0.200
   * - M5
     - 19.3
     - 19.3
     - 0.172
     - 0.197
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.160
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.225
   * - Vias V1-V3, V4-V5, V6-V7 (ohm)
     - 17.2, 11.8, 8.2
     - 29, 20, 14
     -
     -

The via values stand for the routed wires' extra cuts, not for a cut's own
resistance. M7 at 0.245 fF/um matched the data paths better but put the
estimated clock 20 ps after the routed one, because the clock nets run on
M6 and M7, the trunk with double spacing; 0.225 splits the difference.

The setting belongs to the routing stage alone, which calls it after
``set_kit_rc`` when it reads its database. It stands in a file of its own,
an input of the routing stage only, so that make rebuilds no earlier stage
for it. Placement repair and the tree stage estimate from placement with
``set_wire_rc``, whose clock value is averaged over M6 and M7 when
``set_kit_rc`` runs, and their own records judge those estimates. The ECO's extraction takes each cut's resistance
from ``set_layer_rc -via``, so the via values above must never reach it:
``set_kit_rc`` keeps the kit's values for every stage that extracts.

Check on rel9's global routes
-----------------------------

The same paths on ``rel9``'s ``5_1_grt.odb``, with the routing stage's new
estimate against the routed SPEF (``build/wires/compare_route.txt``):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst path (routed -76.6 ps)
     - 30 worst: mean difference, rms, within 10 ps
     - Paths 31 to 100 (routed -39.6 to -18.9 ps)
     - Whole design: setup, TNS, hold
   * - Kit
     - +3.0 ps
     - -70.6 ps, 71.9 ps, 0
     - -65.1 ps mean, none within 10 ps
     - -6.7 ps, -0.01 ns, -11.0 ps
   * - Routing stage's new estimate
     - -72.2 ps
     - -4.6 ps, 9.9 ps, 24
     - -5.1 ps mean, 54 of 70 within 10 ps
     - -72.2 ps, -5.37 ns, -20.3 ps
   * - Routed wires
     - -76.6 ps
     -
     -
     - -76.6 ps, -4.42 ns, -35.4 ps

Of the remaining differences, 7 ps lie in the wires and 4 ps in the cells,
and the estimated clock arrives 10 ps late at launch and 3 ps late at
capture. Two paths stay apart by more than 20 ps: ``u_front.in_wait`` to
the ``ce_in`` of data macro ``gen_bank[7].gen_pair[1]`` (-24.0 ps, all in
cells) and ``file_read_select[390]`` to ``s5_group_touch[5]`` (-28.7 ps). Each loses most of it on one long net
whose routed wire carries more coupling than the layer's new value:
``_057774_`` (55 um, 0.226 fF/um routed) and ``_028857_`` (137 um, 0.242
fF/um, 438 ps of slew at its load on the routed wires). Paths with hundreds
of ps to spare read about 20 ps worse than routed, so the design's TNS on
the estimate is 20% worse than on the routed wires.

The routing stage with the new estimate
---------------------------------------

``flow/route.tcl`` with ``ROUTE_STEP=global`` on three threads, from copies
of ``rel9``'s tree database: once with the kit's values (``build/base``,
whose database equals ``rel9``'s byte for byte) and once with the new
estimate (``build/new``). The main run's detailed route and ECO shared the
machine during both, so the times compare only roughly.

.. list-table::
   :header-rows: 1

   * - Routing stage
     - Kit values (``rel9``)
     - New estimate (trial e1)
   * - Global route: setup at SS, TNS
     - -165.4 ps, -22.66 ns
     - -220.3 ps, -65.63 ns
   * - Slew repair
     - 181 nets, 326 buffers, 36 resized
     - 379 nets and 1 capacitance, 666 buffers, 103 resized
   * - Setup repair
     - 158 of 528 endpoints; 223 resized, 3 buffers, 5 pin swaps
     - 501 of 1,673 endpoints; 503 resized, 17 buffers, 3 removed,
       1 clone, 14 pin swaps
   * - After repair: setup, TNS (stage's own order, SDC first)
     - -13.4 ps, -0.05 ns
     - -31.0 ps, -0.32 ns
   * - The same database, parasitics ahead of the SDC
     - -6.7 ps
     - -31.0 ps, -0.27 ns
   * - Hold at FF after repair
     - -11.0 ps, TNS -0.27 ns
     - -21.3 ps, TNS -1.41 ns
   * - Cells added by the stage (instances, from 116,506)
     - 329
     - 681
   * - Slew misses left (``5_1_grt_electrical.rpt``)
     - 1
     - 26, worst -50 ps on the scan enable of the register stage's
       clock-gate clones
   * - Global route usage, overflow
     - 42.47%, 0
     - 42.47%, 0
   * - Repair and incremental routes (wall clock)
     - 5.0 min
     - 13.7 min

With the kit's values the stage stopped at -13.4 ps on a database that
routed at -76.6 ps. With the new estimate it stops at -31.0 ps (TNS
-0.27 ns), which the check above puts within about 10 ps of what the
routed wires will read: the set-select flop ``op_set_hot[41]`` into data
macros' ``ce_in`` (-31.0 ps), and lane 1's instruction into
``u_front.u_port`` (-23.2 ps), whose cells are SLVT already. The stage's
setup repair covers 30% of the violating endpoints (``REPAIR_TNS``).

Trial e2 repeated e1 with the stage's hold repair on (``ROUTE_REPAIR_HOLD=1``,
15 ps margin at FF). Up to the setup repair it equals e1; the hold repair
found 1,161 endpoints below the margin, added 1,048 hold buffers and left
hold at +8.1 ps (TNS 0, the margin not met everywhere) and setup at -29.1 ps
(TNS -0.27 ns), with 35 slew misses, in 21.5 minutes of repair and
incremental routes. How the estimate's hold compares with the routed
wires' is not measured here: on ``rel9``'s global routes the new estimate
reads -20.3 ps of hold where the routed wires read -35.4 ps.

Not checked
-----------

Trial e1 went no further than global routing, so its routed figure is a
prediction, and so are the ECO's setup changes that it saves; a detailed
route and extraction of ``build/new/5_1_grt.odb`` has to show them. The
setting is fitted and checked on one run's routes (paths 31 to 100 were
partly outside the fitting set). The committed stage does not repair hold,
so the ECO's hold buffers (5,749 in ``rel8``), most of its changes, remain;
trial e2 shows the cost of repairing hold at global route, but not whether
the routed wires then keep it, because hold paths were not compared.
The 26 slew misses that the new estimate leaves after the stage were not
looked into. ``scripts/clock_report.tcl`` still estimates global routes
with the kit's values.
