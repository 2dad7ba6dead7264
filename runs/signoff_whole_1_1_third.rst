Third whole sign-off of release 1.1
===================================

Every level of both steppings was rebuilt from a clean clone of 31650d9, with an empty build folder and
an empty HOME, and signed off in one run::

  make signoff SIGNOFF_LOCK=/var/cache/khatanga/signoff.lock THREADS=8 CPUS=0-7 \
      SIGNOFF_THREADS=8 CHECK_THREADS=4 CHECK_CPUS=10-13

The clone stood beside the locked files, so the command's ``lock`` check ran at every level, with
``--record`` as in the earlier runs. Nothing else ran on the machine meanwhile.

The design is that of aeb7712. Since the second whole run (b321abb, runs/signoff_whole_1_1_second.rst)
the commits have removed the slices' stale mutant rows from signoff/pending (7398be9) and changed
documents only. Every final DEF, netlist and flow timing report of this run equals the second run's byte
for byte; of the 420 text files under the build folder outside the sign-off runs, only the synthesis
runs' CPU time and memory and the recorded commit differ. Every recorded figure but the bench's wall
time equals the second run's, and runs/signoff.csv did not change.

This is the run that the release asks for: one ``make signoff`` at one commit, in which the lane and
both MAC partitions give SIGNOFF PASS and both slices SIGNOFF OPEN with the ``tool:`` rows of the IR
item as their only open items.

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
     - +46.3
     - +7.7
     - 25.70
     - 0.29%, 0.31%
     - 906
   * - ``mac``
     - SIGNOFF PASS, 28 checks
     - +22.4
     - +8.7
     - 33.63
     - 0.24%, 0.16%
     - 1,466
   * - ``mac_b``
     - SIGNOFF PASS, 29 checks
     - +29.3
     - +8.5
     - 32.51
     - 0.18%, 0.17%
     - 1,793
   * - ``slice``
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open on its ``tool:`` rows
     - +12.8
     - +8.3
     - 182.24
     - 2.37%, 2.48% in the command's model
     - 5,168
   * - ``slice_b``
     - SIGNOFF OPEN, 29 checks pass, ``ir`` open on its ``tool:`` rows
     - +30.0
     - +9.5
     - 184.24
     - 2.37%, 2.48% in the command's model
     - 4,744

The run names are those of runs/runs.rst: lane 14, mac 13, mac_b 7, slice 26 and slice_b 8. Excerpt of
stepping A's slice report::

  PASS  crossings    8 of 8 items passed, 175 s
  PASS  slack        39 of 39 items passed, 883 s
  PASS  coverage     4 of 4 items passed, 1078 s
  PASS  power        5 of 5 items passed, 1547 s
  PASS  gatesim      24 of 24 items passed, 2112 s
  OPEN  ir           0 of 2 items passed, 2323 s
          fail drop/VDD: 2.3691 % (at most 2), 16.6 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 2.4754 % (at most 2), 17.3 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 3975 s
  PASS  drc          3 of 3 items passed, 5154 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant items: ``all`` passes at 26 of 30 (86.7%, at least 85), with 1 proved equivalent and 1 set
aside, and ``control`` at 19 of 20 (95%, at least 70). The survivors are mutants 0, 5, 20 and 24 of
``all`` and 107 of ``control``, as doc/verification.rst describes. The command notes that the design's
own bench alone catches 83.3% and 95%, which is what binds at a release. The ``ir`` items are the
``tool:`` rows, tried again with command version 1.6d: the same 2.37% and 2.48% at lane 3's centre.

Excerpt of stepping B's slice report::

  PASS  crossings    9 of 9 items passed, 481 s
  PASS  slack        39 of 39 items passed, 523 s
  PASS  coverage     4 of 4 items passed, 1279 s
  PASS  power        5 of 5 items passed, 1589 s
  PASS  gatesim      24 of 24 items passed, 2050 s
  OPEN  ir           0 of 2 items passed, 2312 s
          fail drop/VDD: 2.3691 % (at most 2), 16.6 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 2.4753 % (at most 2), 17.3 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 3634 s
  PASS  drc          3 of 3 items passed, 4729 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN slice_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its mutant items: ``all`` 26 of 30 (86.7%) and ``control`` 19 of 20, with the extra bench's apbhold run
catching mutant 20, the APB bridge's, and survivors 0, 5, 21 and 25 of ``all`` (stepping B's numbers for
stepping A's 0, 5, 20 and 24) and 107 of ``control``. The crossings check passed all nine items, with
the fold_conflict entry of c0c1d07. Its power goal (at most 303.8 mW) passes at 184.24 mW, and stepping
A's (at most 295.5 mW) at 182.24 mW.

Every project check in the run passed, with the figures of the first two runs (their reports equal
the second run's but for run times):

* scan shift and SLVT share at the lane, the MAC partition and both slices, the slices' chains running
  through their partitions' netlists (stepping B's MAC partition inside stepping B's slice); SLVT at
  stepping B's slice 17.9% of the top's cells and 6.0% with its partitions, at most 32%;
* ``make slice-ir``: 1.03% VDD and 1.14% VSS; ``make slice_b-ir``: 0.83% VDD and 0.78% VSS;
* ``make power-logic``: 95.86 mW over the whole slice (at most 159.5); ``make power-logic-b``: 97.35 mW
  (at most 167.3);
* flat timing: +13.3 ps setup and +7.7 ps hold in stepping A, +10.9 ps and +7.7 ps in stepping B;
* the four-state reset check of 203 clock gates;
* each level's frozen outline, the routed-layout checks and the slices' feed points.

build/signoff/summary.txt of the run::

  PASS lane-build 102 s
  PASS mac-build 164 s
  PASS slice-build 425 s
  PASS slice-sources 7 s
  PASS mac_b-build 202 s
  PASS slice_b-build 507 s
  PASS slice_b-sources 11 s
  PASS slice_b-own 317 s
  PASS signoff-lane 906 s
  PASS lane-own 54 s
  PASS signoff-mac 1466 s
  PASS mac-own 72 s
  PASS signoff-mac_b 1793 s
  PASS signoff-slice 5168 s
  PASS slice-own 283 s
  PASS slice-ir 195 s
  PASS power-logic 1 s
  PASS flat-timing 44 s
  PASS xcheck 1 s
  PASS signoff-slice_b 4744 s
  PASS slice_b-ir 161 s
  PASS power-logic-b 1 s
  PASS flat-timing-b 43 s

Hand-off
--------

``make handoff THREADS=8 CPUS=0-7`` then ran in the same checkout, on the run's folders, and took
4 min 47 s. Its check passed in both steppings: each written SDC reads back with the flow's slack in
both modes at every level, and the slowest port arc of each slice's slow view lies within 10 ps of the
flat timing (stepping A ``apb_clk`` to ``apb_prdata[3]``, 6.15 ps short; stepping B to
``apb_prdata[29]``, 5.91 ps short), as after the first run. Each manifest names 31650d9 (clean) and
marks the lane's and the MAC partitions' views signed off, and the slices' not, since their runs read
SIGNOFF OPEN (``checks not passed: ir open``).

Pictures
--------

The final DEFs equal those of the first and second runs, so the pictures in runs/pictures
(``LEVEL_final.png``), written from the first run's final DEFs, show this run's layouts too; they were not
drawn again.
