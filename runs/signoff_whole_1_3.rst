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
