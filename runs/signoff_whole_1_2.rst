Whole sign-off of release 1.2
=============================

Every level of both steppings was rebuilt from a clean clone of 72a7174, with an empty build folder and
an empty HOME, and signed off in one run::

  make signoff SIGNOFF_LOCK=/var/cache/khatanga/signoff.lock THREADS=8 CPUS=0-7 \
      SIGNOFF_THREADS=8 CHECK_THREADS=4 CHECK_CPUS=10-13

The clone stood beside the locked files, so the command's ``lock`` check ran at every level, with
``--record``. Beside it ran, on CPUs 8 to 14, the slice trial of the mesh gate (slice 30, whose sign-off
runs were partial), the pictures of the lane and both MAC partitions, and a run of ``.ci/run`` on a
clean clone of 0498544 on single CPUs 8, 9, 13 and 14, which passed all 40 steps in 45 minutes.

The run names are those of runs/runs.rst: lane 17, mac 16, mac_b 10, slice 31 and slice_b 11. Their
final DEFs equal those of the trial builds lane 16, mac 15, mac_b 9 and slice_b 10 byte for byte. Slice
29's database had been replaced by slice 30 before it could be compared; its hold buffers, slack and
overflow in the flow's reports equal slice 31's.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
     - IR drop, VDD and VSS
     - time (s)
   * - ``lane``
     - SIGNOFF PASS, 28 checks
     - +49.2
     - +10.3
     - 25.57
     - 0.37%, 0.34%
     - 595
   * - ``mac``
     - SIGNOFF PASS, 28 checks
     - +34.0
     - +9.8
     - 33.26
     - 0.23%, 0.16%
     - 932
   * - ``mac_b``
     - SIGNOFF PASS, 29 checks
     - +15.2
     - +9.5
     - 32.33
     - 0.18%, 0.17%
     - 1,041
   * - ``slice``
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open on its ``tool:`` rows
     - +26.2
     - +9.6
     - 180.23
     - 2.36%, 2.46% in the command's model
     - 3,178
   * - ``slice_b``
     - SIGNOFF OPEN, 29 checks pass, ``ir`` open on its ``tool:`` rows
     - +23.7
     - +8.5
     - 181.37
     - 2.36%, 2.46% in the command's model
     - 2,970

Excerpt of stepping A's slice report::

  PASS  crossings    8 of 8 items passed, 83 s
  PASS  slack        39 of 39 items passed, 181 s
  PASS  coverage     4 of 4 items passed, 611 s
  PASS  power        5 of 5 items passed, 899 s
  PASS  clocks       22 of 22 items passed, 1134 s
  PASS  gatesim      24 of 24 items passed, 1491 s
  OPEN  ir           0 of 2 items passed, 1530 s
          fail drop/VDD: 2.3571 % (at most 2), 16.5 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 2.4629 % (at most 2), 17.2 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 2416 s
  PASS  drc          3 of 3 items passed, 3170 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ``ir`` items are the ``tool:`` rows, tried again with command version 1.6d: the command still hangs
lane 3's whole current on its centre column. The mutant items are those of release 1.1, as the RTL is:
``all`` at 26 of 30 (86.7%, at least 85) with survivors 0, 5, 20 and 24, and ``control`` at 19 of 20
with survivor 107. The command notes that the design's own bench alone catches 83.3%, which is what
binds at a release.

Excerpt of stepping B's slice report::

  PASS  slack        39 of 39 items passed, 177 s
  PASS  crossings    9 of 9 items passed, 279 s
  PASS  power        5 of 5 items passed, 767 s
  PASS  coverage     4 of 4 items passed, 879 s
  OPEN  ir           0 of 2 items passed, 1052 s
          fail drop/VDD: 2.3571 % (at most 2), 16.5 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 2.4629 % (at most 2), 17.2 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  gatesim      24 of 24 items passed, 1281 s
  PASS  mutants      2 of 2 items passed, 2398 s
  PASS  drc          3 of 3 items passed, 2960 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN slice_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its mutant items: ``all`` 26 of 30 and ``control`` 19 of 20, with survivors 0, 5, 21 and 25 of ``all``
(stepping B's numbers for stepping A's 0, 5, 20 and 24) and 107 of ``control``. Its power goal (at most
303.8 mW) passes at 181.37 mW, and stepping A's (at most 295.5 mW) at 180.23 mW. The bench gives 995
output beats per 1000 cycles, no io cycle lost to folding and no fold conflict.

The worst setup paths: stepping A's slice from lane 0's ``read_ready`` into
``u_core.u_io_fetch.data_avail[5]`` at +26.2 ps (release 1.1's ran from the MAC partition's
``cm_iss_valid`` into ``u_core.u_issue``, at +12.8 ps); stepping B's slice from stepping B's MAC
partition's ``cm_iss_valid`` into ``u_core.u_issue.lane_entry_addr[0]`` at +23.7 ps; stepping B's MAC
partition from the key store's ``rd_out[185]`` into ``u_control.load_state[2]`` at +15.2 ps. The worst
hold paths are scan hops at every level. Excerpt of stepping A's slice setup report at SS (ns)::

  Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_core.u_io_fetch.data_avail[5]$_SDFF_PP0_
                      0.0266    0.0057    0.2708 ^ u_lane0/core_clk (ide_lane)
       1    6.0040    0.0450    0.3760    0.6468 ^ u_lane0/read_ready (ide_lane)
                      0.0118    0.0001    1.1004 ^ u_core.u_io_fetch.data_avail[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                      0.0215    0.0002    1.1478 ^ u_core.u_io_fetch.data_avail[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.0223    1.1255   clock uncertainty
                                0.0238    1.1493   clock reconvergence pessimism
                               -0.0227    1.1266   library setup time
                                          0.0262   slack (MET)

Clock figures
-------------

From the clocks and slack checks at SS:

* ``core_clk``: port registers within 11.2 ps of their mean of 435.6 ps at the slice (at most 37.0 ps),
  6.1 ps at the lane, 7.1 ps at the MAC partition and 8.0 ps at stepping B's; the slowest clock pin at
  TT 53.8 ps at the lane, 30.6 ps at the MAC partition, 30.0 ps at stepping B's and 25.7 ps at the
  slice (at most 60 ps).
* ``mesh_clk``: all 1,155 port registers, both mesh stages among them, within 4.4 ps of their mean of
  255.6 ps at the slice (at most 33.3 ps), so stage 1's and stage 2's arrivals lie within 10 ps of each
  other. Its worst setup path, +56.3 ps, runs from ``mesh_in_valid`` into the enable of a stage 1 gate
  copy.
* Stepping B's slice: ``core_clk`` port registers within 8.8 ps of their mean, ``mesh_clk``'s within
  2.9 ps, clock slew 30.2 ps at TT; ``mesh_clk`` setup +66.9 ps.

Project checks
--------------

Every project check in the run passed:

* scan shift through every chain at the lane, the MAC partition and both slices, the slices' chains
  running through their partitions' netlists (stepping B's MAC partition inside stepping B's slice);
* SLVT share: lane 0.2%, MAC partition 1.2% (stepping B 1.1%), slice top 21.0% and 7.4% with its
  partitions (stepping B 23.2% and 7.3%), at most 32%;
* ``make slice-ir``: 0.83% VDD and 0.84% VSS; ``make slice_b-ir``: 0.89% VDD and 1.00% VSS (at most 2%);
* ``make power-logic``: 93.84 mW over the whole slice (at most 159.5); ``make power-logic-b``: 94.47 mW
  (at most 167.3);
* flat timing: +25.6 ps setup and +8.6 ps hold in stepping A, +14.8 ps and +8.5 ps in stepping B;
* the four-state reset check of 203 clock gates;
* each level's frozen outline, the routed-layout checks and the slices' feed points.

build/signoff/summary.txt of the run::

  PASS lane-build 62 s
  PASS mac-build 97 s
  PASS slice-build 261 s
  PASS slice-sources 5 s
  PASS mac_b-build 141 s
  PASS slice_b-build 238 s
  PASS slice_b-sources 6 s
  PASS slice_b-own 201 s
  PASS signoff-lane 595 s
  PASS lane-own 34 s
  PASS signoff-mac 932 s
  PASS mac-own 41 s
  PASS signoff-mac_b 1041 s
  PASS signoff-slice 3178 s
  PASS slice-own 163 s
  PASS slice-ir 97 s
  PASS power-logic 0 s
  PASS flat-timing 22 s
  PASS xcheck 1 s
  PASS signoff-slice_b 2970 s
  PASS slice_b-ir 97 s
  PASS power-logic-b 0 s
  PASS flat-timing-b 25 s

The run took 2 hours 44 minutes, from 15:10 to 17:54.

Hand-off
--------

``make handoff THREADS=8 CPUS=0-7`` and ``make handoff-check`` then ran in the same checkout, on the run's
folders, after ``runs/signoff.csv`` was set back to the commit's, and took 2 min 44 s and 1 min 1 s.
Each manifest names 72a7174 (clean) and marks the lane's and the MAC partitions' views signed off, and
the slices' not, since their runs read SIGNOFF OPEN (``checks not passed: ir open``). The check passed in
both steppings: each written SDC reads back with the flow's slack in both modes at every level, and the
slowest port arc of each slice's slow view lies within 10 ps of the flat timing (stepping A
``apb_clk`` to ``apb_prdata[1]``, 6.44 ps short; stepping B to ``apb_prdata[29]``, 6.71 ps short).

Pictures
--------

runs/pictures/``LEVEL_final.png`` were drawn from this run's final DEFs with ``flow/picture.tcl`` (the
slices with ``flow/slice/picture.tcl``), with the picture targets' settings, and replace release 1.1's.

Not run
-------

* ``--release``: at a release the command counts only the locked main bench for the slices' mutants
  (83.3%), under the bar of 85%.
* The mesh gate setting of slice 30 and any stepping B build with it.
