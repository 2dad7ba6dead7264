Hold repair on the gated clock trees of releases 1.0 and 1.1
============================================================

Release 1.1 added 203 integrated clock gates (``ICGx1_ASAP7_75t_L``, instances named ``...u_icg``)
to release 1.0: 10 in each lane, 32 in the MAC partition and 131 at the slice top. Stepping B's MAC
partition has 34. Each gate stands a few buffers below the clock root, so that the launch and
capture clocks of a register-to-register path part above it, and the flow's hold repair inserts far
more buffers (instances named ``hold<N>``) than in release 1.0. We measured both releases on every
level to plan the rebuilt trees of release 1.2: the hold buffers that each stage adds, the hold
endpoints on the tree as built before any repair, and the gates' fanout and arrival.

Runs
----

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - build folder
   * - 1.0
     - d86cb45, a clean checkout
     - its own, rebuilt whole; stepping B in ``b/mac`` and ``b/slice``
   * - 1.1
     - 31650d9, a clean checkout
     - the build folder of the third whole sign-off run

The scripts are ``flow/clock`` and ``mk/clock.mk`` of the work tree on e4fe910. Every measurement
ran in the release's own checkout, so that each level's flow reads that release's configuration,
constraints and partition views, with the include given on the command line::

  make -f Makefile -f NEW/mk/clock.mk CLOCK_SCRIPTS=NEW/flow/clock \
    CLOCK_OUT=OUT/REL CLOCK_B_TREE=OUT/REL/b_tree CPUS=0-3 THREADS=4 TARGET

with NEW the work tree that holds the scripts, OUT a folder outside both checkouts and REL the
release. The targets are ``clock-hold-buffers`` (with
``CLOCK_POWER`` naming release 1.0's power runs), ``LEVEL-tree-hold`` and
``LEVEL-clock-gates``, and the results are under ``OUT/REL/LEVEL/clock``.
Stepping B's levels run from a copy of each build's patched tree (``b/tree``) whose ``build`` folder
links to that build's ``b/slice``, ``b/mac`` and ``lane``, as ``make slice_b-links`` makes them. The
copy is needed for release 1.1 because the links in its ``b/tree/build`` point to the folder of the
whole run, which is gone.

Release 1.0 had no per-instance power on disk. We produced it with the power check alone, at
d86cb45, one level at a time::

  taskset -c 0-3 signoff run signoff/LEVEL.toml --only power -j 4 --out POWER/LEVEL

The check passed (SIGNOFF PARTIAL, the power check alone) for the lane, the MAC partition, stepping
B's MAC partition, the slice and stepping B's slice.

Release 1.1's power is the per-instance table of the whole sign-off run
(``build/signoff/LEVEL/power/instances.tsv``).

Hold buffers by stage
---------------------

``flow/clock/hold_buffers.py`` counts the ``hold<N>`` instances in the tree, global route, route,
routed ECO and final DEFs, the new ones at each stage and those removed, and takes their area from
the SIZE of each cell in the L and SL cell LEFs. The cell area counts every instance of a CLASS CORE
cell of those LEFs, tie cells included, and leaves out well taps, fill and decap, SRAMs, register
files and the slice's partitions. Power is the sum of ``total_w`` over the hold buffers of the final
layout, against the sum over the whole table. The check's own total (``power_mw`` in its report)
exceeds the table's sum by 6.00 mW in the lane, 15.00 mW in the MAC partition and 15.00 mW in
stepping B's MAC partition, in both releases. At the slice tops the table gives the partitions zero,
so the slices' figures are the tops' alone (the check's total is 101.65 against 89.65 mW at the
slice in 1.0 and 182.24 against 33.79 mW at the slice in 1.1 and 102.94 against 90.94 mW at stepping
B's slice in 1.0 and 184.24 against 36.91 mW at stepping B's slice in 1.1).

Hold buffers added at each stage (their area in um2 in brackets) and removed, and the final count
against the cell area:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - tree
     - global route
     - route
     - routed ECO
     - final
     - final area (um2)
     - cell area (um2)
     - share of cell area
   * - lane
     - 1.0
     - +666 (52.3)
     - +206 (15.0)
     - +0
     - +0
     - 872
     - 70.5
     - 3686.1
     - 1.91%
   * - lane
     - 1.1
     - +2278 (179.7)
     - +667 (48.7)
     - +0
     - +0
     - 2945
     - 231.0
     - 3818.1
     - 6.05%
   * - MAC
     - 1.0
     - +1684 (137.7)
     - +605 (45.4)
     - +0
     - +0
     - 2289
     - 195.1
     - 8000.7
     - 2.44%
   * - MAC
     - 1.1
     - +4407 (357.0)
     - +804 (59.9)
     - +0
     - +0
     - 5211
     - 436.4
     - 7770.0
     - 5.62%
   * - MAC, B
     - 1.0
     - +1869 (152.3)
     - +923 (72.4)
     - +0
     - +0
     - 2792
     - 239.8
     - 11524.5
     - 2.08%
   * - MAC, B
     - 1.1
     - +4558 (369.3)
     - +1395 (106.8)
     - +0
     - +0
     - 5953
     - 490.7
     - 11010.5
     - 4.46%
   * - slice top
     - 1.0
     - +3070 (255.1)
     - +1978 (162.3)
     - +0
     - +538 (39.3)
     - 5586
     - 478.7
     - 10677.9
     - 4.48%
   * - slice top
     - 1.1
     - +8724 (704.7)
     - +4361 / -21 (354.9)
     - +0
     - +592 (43.2)
     - 13656
     - 1170.1
     - 10731.9
     - 10.90%
   * - slice top, B
     - 1.0
     - +3183 (262.0)
     - +1666 / -1 (132.4)
     - +0
     - +0
     - 4848
     - 410.4
     - 10652.6
     - 3.85%
   * - slice top, B
     - 1.1
     - +8934 (718.8)
     - +6383 / -8 (503.0)
     - +0
     - +630 (45.9)
     - 15939
     - 1309.2
     - 10932.4
     - 11.97%

The hold buffers' power at the workload, by the stage that added them:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - hold buffers (mW)
     - added at the tree
     - at global route
     - at the ECO
     - table total (mW)
     - share
   * - lane
     - 1.0
     - 0.290
     - 0.231
     - 0.059
     - 0.000
     - 32.01
     - 0.91%
   * - lane
     - 1.1
     - 0.389
     - 0.305
     - 0.084
     - 0.000
     - 19.70
     - 1.98%
   * - MAC
     - 1.0
     - 0.171
     - 0.152
     - 0.019
     - 0.000
     - 59.67
     - 0.29%
   * - MAC
     - 1.1
     - 0.262
     - 0.226
     - 0.035
     - 0.000
     - 18.63
     - 1.40%
   * - MAC, B
     - 1.0
     - 0.199
     - 0.148
     - 0.050
     - 0.000
     - 67.56
     - 0.29%
   * - MAC, B
     - 1.1
     - 0.278
     - 0.224
     - 0.054
     - 0.000
     - 17.51
     - 1.59%
   * - slice top
     - 1.0
     - 2.337
     - 1.479
     - 0.794
     - 0.064
     - 89.65
     - 2.61%
   * - slice top
     - 1.1
     - 2.674
     - 2.071
     - 0.575
     - 0.028
     - 33.79
     - 7.91%
   * - slice top, B
     - 1.0
     - 2.120
     - 1.342
     - 0.778
     - 0.000
     - 90.94
     - 2.33%
   * - slice top, B
     - 1.1
     - 3.119
     - 1.747
     - 1.317
     - 0.055
     - 36.91
     - 8.45%

In the partitions the hold buffers take 1.9 to 2.4% of the cell area in 1.0 and 4.5 to 6.1% in 1.1,
and at the slice tops 3.9 to 4.5% against 10.9 to 12.0%. Their power grows by 0.08 to 0.10 mW in
each partition and by 0.3 and 1.0 mW at the two slice tops, while the tables' totals fell (the
lane's from 32.0 to 19.7 mW), so their share goes from 0.3 to 0.9% to 1.4 to 2.0% in the partitions
and from 2.3 to 2.6% to 7.9 to 8.5% at the slice tops.

No stage removes more than 21 hold buffers, and detailed routing adds none. The tree stage adds 67
to 76% of the final count in 1.0's partitions and 77 to 85% in 1.1's, and 55 to 66% and 56 to 64% at
the slice tops. The MAC partition's cell area is 3% lower in 1.1 although it holds 2,922 more hold
buffers. The buffers added at the tree stage draw 75 to 89% of the hold buffers' power in the
partitions and 56 to 77% at the slice tops.

Each hold buffer's output was followed through any further hold buffers to the pins where the chain
ends, in the final DEF:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - scan input
     - other register input
     - logic input
     - macro or partition pin
     - output port
     - more than one
   * - lane
     - 1.0
     - 363
     - 218
     - 265
     - 25
     - 0
     - 1
   * - lane
     - 1.1
     - 1442
     - 1037
     - 298
     - 43
     - 0
     - 125
   * - MAC
     - 1.0
     - 554
     - 1311
     - 225
     - 199
     - 0
     - 0
   * - MAC
     - 1.1
     - 2435
     - 2279
     - 313
     - 179
     - 0
     - 5
   * - MAC, B
     - 1.0
     - 719
     - 1485
     - 384
     - 204
     - 0
     - 0
   * - MAC, B
     - 1.1
     - 2931
     - 2128
     - 554
     - 337
     - 0
     - 3
   * - slice top
     - 1.0
     - 2104
     - 3300
     - 152
     - 28
     - 2
     - 0
   * - slice top
     - 1.1
     - 9060
     - 4150
     - 365
     - 79
     - 0
     - 2
   * - slice top, B
     - 1.0
     - 1443
     - 2493
     - 437
     - 38
     - 435
     - 2
   * - slice top, B
     - 1.1
     - 10462
     - 5169
     - 278
     - 26
     - 0
     - 4

Scan inputs take 1,079 of the lane's 2,073 additional buffers, 1,881 of the MAC partition's 2,922,
2,212 of 3,161 in stepping B's MAC, 6,956 of 8,070 at the slice top and 9,019 of 11,091 at stepping
B's slice top.

Hold endpoints on the unrepaired tree
-------------------------------------

``LEVEL-tree-hold`` runs the tree stage again from the level's placement in a folder of its own,
with ``flow/clock/tree_only.tcl`` in place of ``flow/cts.tcl``: the constraints are read again with
the tree built and nothing is repaired, which also leaves out the port buffers that ``flow/cts.tcl``
inserts. The trials rebuilt exactly the builds' trees (the same clock buffer count, latency and skew
in the tree stage's log on every level of both releases). ``flow/clock/hold_paths.tcl`` then writes
the 6,000 worst hold paths of each path group at the fast corner with estimated parasitics and both
clock paths expanded, and ``flow/clock/hold_paths.py`` finds the last pin that both clock paths
share (the branch point), the clock delay after it on each side, and the derate on that non-common
part: launch times 1/0.95 - 1 plus capture times 1 - 1/1.05, from the derated delays shown. Every
path group either had fewer paths or reached 10 ps of slack within them, so the counts below are
complete.

Endpoints below the flow's 10 ps hold margin, with their summed deficit to the margin in ps in
brackets:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - input port
     - macro
     - register to register
     - all
   * - lane
     - 1.0
     - 203 (1307)
     - 107 (674)
     - 234 (607)
     - 544 (2589)
   * - lane
     - 1.1
     - 418 (7228)
     - 94 (777)
     - 1337 (5115)
     - 1849 (13120)
   * - MAC
     - 1.0
     - 707 (10834)
     - 42 (420)
     - 342 (900)
     - 1091 (12154)
   * - MAC
     - 1.1
     - 764 (21841)
     - 39 (558)
     - 2057 (8970)
     - 2860 (31369)
   * - MAC, B
     - 1.0
     - 540 (10426)
     - 116 (809)
     - 454 (1532)
     - 1110 (12768)
   * - MAC, B
     - 1.1
     - 709 (17229)
     - 116 (1359)
     - 2384 (11775)
     - 3209 (30363)
   * - slice top
     - 1.0
     - 861 (19682)
     - 17 (181)
     - 958 (5363)
     - 1836 (25225)
   * - slice top
     - 1.1
     - 964 (26209)
     - 16 (90)
     - 5394 (33160)
     - 6374 (59459)
   * - slice top, B
     - 1.0
     - 925 (21321)
     - 19 (238)
     - 899 (4594)
     - 1843 (26153)
   * - slice top, B
     - 1.1
     - 958 (23636)
     - 12 (195)
     - 5617 (37535)
     - 6587 (61366)

The 20 worst endpoints of every level are input port paths, but for two register-to-macro paths in
1.0's lane. Their constraints time the inputs from the clock arrival at one register near the mean
arrival, so the launch clock of an input path is that register's clock path. In 1.1 every input
endpoint below the margin, but for at most 3 on a level, has a clock gate after the branch. The
router gives such paths no reconvergence credit, so they also pay the early-late spread of the
common part: 4.2 to 5.8 ps in 1.0 (18.8 ps at stepping B's slice top) and 4.7 to 6.6 ps in 1.1, as
means over the 20 worst. The branch point, the delay after it and its derate are listed for the five
worst of each level and release, with a summary of the 20.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - release
     - slack (ps)
     - path
     - branch point
     - after the branch, launch / capture (ps)
     - derate (ps)
     - CRPR (ps)
   * - 1.0
     - -24.0
     - input ``scan_in[0]`` to ``g_unit[3].u_unit.out_addr[1]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 57.3 / 64.8
     - 6.1
     - 0.0
   * - 1.0
     - -11.7
     - input ``read_valid`` to ``u_buffer_low.u_macro``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 57.3 / 62.5
     - 6.0
     - 0.0
   * - 1.0
     - -10.2
     - input ``read_addr[6]`` to ``u_buffer_high.u_macro``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 57.3 / 60.2
     - 5.9
     - 0.0
   * - 1.0
     - -9.8
     - input ``read_addr[5]`` to ``u_buffer_high.u_macro``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 57.3 / 60.2
     - 5.9
     - 0.0
   * - 1.0
     - -9.8
     - input ``read_addr[3]`` to ``u_buffer_high.u_macro``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 57.3 / 60.2
     - 5.9
     - 0.0
   * - 1.1
     - -27.7
     - input ``scan_in[0]`` to ``g_unit[3].u_unit.out_addr[2]$_DFF_P_``
     - ``clkbuf_leaf_0_core_clk/Y``
     - 68.8 / 79.1
     - 7.4
     - 0.0
   * - 1.1
     - -25.9
     - input ``entry_addr[0]`` to ``held_addr[0]$_DFF_P_``
     - ``clkbuf_leaf_0_core_clk/Y``
     - 68.8 / 85.5
     - 7.7
     - 0.0
   * - 1.1
     - -25.7
     - input ``entry_addr[1]`` to ``held_addr[1]$_DFF_P_``
     - ``clkbuf_leaf_0_core_clk/Y``
     - 68.8 / 85.6
     - 7.7
     - 0.0
   * - 1.1
     - -25.6
     - input ``entry_addr[2]`` to ``held_addr[2]$_DFF_P_``
     - ``clkbuf_leaf_0_core_clk/Y``
     - 68.8 / 85.5
     - 7.7
     - 0.0
   * - 1.1
     - -25.5
     - input ``entry_write`` to ``held_write$_DFF_P_``
     - ``clkbuf_leaf_0_core_clk/Y``
     - 68.8 / 85.4
     - 7.7
     - 0.0

In 1.0 the 20 worst run from -24.0 to -5.0 ps, 18 input port paths and 2 macro paths. They part at
``clkbuf_1_0_0_core_clk/Y``, with 57.3 ps of launch and 61.7 ps of capture clock after the branch on
average and a derate of 5.9 to 6.1 ps (mean 6.0) on that part, and none has a clock gate after the
branch.

In 1.1 the 20 worst run from -27.7 to -18.7 ps, all input port paths. They part at
``clkbuf_leaf_0_core_clk/Y``, with 68.8 ps of launch and 84.0 ps of capture clock after the branch
on average and a derate of 7.2 to 7.7 ps (mean 7.6) on that part, and all have a clock gate after
the branch.

MAC partition
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - slack (ps)
     - path
     - branch point
     - after the branch, launch / capture (ps)
     - derate (ps)
     - CRPR (ps)
   * - 1.0
     - -22.1
     - input ``cm_fold_data[33]`` to ``u_fold.cm_pin_data[33]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 71.2 / 86.6
     - 7.9
     - 0.0
   * - 1.0
     - -22.1
     - input ``cm_fold_data[100]`` to ``u_fold.cm_pin_data[100]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 71.2 / 86.8
     - 7.9
     - 0.0
   * - 1.0
     - -21.9
     - input ``cm_fold_data[29]`` to ``u_fold.cm_pin_data[29]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 71.2 / 86.6
     - 7.9
     - 0.0
   * - 1.0
     - -21.7
     - input ``cm_fold_data[119]`` to ``u_fold.cm_pin_data[119]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 71.2 / 86.8
     - 7.9
     - 0.0
   * - 1.0
     - -21.6
     - input ``cm_fold_data[121]`` to ``u_fold.cm_pin_data[121]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 71.2 / 86.8
     - 7.9
     - 0.0
   * - 1.1
     - -27.3
     - input ``load_key[8]`` to ``u_control.load_key_q[8]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 90.6 / 109.4
     - 10.0
     - 0.0
   * - 1.1
     - -27.2
     - input ``load_key[11]`` to ``u_control.load_key_q[11]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 90.6 / 109.5
     - 10.0
     - 0.0
   * - 1.1
     - -27.1
     - input ``load_key[9]`` to ``u_control.load_key_q[9]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 90.6 / 109.3
     - 10.0
     - 0.0
   * - 1.1
     - -27.1
     - input ``load_key[1]`` to ``u_control.load_key_q[1]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 90.6 / 109.5
     - 10.0
     - 0.0
   * - 1.1
     - -27.1
     - input ``load_key[15]`` to ``u_control.load_key_q[15]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 90.6 / 109.5
     - 10.0
     - 0.0

In 1.0 the 20 worst run from -22.1 to -21.2 ps, all input port paths. They part at
``clkbuf_1_0_0_core_clk/Y``, with 71.2 ps of launch and 86.6 ps of capture clock after the branch on
average and a derate of 7.9 ps on that part, and none has a clock gate after the branch.

In 1.1 the 20 worst run from -27.3 to -25.8 ps, all input port paths. They part at
``clkbuf_1_0__f_core_clk/Y``, with 90.6 ps of launch and 109.2 ps of capture clock after the branch
on average and a derate of 9.9 to 10.0 ps (mean 10.0) on that part, and all have a clock gate after
the branch.

Stepping B's MAC partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - slack (ps)
     - path
     - branch point
     - after the branch, launch / capture (ps)
     - derate (ps)
     - CRPR (ps)
   * - 1.0
     - -23.8
     - input ``cm_fold_data[11]`` to ``u_fold.cm_pin_data[11]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 78.2 / 95.9
     - 8.7
     - 0.0
   * - 1.0
     - -23.8
     - input ``cm_fold_data[6]`` to ``u_fold.cm_pin_data[6]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 78.2 / 96.0
     - 8.7
     - 0.0
   * - 1.0
     - -23.6
     - input ``cm_fold_data[25]`` to ``u_fold.cm_pin_data[25]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 78.2 / 95.8
     - 8.7
     - 0.0
   * - 1.0
     - -23.6
     - input ``cm_fold_data[37]`` to ``u_fold.cm_pin_data[37]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 78.2 / 95.6
     - 8.7
     - 0.0
   * - 1.0
     - -23.6
     - input ``cm_fold_data[56]`` to ``u_fold.cm_pin_data[56]$_DFF_P_``
     - ``clkbuf_1_0_0_core_clk/Y``
     - 78.2 / 95.7
     - 8.7
     - 0.0
   * - 1.1
     - -25.7
     - input ``load_key[8]`` to ``u_control.load_key_q[8]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 95.6 / 113.6
     - 10.4
     - 0.0
   * - 1.1
     - -25.6
     - input ``load_key[14]`` to ``u_control.load_key_q[14]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 95.6 / 113.5
     - 10.4
     - 0.0
   * - 1.1
     - -25.6
     - input ``load_key[10]`` to ``u_control.load_key_q[10]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 95.6 / 113.5
     - 10.4
     - 0.0
   * - 1.1
     - -25.5
     - input ``load_key[4]`` to ``u_control.load_key_q[4]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 95.6 / 113.6
     - 10.4
     - 0.0
   * - 1.1
     - -25.4
     - input ``load_key[13]`` to ``u_control.load_key_q[13]$_DFF_P_``
     - ``clkbuf_1_0__f_core_clk/Y``
     - 95.6 / 113.4
     - 10.4
     - 0.0

In 1.0 the 20 worst run from -23.8 to -23.0 ps, all input port paths. They part at
``clkbuf_1_0_0_core_clk/Y``, with 78.2 ps of launch and 95.6 ps of capture clock after the branch on
average and a derate of 8.6 to 8.7 ps (mean 8.7) on that part, and none has a clock gate after the
branch.

In 1.1 the 20 worst run from -25.7 to -25.1 ps, all input port paths. They part at
``clkbuf_1_0__f_core_clk/Y``, with 95.6 ps of launch and 113.6 ps of capture clock after the branch
on average and a derate of 10.4 ps on that part, and all have a clock gate after the branch.

Slice top
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - slack (ps)
     - path
     - branch point
     - after the branch, launch / capture (ps)
     - derate (ps)
     - CRPR (ps)
   * - 1.0
     - -25.9
     - input ``scan_in[14]`` to ``u_mesh.stage1_valid$_SDFF_PP0_``
     - ``clkbuf_0_mesh_clk/Y``
     - 112.7 / 129.5
     - 12.1
     - 0.0
   * - 1.0
     - -24.0
     - input ``mesh_in_data[179]`` to ``u_mesh.stage1_data[179]$_DFF_P_``
     - ``clkbuf_0_mesh_clk/Y``
     - 112.7 / 130.2
     - 12.1
     - 0.0
   * - 1.0
     - -24.0
     - input ``mesh_in_data[187]`` to ``u_mesh.stage1_data[187]$_DFF_P_``
     - ``clkbuf_0_mesh_clk/Y``
     - 112.7 / 130.2
     - 12.1
     - 0.0
   * - 1.0
     - -24.0
     - input ``mesh_in_data[173]`` to ``u_mesh.stage1_data[173]$_DFF_P_``
     - ``clkbuf_0_mesh_clk/Y``
     - 112.7 / 130.2
     - 12.1
     - 0.0
   * - 1.0
     - -23.9
     - input ``mesh_in_data[302]`` to ``u_mesh.stage1_data[302]$_DFF_P_``
     - ``clkbuf_0_mesh_clk/Y``
     - 112.7 / 130.1
     - 12.1
     - 0.0
   * - 1.1
     - -30.5
     - input ``scan_in[11]`` to ``u_core.u_io_ingress.beat_data[24]$_DFF_P_``
     - ``clkbuf_3_0_0_core_clk/Y``
     - 107.1 / 129.9
     - 11.8
     - 0.0
   * - 1.1
     - -27.4
     - input ``scan_in[14]`` to ``u_mesh.stage1_valid$_SDFF_PP0_``
     - ``clkbuf_1_0_0_mesh_clk/Y``
     - 124.2 / 142.0
     - 13.3
     - 0.0
   * - 1.1
     - -26.9
     - input ``mesh_in_data[446]`` to ``u_mesh.stage1_data[446]$_DFF_P_``
     - ``clkbuf_1_0_0_mesh_clk/Y``
     - 124.2 / 142.4
     - 13.3
     - 0.0
   * - 1.1
     - -26.9
     - input ``mesh_in_data[460]`` to ``u_mesh.stage1_data[460]$_DFF_P_``
     - ``clkbuf_1_0_0_mesh_clk/Y``
     - 124.2 / 142.4
     - 13.3
     - 0.0
   * - 1.1
     - -26.8
     - input ``mesh_in_data[439]`` to ``u_mesh.stage1_data[439]$_DFF_P_``
     - ``clkbuf_1_0_0_mesh_clk/Y``
     - 124.2 / 142.4
     - 13.3
     - 0.0

In 1.0 the 20 worst run from -25.9 to -23.7 ps, all input port paths. They part at
``clkbuf_0_mesh_clk/Y``, with 112.7 ps of launch and 130.0 ps of capture clock after the branch on
average and a derate of 12.1 ps on that part, and none has a clock gate after the branch.

In 1.1 the 20 worst run from -30.5 to -26.7 ps, all input port paths. They part at
``clkbuf_1_0_0_mesh_clk/Y`` (19) and ``clkbuf_3_0_0_core_clk/Y`` (1), with 123.3 ps of launch and
141.7 ps of capture clock after the branch on average and a derate of 11.8 to 13.3 ps (mean 13.2) on
that part, and 19 have a clock gate after the branch.

Stepping B's slice top
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - slack (ps)
     - path
     - branch point
     - after the branch, launch / capture (ps)
     - derate (ps)
     - CRPR (ps)
   * - 1.0
     - -27.4
     - input ``scan_in[14]`` to ``u_mesh.stage1_valid$_SDFF_PP0_``
     - ``clkbuf_leaf_2_mesh_clk/Y``
     - 0.8 / 1.7
     - 0.1
     - 0.0
   * - 1.0
     - -25.1
     - input ``mesh_in_data[281]`` to ``u_mesh.stage1_data[281]$_DFF_P_``
     - ``clkbuf_6_0__f_mesh_clk/Y``
     - 18.7 / 23.3
     - 2.1
     - 0.0
   * - 1.0
     - -25.1
     - input ``mesh_in_data[271]`` to ``u_mesh.stage1_data[271]$_DFF_P_``
     - ``clkbuf_6_0__f_mesh_clk/Y``
     - 18.7 / 23.3
     - 2.1
     - 0.0
   * - 1.0
     - -25.0
     - input ``mesh_in_data[267]`` to ``u_mesh.stage1_data[267]$_DFF_P_``
     - ``clkbuf_6_0__f_mesh_clk/Y``
     - 18.7 / 23.3
     - 2.1
     - 0.0
   * - 1.0
     - -25.0
     - input ``mesh_in_data[275]`` to ``u_mesh.stage1_data[275]$_DFF_P_``
     - ``clkbuf_6_0__f_mesh_clk/Y``
     - 18.7 / 23.3
     - 2.1
     - 0.0
   * - 1.1
     - -31.9
     - input ``scan_in[11]`` to ``u_core.u_io_ingress.beat_data[6]$_DFF_P_``
     - ``clkbuf_3_1_0_core_clk/Y``
     - 107.7 / 122.5
     - 11.5
     - 0.0
   * - 1.1
     - -23.3
     - input ``scan_in[14]`` to ``u_mesh.stage1_valid$_SDFF_PP0_``
     - ``clkbuf_0_mesh_clk/Y``
     - 118.0 / 134.6
     - 12.6
     - 0.0
   * - 1.1
     - -23.3
     - input ``mesh_in_data[288]`` to ``u_mesh.stage1_data[288]$_DFF_P_``
     - ``clkbuf_0_mesh_clk/Y``
     - 118.0 / 135.1
     - 12.6
     - 0.0
   * - 1.1
     - -23.2
     - input ``mesh_in_data[295]`` to ``u_mesh.stage1_data[295]$_DFF_P_``
     - ``clkbuf_0_mesh_clk/Y``
     - 118.0 / 135.1
     - 12.6
     - 0.0
   * - 1.1
     - -23.2
     - input ``io_in_data[104]`` to ``u_core.u_io_ingress.beat_data[104]$_DFF_P_``
     - ``clkbuf_3_1_0_core_clk/Y``
     - 107.7 / 124.6
     - 11.6
     - 0.0

In 1.0 the 20 worst run from -27.4 to -24.6 ps, all input port paths. They part at
``clkbuf_6_0__f_mesh_clk/Y`` (14) and ``clkbuf_leaf_2_mesh_clk/Y`` (6), with 13.3 ps of launch and
16.7 ps of capture clock after the branch on average and a derate of 0.1 to 2.1 ps (mean 1.5) on
that part, and none has a clock gate after the branch.

In 1.1 the 20 worst run from -31.9 to -22.9 ps, all input port paths. They part at
``clkbuf_0_mesh_clk/Y`` (17) and ``clkbuf_3_1_0_core_clk/Y`` (3), with 116.5 ps of launch and 133.3
ps of capture clock after the branch on average and a derate of 11.5 to 12.6 ps (mean 12.5) on that
part, and 19 have a clock gate after the branch.

Register-to-register endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register-to-register endpoints below the margin, means over those endpoints. "Within the derate"
counts the endpoints whose deficit is no larger than the derate on their non-common clock path:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - endpoints
     - after the branch, launch / capture (ps)
     - capture latency (ps)
     - derate (ps)
     - within the derate
     - gate after the branch
     - most common branch points
   * - lane
     - 1.0
     - 234
     - 48.7 / 59.7
     - 105.2
     - 5.41
     - 218 (93%)
     - 0
     - ``clkbuf_1_0_0_core_clk/Y`` 142, ``clkbuf_2_2_0_core_clk/Y`` 55
   * - lane
     - 1.1
     - 1337
     - 68.3 / 81.2
     - 127.2
     - 7.46
     - 1211 (91%)
     - 1337
     - ``clkbuf_leaf_0_core_clk/Y`` 1337
   * - MAC
     - 1.0
     - 342
     - 52.1 / 62.5
     - 127.6
     - 5.72
     - 315 (92%)
     - 0
     - ``clkbuf_1_0_0_core_clk/Y`` 97, ``clkbuf_2_1_0_core_clk/Y`` 91
   * - MAC
     - 1.1
     - 2057
     - 68.2 / 80.6
     - 154.0
     - 7.43
     - 1799 (87%)
     - 2032
     - ``clkbuf_leaf_1_core_clk/Y`` 493, ``clkbuf_2_0__f_core_clk/Y`` 469
   * - MAC, B
     - 1.0
     - 454
     - 64.0 / 75.9
     - 136.2
     - 6.98
     - 425 (94%)
     - 0
     - ``clkbuf_1_0_0_core_clk/Y`` 291, ``clkbuf_2_2_0_core_clk/Y`` 32
   * - MAC, B
     - 1.1
     - 2384
     - 71.4 / 84.6
     - 157.0
     - 7.78
     - 1969 (83%)
     - 2364
     - ``clkbuf_1_0__f_core_clk/Y`` 616, ``clkbuf_leaf_0_core_clk/Y`` 558
   * - slice top
     - 1.0
     - 958
     - 87.0 / 101.0
     - 203.3
     - 9.39
     - 859 (90%)
     - 0
     - ``clkbuf_1_0__f_core_clk/Y`` 236, ``clkbuf_3_1_0_core_clk/Y`` 221
   * - slice top
     - 1.1
     - 5394
     - 79.7 / 93.9
     - 219.3
     - 8.67
     - 4296 (80%)
     - 5267
     - ``clkbuf_3_0_0_core_clk/Y`` 1932, ``clkbuf_leaf_5_core_clk/Y`` 752
   * - slice top, B
     - 1.0
     - 899
     - 81.9 / 95.4
     - 208.1
     - 8.85
     - 850 (95%)
     - 0
     - ``clkbuf_1_0_0_core_clk/Y`` 187, ``clkbuf_4_0_0_mesh_clk/Y`` 95
   * - slice top, B
     - 1.1
     - 5617
     - 94.2 / 109.3
     - 227.6
     - 10.16
     - 4839 (86%)
     - 5386
     - ``clkbuf_2_1__f_core_clk/Y`` 1112, ``clkbuf_4_4__f_core_clk/Y`` 837

In both releases these register endpoints are scan inputs, all but 105 in 1.1's lane and all but at
most 4 on every other level. In 1.1, 96 to 100% of them have a clock gate after the branch on one
side or both, and in the lane every one parts at ``clkbuf_leaf_0_core_clk/Y``, the buffer that
drives the gates.

Clock gates
-----------

``LEVEL-clock-gates`` runs ``flow/clock/gates.tcl`` on 1.1's final databases with extracted
parasitics. From each gate's output it follows the clock through buffers and inverters to the
register and macro clock pins, takes the box of the registers, and reads the late rising arrival at
the slow corner of the gate's clock pin and of every sink. Each clock port gets the same count for
the sinks that its tree reaches before any gate. Release 1.0 has no clock gate (no ICG cell in any
of its final DEFs), so the table is for 1.1 alone. The slice top's table counts the top's gates. The
partitions' clock pins are the slice's macro pins before any gate (5 on ``core_clk``).

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - registers + macro pins behind gates
     - registers + macro pins before any gate
     - fanout min / median / max
     - gate clock pin, mean (ps)
     - sinks, mean (ps)
     - after the gate, mean (range) (ps)
   * - lane
     - 10
     - 4168 + 0
     - 14 + 2
     - 140 / 398 / 510
     - 83.8
     - 209.5
     - 125.7 (105.6 to 131.4)
   * - MAC
     - 32
     - 6254 + 8
     - 183 + 0
     - 1 / 130 / 1028
     - 150.4
     - 249.9
     - 99.5 (65.5 to 140.2)
   * - MAC, stepping B
     - 34
     - 7472 + 8
     - 184 + 0
     - 1 / 141 / 1028
     - 150.8
     - 255.1
     - 104.2 (66.9 to 142.1)
   * - slice top
     - 131
     - 10094 + 8
     - 1786 + 5
     - 2 / 27 / 745
     - 277.5
     - 357.6
     - 80.1 (44.1 to 225.1)
   * - slice top, stepping B
     - 131
     - 10094 + 8
     - 1786 + 5
     - 2 / 27 / 745
     - 292.7
     - 375.4
     - 82.7 (44.2 to 164.7)

The ten largest gates of each level, with the box of their registers and the arrivals at the slow
corner:

Lane, ten largest gates
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate (``...u_icg``)
     - registers
     - box (um)
     - gate clock pin (ps)
     - registers min / mean / max (ps)
   * - ``g_unit[0].u_unit.u_one_gate``
     - 510
     - 102.7 x 60.5
     - 77.2
     - 205.2 / 208.5 / 214.4
   * - ``g_unit[1].u_unit.u_one_gate``
     - 510
     - 100.9 x 64.8
     - 77.5
     - 204.0 / 208.8 / 213.8
   * - ``g_unit[2].u_unit.u_one_gate``
     - 510
     - 79.0 x 64.5
     - 78.5
     - 206.6 / 209.1 / 213.6
   * - ``g_unit[3].u_unit.u_one_gate``
     - 510
     - 75.4 x 54.3
     - 78.7
     - 206.3 / 208.7 / 210.7
   * - ``g_unit[0].u_unit.u_out_gate``
     - 398
     - 99.7 x 54.8
     - 77.1
     - 205.9 / 208.4 / 213.6
   * - ``g_unit[1].u_unit.u_out_gate``
     - 398
     - 81.1 x 63.7
     - 78.4
     - 205.6 / 208.2 / 215.8
   * - ``g_unit[2].u_unit.u_out_gate``
     - 398
     - 76.8 x 59.7
     - 78.1
     - 205.2 / 208.0 / 214.6
   * - ``g_unit[3].u_unit.u_out_gate``
     - 398
     - 98.0 x 41.0
     - 79.3
     - 204.8 / 207.9 / 213.3
   * - ``u_held_gate``
     - 396
     - 72.1 x 33.2
     - 105.7
     - 212.2 / 214.3 / 216.3
   * - ``g_unit[1].u_unit.g_exit.u_done_gate``
     - 140
     - 63.4 x 54.5
     - 107.9
     - 210.8 / 213.4 / 214.6

MAC partition, ten largest gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate (``...u_icg``)
     - registers
     - box (um)
     - gate clock pin (ps)
     - registers min / mean / max (ps)
   * - ``u_fold.u_engine.u_operand_gate``
     - 1028
     - 93.3 x 66.7
     - 116.9
     - 244.5 / 249.1 / 253.1
   * - ``u_fold.u_engine.u_partial_gate``
     - 640
     - 97.3 x 123.4
     - 108.0
     - 243.4 / 248.2 / 252.9
   * - ``u_control.u_load_request_gate``
     - 358
     - 42.1 x 48.3
     - 147.9
     - 252.2 / 255.3 / 257.9
   * - ``u_control.u_io_context_gate``
     - 297
     - 29.1 x 39.1
     - 151.7
     - 252.0 / 254.0 / 256.1
   * - ``u_control.u_cm_context_gate``
     - 288
     - 15.3 x 33.5
     - 149.9
     - 249.5 / 251.4 / 254.3
   * - ``u_fold.u_current_gate``
     - 262
     - 99.0 x 61.3
     - 119.7
     - 245.3 / 248.4 / 252.4
   * - ``u_fold.u_io_context_gate``
     - 262
     - 92.6 x 58.9
     - 119.6
     - 245.6 / 250.8 / 253.8
   * - ``u_fold.u_next_gate``
     - 262
     - 94.4 x 61.6
     - 119.8
     - 243.1 / 248.2 / 252.6
   * - ``u_fold.u_cm_stream.u_ghash_gate``
     - 256
     - 33.3 x 47.2
     - 148.2
     - 249.1 / 251.3 / 253.6
   * - ``u_fold.u_io_stream.u_ghash_gate``
     - 256
     - 32.6 x 43.2
     - 150.3
     - 249.2 / 254.8 / 257.7

Stepping B's MAC partition, ten largest gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate (``...u_icg``)
     - registers
     - box (um)
     - gate clock pin (ps)
     - registers min / mean / max (ps)
   * - ``u_fold.u_engine.u_operand_gate``
     - 1028
     - 66.8 x 84.5
     - 112.4
     - 248.6 / 252.8 / 255.5
   * - ``u_fold.u_io_engine.u_operand_gate``
     - 644
     - 57.9 x 98.5
     - 119.5
     - 253.4 / 256.7 / 260.7
   * - ``u_fold.u_engine.u_partial_gate``
     - 640
     - 86.8 x 130.7
     - 112.0
     - 248.2 / 253.2 / 258.6
   * - ``u_fold.u_io_engine.u_partial_gate``
     - 574
     - 60.7 x 126.1
     - 119.4
     - 251.4 / 256.4 / 262.9
   * - ``u_control.u_load_request_gate``
     - 358
     - 71.7 x 38.1
     - 144.4
     - 252.1 / 254.4 / 255.6
   * - ``u_control.u_io_context_gate``
     - 297
     - 16.6 x 67.8
     - 156.6
     - 260.3 / 263.8 / 267.9
   * - ``u_control.u_cm_context_gate``
     - 288
     - 9.6 x 52.6
     - 148.3
     - 250.1 / 251.7 / 253.7
   * - ``u_fold.u_current_gate``
     - 262
     - 91.6 x 74.5
     - 111.9
     - 249.0 / 254.0 / 258.6
   * - ``u_fold.u_io_context_gate``
     - 262
     - 95.1 x 73.4
     - 118.9
     - 248.7 / 252.5 / 254.5
   * - ``u_fold.u_next_gate``
     - 262
     - 92.9 x 75.1
     - 118.9
     - 246.8 / 251.8 / 254.2

Slice top, ten largest gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate (``...u_icg``)
     - registers
     - box (um)
     - gate clock pin (ps)
     - registers min / mean / max (ps)
   * - ``u_regs.u_core_regs.u_gate_write``
     - 745
     - 28.2 x 144.7
     - 220.8
     - 348.6 / 350.7 / 352.7
   * - ``u_mesh.u_stage1_gate``
     - 576
     - 30.6 x 24.3
     - 153.4
     - 263.3 / 265.8 / 267.9
   * - ``u_core.u_issue.u_gate_io_key``
     - 352
     - 10.7 x 107.5
     - 248.1
     - 364.4 / 367.1 / 373.2
   * - ``u_core.u_egress.u_gate_out``
     - 267
     - 67.2 x 56.7
     - 237.7
     - 351.4 / 354.6 / 357.9
   * - ``u_core.u_egress.u_gate_skid``
     - 267
     - 63.1 x 53.7
     - 237.4
     - 348.6 / 352.2 / 355.0
   * - ``u_core.u_io_ingress.u_gate_beat``
     - 265
     - 36.1 x 133.1
     - 237.6
     - 352.5 / 357.2 / 360.9
   * - ``u_core.u_issue.u_gate_hash_key``
     - 256
     - 13.1 x 30.2
     - 270.1
     - 361.8 / 363.6 / 365.0
   * - ``u_core.u_io_path.u_stage.g_entry[0].u_gate_entry``
     - 144
     - 39.9 x 36.7
     - 269.4
     - 361.8 / 363.8 / 365.5
   * - ``u_core.u_io_path.u_stage.g_entry[1].u_gate_entry``
     - 144
     - 40.3 x 36.5
     - 269.5
     - 360.1 / 361.9 / 363.4
   * - ``u_core.u_io_path.u_gate_fold``
     - 141
     - 62.1 x 24.6
     - 262.8
     - 356.1 / 358.0 / 359.5

Stepping B's slice top, ten largest gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate (``...u_icg``)
     - registers
     - box (um)
     - gate clock pin (ps)
     - registers min / mean / max (ps)
   * - ``u_regs.u_core_regs.u_gate_write``
     - 745
     - 28.2 x 43.2
     - 250.3
     - 368.9 / 370.6 / 372.1
   * - ``u_mesh.u_stage1_gate``
     - 576
     - 30.6 x 24.3
     - 139.6
     - 252.8 / 254.3 / 256.0
   * - ``u_core.u_issue.u_gate_io_key``
     - 352
     - 13.3 x 107.7
     - 247.9
     - 382.9 / 387.6 / 390.9
   * - ``u_core.u_egress.u_gate_out``
     - 267
     - 58.2 x 39.7
     - 252.1
     - 367.0 / 368.8 / 371.2
   * - ``u_core.u_egress.u_gate_skid``
     - 267
     - 56.7 x 36.5
     - 254.1
     - 367.2 / 368.5 / 370.0
   * - ``u_core.u_io_ingress.u_gate_beat``
     - 265
     - 67.3 x 73.4
     - 244.3
     - 366.1 / 369.0 / 371.6
   * - ``u_core.u_issue.u_gate_hash_key``
     - 256
     - 13.8 x 44.8
     - 268.9
     - 377.6 / 379.0 / 382.2
   * - ``u_core.u_io_path.u_stage.g_entry[0].u_gate_entry``
     - 144
     - 66.7 x 15.7
     - 274.9
     - 370.9 / 373.2 / 374.9
   * - ``u_core.u_io_path.u_stage.g_entry[1].u_gate_entry``
     - 144
     - 67.5 x 14.8
     - 273.6
     - 370.8 / 372.8 / 375.3
   * - ``u_core.u_io_path.u_gate_fold``
     - 141
     - 68.4 x 13.5
     - 278.3
     - 368.9 / 371.2 / 373.9

Cause
-----

On the unrepaired trees of both releases, the register-to-register endpoints below the margin are
scan inputs, and most of them would reach the margin without the derate on their non-common clock
path (90 to 95% in 1.0, 80 to 91% in 1.1). Release 1.1 has five to six times as many of them as 1.0
on every level. Their clocks part above the gates: after the branch the lane's register paths have
68 and 81 ps of clock delay in 1.1 against 49 and 60 ps in 1.0, and the derate on that part grows
from 5.4 to 7.5 ps. At the slow corner the lane's gates see the clock at 84 ps of the 210 ps at
their registers, the MAC partition's at 150 of 250 ps, and the slice top's at 278 of 358 ps. Nearly
every register sits behind a gate (4,168 of 4,182 in the lane), so a scan hop whose two registers
sit behind different gates has its clocks part above both gates. After repair, the chains that end
at scan inputs account for most of the additional hold buffers on every level. The input port paths
give the worst slack on every level and the largest summed deficit on every level but 1.1's slice
tops, and in 1.1 their clocks part above a gate as well.

What was not run or not checked
-------------------------------

- The unrepaired trees lack flow/cts.tcl's port buffers, so the input paths are timed without them.
- The derate share assumes the flat 0.95 and 1.05 of the constraints on every clock path cell and
  wire; the macros' 0.90 and 1.10 apply to their own cell delays, which no clock path contains.
- The gate table reads arrivals on the final layouts, after hold repair, and the hold paths read the
  unrepaired trees with estimated parasitics; the two are not at the same stage.
- A hold buffer chain's end is told by the pin (``SI`` for a scan input) and by the cell's name
  (``DFF``, ``SDF``, ``DHL`` and ``DLL`` for a register, ``ICG`` for a clock gate); no chain ended at
  a clock gate.
- Each script was seen to fail (exit 1, or the flow's make error for the Tcl scripts) once on a bad
  input: ``hold_buffers.py`` on a final DEF cut at 2 MB (no whole COMPONENTS section) and on a power
  table of 1,000 rows (instances missing), ``hold_paths.py`` on a report cut inside a path, on a
  misspelt ``library hold time`` line, on an empty report and on 1,000 paths of a group that ends
  below the margin, ``gates.py`` on a table with an unread value, ``gates.tcl`` on a database cut at
  1 MB, ``hold_paths.tcl`` on a missing database and ``tree_only.tcl`` on a missing constraints file.
