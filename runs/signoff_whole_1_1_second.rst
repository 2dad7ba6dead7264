Second whole sign-off of release 1.1
====================================

Every level of both steppings was rebuilt from a clean clone of b321abb, with an empty build folder and
an empty HOME, and signed off in one run::

  make signoff SIGNOFF_LOCK=/var/cache/khatanga/signoff.lock THREADS=8 CPUS=0-7 \
      SIGNOFF_THREADS=8 CHECK_THREADS=4 CHECK_CPUS=10-13

The clone stood beside the locked files, so the command's ``lock`` check ran at every level, with
``--record`` as in the first run.

The design is that of aeb7712, judged in the first whole run of release 1.1 (runs/signoff_whole_1_1.rst).
The commits since then correct stepping B's static fold_conflict crossing entry (c0c1d07), add the
slices' extra bench to both slice configurations (f2af790; doc/verification.rst, Extra bench), and
change documents and the pending list. Every final DEF, netlist and flow timing report of this run equals
the first run's byte for byte. The GDS files have the same sizes and differ only in date fields: read
record by record, the lane's and the MAC partition's differ in their library record and in 92 and 183
structure records, all of them dates. Every recorded figure but the bench's wall time equals the first
run's, and runs/signoff.csv did not change.

The run did not meet its aim. The slice's mutant check now catches 26 of 30, but signoff/pending still
listed the old miss, and the command fails a pending row under which nothing fails. Stepping B's slice
would have failed the same way, so we stopped its run after 69 s. We removed both rows (7398be9), and
then ran stepping B's slice alone and stepping A's mutant check alone at that commit (below).

Results of the make run
-----------------------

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
     - 838
   * - ``mac``
     - SIGNOFF PASS, 28 checks
     - +22.4
     - +8.7
     - 33.63
     - 0.24%, 0.16%
     - 1,374
   * - ``mac_b``
     - SIGNOFF PASS, 29 checks
     - +29.3
     - +8.5
     - 32.51
     - 0.18%, 0.17%
     - 1,651
   * - ``slice``
     - SIGNOFF FAIL, 27 checks pass; ``ir`` open; ``mutants`` failed on the stale pending row alone
     - +12.8
     - +8.3
     - 182.24
     - 2.37%, 2.48% in the command's model
     - 4,420
   * - ``slice_b``
     - stopped after 69 s
     -
     -
     -
     -
     - 69

The run names are those of runs/runs.rst: lane 13, mac 12, mac_b 6 and slice 25. Excerpt of the slice's
report::

  PASS  slack        39 of 39 items passed, 774 s
  PASS  coverage     4 of 4 items passed, 941 s
  PASS  power        5 of 5 items passed, 1178 s
  OPEN  ir           0 of 2 items passed, 1712 s
          fail drop/VDD: 2.3691 % (at most 2), 16.6 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 2.4754 % (at most 2), 17.3 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  gatesim      24 of 24 items passed, 2086 s
  FAIL  mutants      2 of 3 items passed, 3190 s
          fail pending/all: nothing fails under the pending row slice:mutants:all: remove the row
  PASS  drc          3 of 3 items passed, 4407 s
  SIGNOFF FAIL slice (not signed off): 27 passed; failed: mutants; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant items: ``all`` passes at 26 of 30 (86.7%, at least 85), with 1 proved equivalent and 1 set
aside; ``control`` passes at 19 of 20. The extra bench's apbhold run catches mutant 19, the APB bridge's
start outside IDLE (``BENCH ERROR cycle 2518: unstable write to 024 ended with pslverr``). Mutants 0, 5,
20 and 24 survive, as doc/verification.rst describes. The ``ir`` items are the ``tool:`` rows, tried
again with command version 1.6d: the same 2.37% and 2.48%.

The project's own checks of stepping A passed with the first run's figures (``make slice-ir`` 1.03% VDD
and 1.14% VSS, ``make power-logic`` 95.86 mW, flat timing +13.3 ps and +7.7 ps, the four-state check of
203 gates, scan shift and SLVT at every level of stepping A and at stepping B's slice). Stepping B's
IR, logic power and flat timing failed at once in the make run, since they read the stopped run's
folder; they ran again after the run below.

build/signoff/summary.txt of the make run::

  PASS lane-build 87 s
  PASS mac-build 154 s
  PASS slice-build 378 s
  PASS slice-sources 7 s
  PASS mac_b-build 186 s
  PASS slice_b-build 417 s
  PASS slice_b-sources 9 s
  PASS slice_b-own 302 s
  PASS signoff-lane 838 s
  PASS lane-own 51 s
  PASS signoff-mac 1374 s
  PASS mac-own 72 s
  PASS signoff-mac_b 1651 s
  FAIL signoff-slice 4420 s
  FAIL signoff-slice_b 69 s
  FAIL slice_b-ir 1 s
  FAIL power-logic-b 0 s
  FAIL flat-timing-b 0 s
  PASS slice-own 251 s
  PASS slice-ir 171 s
  PASS power-logic 0 s
  PASS flat-timing 42 s
  PASS xcheck 0 s

After the make run, at 7398be9
------------------------------

Stepping B's slice alone, in the make run's checkout brought to 7398be9 and on its build, as the make
run's step runs it::

  flock /var/cache/khatanga/signoff.lock signoff run signoff/slice_b.toml -j 8 --record

  OPEN  ir           0 of 2 items passed, 2152 s
          fail drop/VDD: 2.3691 % (at most 2), 16.6 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 2.4753 % (at most 2), 17.3 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 4197 s
  PASS  drc          3 of 3 items passed, 5797 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN slice_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

It took 5,814 s beside a CI run. Setup +30.0 ps at SS, hold +9.5 ps at FF, 184.24 mW, as in the first
run. Its mutant items: ``all`` 26 of 30 with mutant 20, the bridge's, caught by apbhold, and ``control``
19 of 20. The crossings check passed all its items with the entry of c0c1d07. The ``ir`` items are the
``tool:`` rows, at the same 2.37% and 2.48%.

Stepping B's own checks then ran on that folder, as the make run's steps run them
(``make THREADS=8 CPUS=0-7 CHECK_STAGE=final slice_b-ir``, ``power-logic-b`` and ``flat-timing FLAT=build/flat_b
FLAT_MAC_OUT=build/signoff/mac_b FLAT_SLICE_OUT=build/signoff/slice_b``): all three passed, and their
reports equal the first run's byte for byte (0.83% VDD and 0.78% VSS, 97.35 mW, +10.9 ps setup and
+7.7 ps hold in flat timing).

Stepping A's mutant check alone, in a checkout of 7398be9, with the sign-off command's own folder::

  signoff run signoff/slice.toml --only mutants -j 6 --out /var/cache/khatanga/mut12/slice

  PASS  mutants      2 of 2 items passed, 643 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
  SIGNOFF PARTIAL slice (not signed off): 1 passed; not run: ...

Its items: ``all`` 26 of 30 (86.7%, at least 85), ``control`` 19 of 20, the same survivors as in the make
run, and no pending row left under it. The rest of the slice's checks were not run again at 7398be9;
their inputs are those of the make run but for the pending list.
