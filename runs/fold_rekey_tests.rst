MAC fold and key load tests at full-rate cache-mem
==================================================

The MAC partition's unit testbench has four more runs, each selected by ``+test=NAME`` and run once
(seed 1) by ``tests/mac/run.sh`` after the six seeds. The script now builds the bench with
``--assert``, so an assertion in the RTL stops a run before its verdict, and a run without a verdict
fails. The runs drive the partition's pins as the top does at full rate:

* Issue side: J0 and then one data block per cycle, no block in the cycle of ``cm_iss_epoch_done``,
  at most 48 data blocks ahead of the fold (the keystream window), and no block at ``cm_fold_`` earlier
  than 32 cycles after its issue.
* Fold side: a block in every cycle where one is due, except one free cycle in each epoch for its tag,
  which comes after the epoch's last block and before the 16th block of the next.
* Hash subkey: ``hreq_ready`` rises after the request has waited 32 cycles and H returns 32 cycles
  later, the latest that the top's scheduler and a lane give.
* ``KEY_STATUS.BUSY`` is counted from the edge at which the register file raises ``load_valid`` (one
  edge before the partition samples it) to the edge that samples ``load_done``.

Every epoch's GHASH is checked against the bench's reference, every result must come within 16 cycles
of its epoch's last block (later, its tag could not leave before the next epoch's 16th block), and
the run fails if results are missing 3,000 cycles after the issue side stops.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - fails on
   * - ``fold_change_gap0``
     - Epochs of 16 under one context, then 15 times: a rest of 60 cycles, a fresh context loaded and
       armed, and 160 cycles of traffic. The change meets no free cycle at the pins, and the tag's
       free cycle comes 2 to 16 cycles after each epoch (one value for each change).
     - a wrong or missing GHASH, a late result, a change that did not meet a gap of 0
   * - ``fold_change_gap1``
     - The same with one free cycle at the change, which is also the tag's.
     - the same, with a gap of 1
   * - ``fold_change_random``
     - A block in 70% of the cycles where one is due, epochs of 16 to 64, the tag's free cycle 1 to 16
       cycles after each epoch, and contexts 13 to 63 loaded and armed every 200 to 500 cycles.
     - a wrong or missing GHASH, a late result, a load over 200 cycles, fewer than 40 changes
   * - ``load_full_rate``
     - Epochs of 100 to 128 at full rate, and five fresh contexts loaded one after another, each 160
       cycles after the previous load ended (two APB writes).
     - a load over 200 cycles, a load that ended in time while the issue side had fallen behind, a
       wrong or missing GHASH

Commands
--------

Stepping A ran in the work tree on 4887fc1 with the bench changes not yet committed. Stepping B ran
in a copy of 4887fc1 with the two changed bench files copied in and eco/stepping_b.patch applied with
``patch -p1 -F 0``, which applied without fuzz. ::

  MAC_BENCH_DIR=$PWD/build/run_a/bench taskset -c 4-7 sh tests/mac/run.sh
  MAC_BENCH_DIR=$PWD/build/run_b/bench taskset -c 4-7 sh COPY/tests/mac/run.sh

The build takes about 80 s and each of the four runs less than a second.

Results on 4887fc1
------------------

.. list-table::
   :header-rows: 1

   * - run
     - stepping A
     - stepping B
   * - seeds 1 to 6, wrong H
     - pass, fails as it must
     - pass, fails as it must
   * - ``fold_change_gap0``
     - FAIL, 69 of 144 epochs wrong
     - FAIL, 69 of 144 epochs wrong
   * - ``fold_change_gap1``
     - pass
     - pass
   * - ``fold_change_random``
     - FAIL, 2 of 408 epochs wrong
     - FAIL, 2 of 408 epochs wrong
   * - ``load_full_rate``
     - FAIL, first load not done after 1,000 cycles
     - FAIL, first load not done after 1,000 cycles

Both steppings print the same lines. In ``fold_change_gap0`` the changes whose tag slot comes 2 to 5
cycles after the epoch pass. From the change with 6 cycles on, every epoch under the new context that
starts before the next rest is wrong, and the epochs after the rest are right again::

  BENCH ERROR at cycle 1505: cache-mem GHASH 5d321c4217fc6d6d4781ef6f25b12d38, expected fc7415e73449a185b84ec1b1b4504236
  BENCH ERROR at cycle 1522: cache-mem GHASH a36d3ae2de24fbbb4c044ce109e6e617, expected 568215ccac8bcfd48c00ea664216ad1b
  cache-mem epochs issued: 144, results checked: 144, worst GHASH 8 cycles after its epoch's last block
  context changes at the fold pins: 15, gaps '{'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0}
  BENCH FAIL: 69 errors

``fold_change_random``::

  BENCH ERROR at cycle 5729: cache-mem GHASH 517f984d97d99b498a29bd3cbb4d22a4, expected 3f855b785d2177a310a46c9ab11b2f82
  BENCH ERROR at cycle 6427: cache-mem GHASH 37386b598377b940e46e1ca609dd17af, expected b84bc2812a353265235a1e7192a7bef5
  context changes at the fold pins: 50
  BENCH FAIL: 2 errors

``load_full_rate``. The load waits while no cycle is free of cache-mem and ends 7 cycles after the
input is stopped::

  cycle 1306: load of context 13, BUSY -1 cycles (-1: over 1000), 0 cycles without a block but the tags'
  BENCH ERROR at cycle 1306: load of context 13 not done 1000 cycles after the command
  cycle 1313: the load ended with the cache-mem input at rest
  BENCH FAIL: 1 errors

No assertion of the RTL fired in any run. The wrong epochs were found by the GHASH check alone.

A bounded H squared wait, not taken
-----------------------------------

A first mend, tried uncommitted on a copy of 4887fc1, deepened the queue as it now stands and let a
load's H squared go ahead of cache-mem after 31 cycles of waiting, while the cache-mem queue held four
blocks or fewer. The seeds, the wrong H and all three fold runs passed in both steppings.
``load_full_rate`` still failed in both, at its fifth load::

  cycle 413: load of context 13, BUSY 108 cycles (-1: over 1000), 0 cycles without a block but the tags'
  cycle 1217: load of context 16, BUSY 108 cycles (-1: over 1000), 0 cycles without a block but the tags'
  BENCH ERROR at cycle 1589: load of context 17 kept KEY_STATUS.BUSY high for 212 cycles
  BENCH FAIL: 1 errors

Each forced H squared takes an engine cycle that cache-mem in every cycle but its tag slots never
gives back, so the queue held one block more after each load until the limit stopped the next one.
The H squared was therefore taken off the engine.

After the mend
--------------

At bef56a7 the cache-mem queue holds eight blocks and is written on every push, a context read ahead
becomes current at the join, and H squared comes from an XOR network instead of the engine (the
specification's Cache-mem queue and Key load). ``make mac-unit`` and stepping B's run of the same
script on the patched tree, from that commit's content, passed every run in both steppings::

  seed 1: BENCH PASS
  ...
  fold_change_gap0: BENCH PASS
  fold_change_gap1: BENCH PASS
  fold_change_random: BENCH PASS
  load_full_rate: BENCH PASS
  wrong H: fails as it must

``load_full_rate`` now measures 76 cycles for each of its five loads::

  cycle 381: load of context 13, BUSY 76 cycles (-1: over 1000), 0 cycles without a block but the tags'

Not checked
-----------

* The issue side, the tag's free cycle and the hash subkey latency are the bench's model of the top,
  and the slice bench was not run with these scenarios.
* The four runs ran on seed 1 only.
* ``fold_change_gap1`` passes on 4887fc1, so the defect needs a change with no free cycle.
