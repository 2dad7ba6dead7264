Whole sign-off of release 1.3
=============================

Release 1.3 is the design at bef56a7: the MAC partition's eight-entry cache-mem fold queue, the
context swap at the join and H squared from an XOR network (runs/fold_rekey_tests.rst). Every level of
both steppings was built in one build folder from the committed tree at b610724 and signed off with
``--record``, one run at a time::

  make signoff THREADS=8 CPUS=0-7 SIGNOFF_THREADS=8 CHECK_THREADS=4 CHECK_CPUS=10-13

Beside it ran ``.ci/run`` on a clean clone of b610724 with an empty HOME, on CPUs 8, 9 and 14.

The lane, the MAC partition and stepping B's MAC partition ran in that command. The MAC partition
failed its mutant check at 25 of 30 (at least 26), so the command was stopped after stepping B's MAC
partition, the MAC unit bench became the partitions' extra bench, and a better test was written for
the survivors (below). The slices then ran by the same steps from a script, and the MAC partition ran
again at 2b1f439. The final layouts, netlists and synthesis results are the same for every run: the
commits after b610724 change the benches, the sign-off configurations' extra bench and documents only.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - power at SS (mW)
     - IR drop (command)
   * - ``lane``
     - SIGNOFF PASS
     - +49.2
     - +10.3
     - 23.62
     - 0.38%
   * - ``mac``, first run
     - SIGNOFF FAIL, mutants 25 of 30 (at least 26)
     - +16.5
     - +9.4
     - 30.95
     - 0.21%
   * - ``mac`` at 2b1f439
     - SIGNOFF PASS, mutants 27 of 30, control 16 of 20
     - +16.5
     - +9.4
     - 30.95
     - 0.21%
   * - ``mac_b``
     - SIGNOFF PASS, mutants 26 of 30
     - +11.0
     - +9.0
     - 30.74
     - 0.22%
   * - ``slice``
     - SIGNOFF FAIL: ``levels`` (the MAC partition's first report), ``ir`` open on its ``tool:`` rows
     - +22.5
     - +10.1
     - 169.09
     - 2.69% VDD, 2.81% VSS in the command's model
   * - ``slice_b``
     - not run in this session
     -
     -
     -
     -

After the MAC partition's second run, ``signoff run signoff/slice.toml --only levels`` passed (SIGNOFF
PARTIAL). The slice's own checks passed: scan shift, SLVT 21.8% of the top's cells, IR 0.95% VDD and
0.86% VSS at 0.63 V with the partitions' currents spread, logic power 82.69 mW (at most 159.5), flat
timing +22.9 ps setup at SS and +9.45 ps hold at FF, the four-state check and the MAC unit bench.
Stepping B's own checks after its build passed: scan shift, SLVT 21.8% at its top, the four-state
check (209 clock gates) and the MAC unit bench. Stepping B's slice was built (flow +17.4/+10.3 ps, 54
tracks of global-route overflow) but its sign-off run, its IR and logic power checks and its flat
timing did not run.

The MAC partition's survivor 18 (a context's used flag that its load does not clear) is killed by the
unit bench's ``retire_reload``; survivors in the fold's read-ahead and invalidation (12, 16, 90, 107)
and a clock gate enable (7) remain. Stepping B's MAC partition's global route overflowed by 1,870
tracks (135 in release 1.2) after its synthesis mapped the io engine's XOR trees to XOR2 cells;
detailed routing left no violation. The unit bench's random default run needs random start values of
the key store and fails from zeros, so only its named runs serve as the extra bench.

``.ci/run`` on a clean clone of b610724 (three single CPUs, empty HOME) passed 63 of 64 steps in
5,897 s, every stepping B step among them; ``mac-bench`` failed on the mutant score that 2b1f439
answers.

Second whole run
----------------

The same command ran again in the same build folder at 57262f5, whose design, flow and builds equal
b610724's, with the MAC unit bench as the extra bench of both MAC partitions. Every build step found
its stage up to date (8 to 40 s each), so the layouts, netlists and pictures are those of the first
run. Stepping B's own checks after its build passed in 444 s: scan shift, the SLVT share, the
four-state check of stepping B's 209 clock gates and the MAC unit bench.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - power at SS (mW)
     - IR drop (command)
     - run time (s)
   * - ``lane``
     - SIGNOFF PASS
     - +49.2
     - +10.3
     - 23.62
     - 0.38%
     - 1,020
   * - ``mac``
     - SIGNOFF PASS, mutants 27 of 30, control 16 of 20
     - +16.5
     - +9.4
     - 30.95
     - 0.21%
     - 1,823
   * - ``mac_b``
     - SIGNOFF PASS, mutants 27 of 30, control 16 of 20
     - +11.0
     - +9.0
     - 30.74
     - 0.22%
     - 2,466
   * - ``slice``
     - SIGNOFF OPEN: ``ir`` on its ``tool:`` rows alone
     - +22.5 (core_clk +26.1, mesh_clk +22.5)
     - +10.1
     - 169.09
     - 2.69% VDD, 2.81% VSS at u_lane3 in the command's model
     - 6,412
   * - ``slice_b``
     - SIGNOFF OPEN: ``ir`` on its ``tool:`` rows alone
     - +13.5 (core_clk +13.5, mesh_clk +89.0)
     - +8.5
     - 168.51
     - 2.69% VDD, 2.81% VSS at u_lane3 in the command's model
     - 7,231

The ``tool:`` IR rows were tried again in both slices and gave the first run's figures (2.69% and
2.81% at u_lane3). The cause in runs/slice_ir.rst was not traced again. Every other check passes at
every level.

Own checks of the slices, run beside the next level's sign-off on CPUs 10 to 13:

.. list-table::
   :header-rows: 1

   * - check
     - stepping A
     - stepping B
   * - flat timing, setup SS / hold FF (ps)
     - +22.9 / +9.5
     - +19.6 / +8.5
   * - our IR check at 0.63 V, VDD / VSS
     - 0.95% / 0.86%
     - 0.95% / 1.15%
   * - logic power (mW)
     - 82.69 (at most 159.5)
     - 81.63 (at most 167.3)
   * - SLVT share, slice top / whole slice
     - 24.3% / 9.2%
     - 21.8% / 8.1%
   * - scan shift, four-state check, MAC unit bench
     - pass (203 clock gates)
     - pass (209 clock gates)

From the summary of ``make signoff`` (times in seconds)::

  PASS signoff-lane 1020 s
  PASS signoff-mac 1823 s
  PASS signoff-mac_b 2466 s
  PASS signoff-slice 6412 s
  PASS signoff-slice_b 7231 s
  PASS slice_b-ir 184 s
  PASS flat-timing-b 62 s

Not run in this session: ``make handoff``, and CI beside the run. Stepping B's MAC partition's
global-route overflow of 1,870 tracks stands (runs/partition_overflow.rst).
