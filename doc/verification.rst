Verification
============

The slice is verified by one self-checking testbench, ``ide_slice_tb``, written from the interface
specification alone. It drives every port of ``ide_slice`` (instance ``dut``), predicts every output beat
from its own AES-256 and GHASH reference, and checks the ports' rules in every cycle in which the
specification defines them. It reads no signal inside the design, overrides no parameter and writes no
file.

Testbench
---------

The bench has three parts.

* ``tb/ide_reference_pkg.sv`` holds AES-256 (the S-box is derived from the field inverse, so no table is
  typed in), the GCM field multiply, GHASH and a general GCM encryption. At the start of every run it is
  checked against FIPS-197 Appendix C.3, the AES-256 test cases of the GCM specification's Appendix B
  (tests/cases/), and the generated AES, GHASH, epoch and TLP vectors of tb/vectors/.
* ``tb/ide_scoreboard_pkg.sv`` holds the prediction of the output stream: contexts, the cache-mem epoch
  state, the io TLP queue and the set of keystream blocks used so far.
* ``tb/ide_slice_tb.sv`` holds the clocks, the resets, the drivers (cache-mem source, io source,
  ``ct_out_ready``, mesh bus, an APB master), the per-cycle checks and the runs.

Clocks run at the specification's periods: core from ``+period_ns`` (740 ps after rounding to whole
picoseconds), mesh 666 ps and APB 10 ns, with a start phase drawn from the seed. Reset edges fall on half
picoseconds, so no reset edge coincides with a clock edge. Every run has a watchdog of 400,000 core cycles
(``+watchdog=N``) and every drain a limit of its own.

Prediction
~~~~~~~~~~

The scoreboard does not model the design's timing. Where the specification lets an outcome depend on
issue timing, it accepts each allowed outcome, fixes the one that the output shows, and never goes back.

* Cache-mem data beats are matched in input order. At each beat the scoreboard tries, in turn, the next
  beat of the open epoch, the first beat of the next epoch under the active context, and the first beat
  of epoch 0 under the pending context. The 128-bit ciphertext decides which one happened. An epoch may
  end only at a length that ``CM_EPOCH_LEN`` held since the last epoch whose length is known, or early
  after a forced rekey.
* A tag is checked against the oldest finished epoch (its context, number and beat count). It must come
  after the epoch's last data beat and before data beat 16 of the next epoch.
* io TLPs are matched in input order by header, sub-stream and length. A TLP that must be dropped
  (length over 16, sub-stream disabled or without context) is skipped; one whose fate depends on a
  register write still in flight may be skipped. Payload beats, the MAC, ``ct_out_sid`` and the header
  sideband are checked beat by beat, and no beat of another io TLP may come inside a TLP.
* A dropped TLP takes no TLP number. Only a TLP cut short by a first beat, and not already bound to be
  dropped, may have used one, since the bench cannot see whether its keystream issue had begun.
* An arm on a stream whose pending slot is armed replaces the pending context, and the replaced
  context can be armed again. The runs arm over a pending slot only where it cannot become active
  meanwhile (no beat on that stream), so the outcome is fixed.
* Each keystream block used by an output beat is recorded by key and counter block. A second use fails
  the run, across core resets too.
* After every drain the counters ``CM_EPOCHS``, ``IO_TLPS`` and ``IO_DROPPED`` must equal the
  scoreboard's counts, and in stepping B ``FOLD_CONFLICTS`` must read 0. The stepping is taken from
  ``ID``.

Per-cycle checks
~~~~~~~~~~~~~~~~

These hold in every run. Each is reported at its first failure and counted after that.

* While ``core_rst_n`` is low, ``cm_in_ready``, ``io_in_ready`` and ``ct_out_valid`` are 0, also 10 ps
  after the reset falls between edges. The same holds for ``apb_pready`` and ``mesh_out_valid`` with
  their resets.
* No control output is unknown once its reset has acted, nor a ``ct_out_`` field while
  ``ct_out_valid`` is 1, nor ``apb_prdata`` and ``apb_pslverr`` at a completion.
* Cache-mem beats of kind 0 and 1 carry sub-stream, header valid, header and length 0. An io beat
  without header valid carries header and length 0.
* A cache-mem beat accepted at edge t leaves at edge t + 5 or earlier whenever ``ct_out_ready`` has
  been high since t.
* ``cm_in_ready`` is 0 while ``CTRL.CM_EN`` is known to be 0, while the stream has had no arm since a
  core reset, and for 48 cycles after the first arm, since the window cannot fill faster.
* A ``ct_out_`` beat that is not taken (``ct_out_valid`` 1, ``ct_out_ready`` 0) is still offered at the
  next edge with every field unchanged, unless the core reset falls in between.
* ``io_in_ready`` is 1 from five cycles after the core reset ends whenever at most 254 words and fewer
  than 15 TLPs are held. A TLP of N payload beats holds N + 1 words (its header and its payload) and a
  descriptor until its MAC beat leaves. A first beat with payload takes two words, so the ready is due
  while two words are free.
* ``mesh_out_valid`` equals ``mesh_in_valid`` two mesh cycles before, and ``mesh_out_data`` follows it,
  except that a beat presented while ``mesh_rst_n`` is low or before the second edge after it rises is
  dropped.

Runs
----

Each run is one entry of the bench's plusargs and takes ``+test=NAME`` and ``+seed=N``. Cycle counts are
from the bench check below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 9

   * - run
     - what it checks
     - covers
     - core cycles
   * - ``test=workload``
     - The sustained mixed workload: cache-mem at 0.741 beats per cycle in epochs of 128, io TLPs of 4
       payload beats on all eight sub-streams filling the rest, ``ct_out_ready`` high. Prints
       ``keystream_per_kcycle`` over 8,000 cycles after warm-up and fails under 950. Prints
       ``io_fold_wait_cycles`` in both steppings, the cycles of the window in which no beat leaves
       while the io TLP being sent still waits for its MAC more than 7 cycles after its last payload
       beat (see below). In stepping B it also prints ``io_fold_conflict_cycles`` from
       ``FOLD_CONFLICTS`` over the window and fails above 0. It is the activity for power, and prints
       the window's bounds as ``workload_window_start_ns`` and ``workload_window_end_ns``.
     - R8, R9, R15, S6
     - 18,800
   * - ``test=latency``
     - Back-to-back epochs of 16 with cache-mem offered every cycle, then of 128 at the link rate, then of
       16 again, with io of random length throughout and ``CM_EPOCH_LEN`` changed under traffic. Prints
       the worst ``cm_latency_cycles``.
     - R3
     - 17,600
   * - ``test=linkrate``
     - Cache-mem alone at the link rate for 104 epochs of 128 and then epochs of 16: tags equal the
       reference's, the source backlog stays at 3 beats or fewer, ``cm_in_ready`` falls at most once per
       tag, ``STATUS`` reads 3 with the window full.
     - R1, R2
     - 24,900
   * - ``test=backpressure``
     - Both inputs loaded, ``ct_out_ready`` random, then low for 1,000 cycles, released, random again, low
       for 1,000 cycles with io alone; everything drains in order.
     - R2
     - 16,400
   * - ``test=rekey``
     - Rekey at the next epoch with an IV 2 below the 64-bit wrap; io rekeys on two sub-streams, one across
       the wrap; forced rekeys with keystream buffered, with the stream idle and a part epoch open, close
       together, and as an epoch ends, each followed by at least 48 cycles of ``cm_in_ready`` low while the
       new window is issued; ``CM_EN`` off and on under traffic, and with the stream idle, where
       ``STATUS.CM_WINDOW_FULL`` must stay 1 while ``CM_EN`` is 0 and ``cm_in_ready`` must be 1 three cycles
       after ``CM_EN`` is written back; every retired context, those activated by their first arm too, is
       refused when armed again; a context retired by a forced rekey with no beat after it, reloaded once
       its tag has left and forced back, with the switches read from ``CM_CTX``; key loads under traffic
       within 200 cycles.
     - R6, S3
     - 28,100
   * - ``test=resets``
     - Eight resets in an order drawn from the seed, in mid-traffic at the minimum lengths: core alone,
       core between edges with a beat offered, APB alone with an access in flight, mesh alone, all three
       together. An access starts in the first cycle after each reset. After a core reset ``CTRL``,
       ``CM_CTX``, ``IO_CTX`` and the counters read 0 and ``STATUS`` reads 1; the streams are loaded with
       fresh keys and traffic goes on with no keystream block used twice.
     - R4, R7
     - 50,900
   * - ``test=resets +seed=2``
     - The same with another order and other points of the traffic.
     - R4, R7
     - 51,000
   * - ``test=crossing``
     - A core reset, an APB reset and both together at the minimum length, asserted in each APB cycle of a
       ``CTRL`` write and of a ``CTRL`` read and at two points within each cycle. An access that completes
       before the fourth APB edge after the core reset falls must have been carried out on the old state; a
       later one must stall until the core is out of reset and read the reset value. Then arms cut by an
       APB reset in each cycle, where ``ARM_STATUS`` must show that no arm was applied twice.
     - R5
     - 80,000
   * - ``test=registers``
     - Reset values of every register, the byte address bits, unlisted addresses and writes to read-only
       registers (``pslverr``), read and write with reserved bits, the ``CM_EPOCH_LEN`` range judged on
       bits 7:0, ``STATUS`` write one to clear, loads (loaded, same key, in use, same key after a core
       reset, in use with the same key, which is refused as in use), arms (not loaded, in use, used since
       load, pending, ``ARM`` = 0, ``FORCE`` on ``IO_CTX``, an arm over an armed pending slot on an io
       sub-stream and on cache-mem, read back from ``IO_CTX`` and ``CM_CTX``, and the replaced context
       armed again), a second ``KEY_CMD`` while busy, ``ID`` during a core reset, core registers across a
       core reset and an APB reset.
     - R4, S4
     - 34,800
   * - ``test=io``
     - TLPs of length 0, 1, 16 and 17 to 31 on every sub-stream, one sub-stream disabled and one enabled
       without a context, ``IO_EN`` changed under traffic, a TLP number crossing the 64-bit wrap, TLPs cut short by a
       first beat and beats without a first beat where one is due, mixed with cache-mem and random
       ``ct_out_ready``. A key load while io alone takes every issue slot. Then the hold buffer is filled
       to its limit 17 times with ``ct_out_ready`` low, by
       TLPs of 16 after a first TLP of each length from 0 to 16, so that a TLP ends at each word count
       once, and drained.
     - R15, S1, S2
     - 35,700
   * - ``test=mesh``
     - Mesh traffic at 60% and 100% with twelve mesh resets of 10 ns at random phases, and a core and an
       APB reset that the bus must not see.
     - mesh bus
     - 1,800
   * - ``test=contention``
     - Key loads while cache-mem is offered in every cycle and io TLPs of 16 beats fill all eight
       sub-streams, with an arm of the context 8 apart reaching the core while each load runs (it must not
       be refused), then sixteen loads with cache-mem at 820 beats per 1000 cycles and io on one
       sub-stream, so that subkey requests wait until they go ahead of both streams. Every load must end
       within 200 cycles. Then the context of the last io TLP is loaded again with a new key after a core
       reset and used for the first io TLPs after it.
     - R4
     - 36,700

The bench's plusargs list is::

    +test=workload
    +test=latency
    +test=linkrate
    +test=backpressure
    +test=rekey
    +test=resets +seed=1
    +test=resets +seed=2
    +test=crossing
    +test=registers
    +test=io
    +test=mesh
    +test=contention

``io_fold_wait_cycles`` is read at the ports alone, so it means the same in both steppings, in
gate-level simulation too, and does not rest on the ``fold_conflict`` pin that stepping B ties to 0. A
cycle counts when ``ct_out_valid`` is 0 and the only beat that may leave is the MAC of the TLP whose
payload has left. The fold schedule of the specification gives 6 cycles from a TLP's last block at the
MAC partition's pins to its GHASH, and the MAC beat's register one more, so a MAC that is due later
than 7 cycles after the last payload beat has waited in the fold. The cycles up to 7 are the fold's
latency, which stepping B keeps. Stepping B's configuration holds the figure to 0.

A run passes when its last line is ``BENCH PASS``. Each failure prints a ``BENCH ERROR`` line with the
core cycle, and the run ends with ``BENCH FAIL`` after ten of them. Every run prints ``FIGURE cycles``.

Running one run by hand
~~~~~~~~~~~~~~~~~~~~~~~

From the repository root, since the bench reads its vectors by relative path::

    FILES="rtl/ide_pkg.sv $(ls rtl/cdc/*.sv rtl/mem/*.sv rtl/models/*.v rtl/lane/*.sv rtl/mac/*.sv \
           rtl/top/*.sv) tb/ide_reference_pkg.sv tb/ide_scoreboard_pkg.sv tb/ide_slice_tb.sv"
    verilator --binary --timing -Wno-fatal -j 8 --top ide_slice_tb -o tb --Mdir build/bench/obj_dir $FILES
    build/bench/obj_dir/tb +test=rekey +seed=1 +period_ns=0.7407

``+verbose`` adds a line at each context switch and each dropped TLP. The build takes about three
minutes and all twelve runs about 19 seconds one after another (16.5 s, the sum of the eleven runs'
wall times in the bench check below, and 2.6 s for the contention run by hand). The same files and
plusargs run in the four-state simulator (the command line of its own short check is in tools/), where
unknown register contents show up that two-state simulation hides.

Sign-off's checks
-----------------

Sign-off runs the bench in Verilator from the run list above, and draws coverage and mutants from the
same runs. We ran each group alone with its own output folder, on four cores::

    signoff run signoff/slice.toml --only lock,design,bench -j 4 --out build/bench2/slice_bench3
    signoff run signoff/slice.toml --only coverage -j 4 --out build/bench2/slice_cov2
    signoff run signoff/lane.toml --only coverage -j 4 --out build/bench2/lane_cov
    signoff run signoff/mac.toml --only coverage -j 4 --out build/bench2/mac_cov
    signoff run signoff/slice.toml --only mutants -j 4 --out build/bench2/slice_mut3
    signoff run signoff/lane.toml --only mutants -j 4 --out build/bench2/lane_mut
    signoff run signoff/mac.toml --only mutants -j 4 --out build/bench2/mac_mut3

The partitions' configurations take the slice's bench and judge the partition where it stands
(``dut.u_lane0``, ``dut.u_mac``). Coverage and mutants need every run to pass with no mutant on, so they
could not be measured while the workload run failed.

Every figure below is from the command named, run on RTL of c92c33e (unchanged through d16a558); the
bench's commit is given with each.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - check
     - bench
     - result
   * - bench, slice
     - d16a558
     - all 11 runs pass; ``keystream_per_kcycle`` 956, ``cm_latency_cycles`` 5
   * - coverage, slice
     - 0abd947
     - lines 1,436 of 1,436 (100%), branches 678 of 680 (99.7%)
   * - coverage, lane
     - 0abd947
     - lines 88 of 88, branches 30 of 30 (100%)
   * - coverage, MAC partition
     - 0abd947
     - lines 441 of 441 (100%), branches 214 of 215 (99.5%)
   * - mutants, slice
     - d16a558
     - 27 of 30 over all modules, 18 of 20 in control logic
   * - mutants, lane
     - 2096c65
     - 29 of 30 over all modules, 19 of 20 in control logic
   * - mutants, MAC partition
     - d16a558
     - 27 of 30 over all modules, 16 of 20 in control logic

The bars are 26 of 30 and 14 of 20. The lane and MAC coverage runs and the lane's mutant run ended in
FAIL only for the pending rows of the failing workload run, which were then stale and have since been
removed.

The RTL changed after that at 6b86d2c (the MAC partition's io fold queue). On the RTL of a1f5220 the
bench of 4454d1b and 63b0244 gave the following, each from ``signoff run CONFIG --only
lock,design,bench`` or ``--only lock,design,bench,coverage,mutants`` with ``-j 4`` and its own output
folder under build/signoff. Stepping B's runs read the patched tree that ``make b-tree`` made from the
commit named.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - check (output folder)
     - bench
     - result
   * - bench, slice (tb_slice_bench)
     - 4454d1b
     - all 11 runs pass; ``keystream_per_kcycle`` 956, ``cm_latency_cycles`` 5, ``io_fold_wait_cycles`` 4
   * - bench, stepping B (tb_slice_b_bench)
     - 4454d1b
     - all 11 runs pass; ``keystream_per_kcycle`` 995, ``cm_latency_cycles`` 5, ``io_fold_wait_cycles`` 0,
       ``io_fold_conflict_cycles`` 0
   * - coverage, slice (tb_slice_mut)
     - 63b0244
     - all 12 runs pass; lines 1,450 of 1,450 (100%), branches 690 of 692 (99.7%)
   * - mutants, slice (tb_slice_mut)
     - 63b0244
     - 27 of 30 over all modules, 19 of 20 in control logic (3 more proved equivalent by the command)
   * - coverage, lane (tb_lane_mut)
     - 7f57bf3
     - lines 88 of 88, branches 30 of 30 (100%)
   * - mutants, lane (tb_lane_mut)
     - 7f57bf3
     - 29 of 30 over all modules, 19 of 20 in control logic; the survivors are the two lane rows below
   * - coverage, MAC partition (tb_mac_mut)
     - 63b0244
     - lines 455 of 455 (100%), branches 226 of 227 (99.6%)
   * - mutants, MAC partition (tb_mac_mut)
     - 63b0244
     - 28 of 30 over all modules (1 more proved equivalent), 17 of 20 in control logic
   * - coverage, stepping B (tb_slice_b_mut)
     - 82abf63
     - lines 1,460 of 1,460 (100%), branches 688 of 690 (99.7%)
   * - mutants, stepping B (tb_slice_b_mut)
     - 82abf63
     - 26 of 30 over all modules, 19 of 20 in control logic (3 more proved equivalent); the twelve runs
       took 23.0 s together
   * - coverage, stepping B's MAC partition (tb_mac_b_mut)
     - 2988e19
     - lines 469 of 469 (100%), branches 226 of 228 (99.1%)
   * - mutants, stepping B's MAC partition (tb_mac_b_mut)
     - 2988e19
     - 28 of 30 over all modules (1 more proved equivalent), 17 of 20 in control logic

Branches not reached: the cache-mem fold queue's full state (``ide_mac_fold``, the ``else`` of
``cm_count != 3'd4``), which the fold engine's rate keeps from filling in every run, and a held lane entry
at the issue bus (``ide_core_issue``, the ``else`` of ``bus_free``). The subkey request's wait branch in
``ide_mac_control`` is excluded in the slice's and the MAC partition's configurations, since one load at
a time requests and only after the previous answer has set the ready again.

Each check added to the bench was seen to fail on a copy of the RTL with one fault, switched by a
plusarg, built outside the repository: a ``ct_out_`` beat inverted while stalled (backpressure run,
``ct_out_ beat changed while ct_out_ready was low``), ``STATUS.CM_WINDOW_FULL`` read 0 while ``CM_EN`` is 0
(rekey run, "the keystream window was not kept"), an arm over an armed pending slot refused (registers
run, ``ARM_STATUS`` 1 where 0 was due) and the same key judged before in use (registers run, "RESULT 1,
expected 2").

Surviving mutants
~~~~~~~~~~~~~~~~~

The runs answered the first draw's survivors with the hold buffer filled to its last word, re-arms of
every retired context, both resets runs starting half the context table apart (so that together they use
every row), a reloaded context forced back onto cache-mem, and a key load under io alone.

The contention run answers three of the next draw's survivors. Each was written by hand into a copy of
the RTL under the build folder, switched by a plusarg, and failed the contention run there, while the
same copy with no fault passed it. The sign-off command's mutant runs in the table above then found all
three caught by ``test=contention`` (the first in the slice's runs of both steppings, the other two in
the MAC partition's runs of both steppings):

* ``ide_core_issue``: the urgent subkey request stuck at 0 in the io grant (slice, control). Io and the
  subkey request are then granted the same slot, the load never ends, and the run fails with "key load
  of context 48 still busy 203 cycles after KEY_CMD". The case needs a request that has waited 32
  cycles at a slot that cache-mem cannot take and io wants. With cache-mem offered at 820 beats per
  1000 cycles and io on one sub-stream, 5 of the run's 25 urgent requests met it in that copy.
* ``ide_mac_control``: one bit of the loading context in the arm check (MAC). An arm of the context 8
  apart from the one being loaded is refused ("ARM_STATUS 00000001 after arming context 25 on io
  sub-stream 1, expected REFUSED 0"). Under this load the subkey request waits until it goes ahead of
  both streams, so a load takes up to 196 cycles and 3 of the 8 arms reach the core while it runs.
* ``ide_mac_fold``: the io fold context's valid stuck at 1 (MAC, control), one of the six fold-side
  mutants of the earlier draw. The io fold keeps the last TLP's context and H through a core reset,
  and the first TLP after it, under the same context number with a new key, gets a wrong MAC ("io MAC
  sid 0 tlp 0 len 2: expected 69431bd6..., seen e25e64ba...").

Those that remain are below. The slice's and the lane's were also written by hand into a copy of the
RTL (the enable of every ``ide_sram_128x64`` instead of one), and all twelve runs passed on each. That
agrees with the arguments but proves none of them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - mutant
     - fate
   * - slice
     - ``ide_core_issue``: one bit of a lane's deadline
     - alive. It changes only which free lane takes a block, which the interface specification leaves
       free, so no run can fail it except through a figure of the specification. On a copy of the RTL
       with the same change the workload still gave 956 beats per 1000 cycles and the latency run 5
       cycles
   * - slice
     - ``ide_core_io_ingress``: bit 8 of the held-word count stuck at 0 in the sum
     - equivalent. Bit 8 is set only at 256 words. A TLP holds at most 17 words, so 256 words take 16
       descriptors, and ``io_in_ready`` is then low for the descriptor queue. The count reads 0 only in
       a cycle in which it is still 256 and no word is freed. A descriptor is freed only in or after the
       cycle in which its last word is freed, so the first freed word gives 511, which the next sum reads
       as 255, the true count, before the ready can rise
   * - slice
     - ``ide_mac``: the TLP number store's write enable stuck at 1
     - equivalent. The store is read only when a sub-stream is switched in and has not been activated
       since its last switch-in, that is, after it was switched out, which writes its live TLP number. The
       extra writes go to the loaded sub-stream's own row with that same live number, or, between a core
       reset and the first switch-in, to a row whose sub-stream must be armed again and so starts from
       its IV. The read and the extra write never meet on one row, since a switch to the loaded
       sub-stream happens only for a pending context, which sets the IV flag first
   * - slice (control)
     - ``ide_core_io_ingress``: no reset of the hold buffer's write pointer
     - equivalent in two-state simulation. The buffer is a ring of 256 words, each descriptor records its
       TLP's first word, and the held-word count is reset, so the pointer's value after a reset reaches no
       port. In four-state simulation the pointer stays unknown after power-up
   * - lane
     - ``ide_sram_128x64``: one macro's enable stuck at 1
     - equivalent under the specification. Extra reads change ``read_data`` only in cycles in which
       ``read_data_valid`` is 0, and the lane's ports define the read data only one cycle after an
       accepted read
   * - lane (control)
     - ``ide_lane_unit``: no reset of one stage's valid in unit 3
     - equivalent. The stage takes the previous stage's valid in every cycle, which the reset holds at 0,
       so it clears in the second cycle of any core reset. The lane's reset is the slice's synchronized
       core reset, low for at least the specification's 40 ns (54 cycles)
   * - MAC
     - ``ide_mac_fold``: ``fetch_dropped`` stuck at 1 in the next context's valid
     - equivalent under the specification. It differs only when a load stores the subkey of the context
       that a fold read fetched one cycle before. The fold side fetches a context only for an epoch still
       to be folded, which software must let leave before it reloads the context, or for one that a
       forced rekey flushes in that cycle, whose context the same rekey retires, so no load of it can
       have started
   * - MAC (control)
     - ``ide_mac_fold``: the invalidate of the current context stuck at 0 in ``current_ready_q``
     - equivalent under the specification. The flag then takes ``current_ready`` for a cycle instead of 0,
       which differs only while the epoch at the head of the fold queue is under the context being
       loaded. That epoch's tag has not left, and software must not reload its context before it has
   * - MAC
     - ``ide_mac_fold``: the invalidate of the next cache-mem fold context stuck at 0 (control), and one
       bit of ``next_ctx`` stuck at 0 between fetches
     - alive. The first shows only if a context reloaded while it sits in the read-ahead register is
       armed again and its epoch reaches the head with that copy still there. The second turns a
       read-ahead of an odd context into the even one below it, and shows only if an epoch of that even
       context reaches the head with the copy still there. A new head's context is fetched over the copy
       at once, so both need the read-ahead of a context whose epoch a forced rekey then flushes, and the
       second a forced rekey to the context one below. No run has that sequence, and its timing through
       the APB is not fixed
   * - MAC (control)
     - ``ide_mac_fold``: the next context's valid kept at 1 after a swap
     - alive, as in stepping B below
   * - MAC, stepping B
     - ``ide_mac_fold``: the same as in stepping A, ``fetch_dropped`` stuck at 1, the invalidates of the
       current and next contexts and one bit of ``next_ctx`` (stepping B's whole run at 26be63e and
       tb_mac_b_mut)
     - as in stepping A
   * - slice, stepping B
     - ``ide_mac_control``: the used flag that an immediate arm sets written as 0 (line 526, stepping B's
       whole slice run at 6982dd4)
     - alive. The same change written by hand into a copy of the RTL, for every context, is caught by
       runs rekey (an io arm of context 0 not refused) and registers (context 0 on io sub-stream 4). The
       drawn mutant reaches fewer contexts than that copy, and no run arms every context at once on a
       stream with no context and then again after it has retired
   * - MAC, stepping B (control)
     - ``ide_mac_fold``: the next context's valid kept at 1 after a swap (in stepping A too)
     - alive. The stale valid names the context that has just become current, so by a reading of the RTL
       it can only hold back a fetch of that same context, or allow a swap to it, neither of which is
       needed while it is current. This is not proved, and no run has been added for it

MAC unit bench
~~~~~~~~~~~~~~

``tests/mac/ide_mac_tb.sv`` drives the MAC partition at its own pins, as the top would, and checks
every GHASH result against the reference package. ``make mac-unit`` and ``make mac_b-unit`` (stepping
B's patched tree) build it in the simulator with assertions on and run it on six seeds, with a wrong H
that must fail, and four runs at full-rate cache-mem that the slice's bench cannot drive at will:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it does
   * - ``test=fold_change_gap0``
     - epochs of 16, then fifteen rests, each followed by a fresh context and 160 cycles of blocks with no
       free cycle at the change
   * - ``test=fold_change_gap1``
     - the same with one free cycle at the change, which is also the tag's
   * - ``test=fold_change_random``
     - a block in 70% of the cycles, epochs of 16 to 64, a fresh context every 200 to 500 cycles
   * - ``test=load_full_rate``
     - five key loads under epochs of 100 to 128 at full rate, each within 200 cycles

The issue side, the tag's free cycle and the hash subkey's latency are the bench's own model of the
top, at the latest that the top allows. Each run fails on a wrong or missing GHASH, a result more than
16 cycles after its epoch's last block, a load over 200 cycles, or a run without a verdict (an assertion
stops it first). Three of the four runs failed on the RTL before bef56a7 and all pass after it
(runs/fold_rekey_tests.rst). ``fold_change_gap1`` passed on both, because the free cycle at the change
absorbed what the fold lost there.

Extra bench
~~~~~~~~~~~

The main bench is locked, so we added a second bench of the same top, ``ide_slice_extra_tb`` in
``tests/slice_extra``, as the extra bench of both slice configurations. The sign-off command counts it
for coverage and mutants, not at a release. It has two runs:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - run
     - what it does
     - statement it tests
   * - ``test=holdfull``
     - 17 rounds of io TLPs on four sub-streams with the output stalled until ``io_in_ready`` has stayed
       low, then a random release, so that reads and writes of the hold buffer meet at its limit; the
       first TLP's length moves the fill point
     - the io hold buffer's limit of 256 words: ``io_in_ready`` stays low only within two words of it
       or with 15 TLPs held, every TLP leaves with its MAC, and ``IO_TLPS`` counts them
   * - ``test=apbhold``
     - writes and reads of ``KEY0`` to ``KEY7`` and ``IV0`` to ``IV2`` in which the master, half a cycle
       after the setup phase is sampled, drives another address (another staging word, ``ID`` or an
       unlisted one), other data and for some the other direction; four rounds, each with two
       back-to-back pairs, and legal accesses before and after; legal reads check every word
     - the clocking specification's register crossing: at ``E0`` the APB end holds address, data and
       direction, and the held data stays until ``ack`` has been seen. The access takes effect at its
       setup-phase address with its data and direction, and the access-phase address is untouched

Such a master breaks the APB rule that these signals stay stable through the access phase; the run
uses it only because the crossing relies on the bridge's own held copy. A change in the same time step
as the sampling edge races the request's gated clock in the simulator, so the master changes them at
the falling edge.

With the command's Verilator flags and models, both runs pass on the RTL of both steppings at f2af790
(wall time: apbhold 0.4 s in stepping A and 0.5 s in stepping B, holdfull 1.3 s and 0.8 s). With the
extra bench in both configurations, ``signoff run signoff/slice.toml --only design,bench`` and the same
for ``slice_b`` pass at f2af790; those checks do not run the extra bench.

We built the extra bench against the mutated netlists of the whole sign-off run of release 1.1 at
aeb7712 (stepping A and stepping B) with the command's models and flags, and ran it with
``+signoff_mutant=N``:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - mutant (A / B)
     - run
     - result
   * - none
     - both
     - BENCH PASS at both steppings
   * - 19 / 20, ``ide_apb_bridge``: ``state == IDLE`` stuck at 1 in ``start``
     - ``test=apbhold``
     - caught at both steppings: "unstable write to 024 ended with pslverr", then wrong staging words
   * - 97, ``req`` never rises; 31, the core end's APB reset synchronizer (A only)
     - ``test=apbhold``
     - caught: "APB access to 020 not answered" (sanity, already caught by the registers run)
   * - 10, 99
     - ``test=apbhold``
     - pass (caught by the main bench's runs)
   * - 0, 5, 20, 24 / 0, 5, 21, 25
     - both
     - pass

In the second whole sign-off run of release 1.1 (b321abb, runs/signoff_whole_1_1_second.rst) the
slice's mutant check caught 26 of 30 with the extra bench, mutant 19 by apbhold, and 19 of 20 in control
logic. Stepping B's slice, judged alone at 7398be9, caught 26 of 30 as well (the bridge's mutant is
number 20 there) and 19 of 20. The third whole run (31650d9, runs/signoff_whole_1_1_third.rst) gave the
same scores and survivors at both slices. The other four survivors stay:

* 20 (21 in stepping B), bit 8 of the held-word count: equivalent under legal inputs, since at 256
  held words the descriptor queue already holds ``io_in_ready`` low (the table above). The holdfull
  run reaches the limit and passes with and without it.
* 5, one bit of a lane's deadline: it only picks another free lane. We tried a full-rate cache-mem
  run against it on the netlist above and did not keep it: ``cm_in_ready`` was low in the same 30 of
  2,600 and 189 of 1,700 cycles with and without the mutant, the second window counted 94 tags against
  95 at its edge, and the run's own rule of one ready-low cycle per tag failed on the plain design too.
* 0, the pending context written when an arm activates its stream at once, and 24 (25 in stepping
  B), the clock inverted at one io descriptor entry's gate: no input of either bench shows them (see
  Known misses).

Points the specification leaves open
------------------------------------

The bench accepts every reading below, or leaves the case out, until the interface specification
decides.

* Whether a write outstanding when the core enters reset is applied after the reset or dropped. The
  specification says that it completes after the reset on the reset state; the bench accepts ``CTRL``
  holding either the written value or its reset value.
* A read of ``KEY_CMD``, and ``apb_prdata`` with ``apb_pslverr``. Not tested.
* When a dropped TLP's words and descriptor are freed. The bench counts such a TLP as held until the
  output passes it.
* Where a MAC beat has left when its TLP's words and descriptor are freed. On the RTL of cec8962 a trial
  check of the other direction (``io_in_ready`` 0 once 256 words or 15 TLPs are held) failed in eight of
  the eleven runs: ``io_in_ready`` was 1 with up to 18 TLPs and 268 words whose MAC had not been taken at
  ``ct_out_``, since the design frees them as the egress reads them. The bench therefore checks only
  that the ready is high while there is room.
* Whether ``io_in_ready`` is high at exactly the interface specification's point. The bench takes two
  free words and room for two TLPs as the point below which it must be high, a looser one.

Clock gates
-----------

The clock gates of release 1.1 change no function, so the bench and its twelve runs are those of
release 1.0, and every run gives the figures of release 1.0 on the gated RTL (956 beats per 1000
cycles, latency 5, 18,771 cycles in stepping A; 995 and 19,014 cycles in stepping B). The project's own
checks cover what the bench cannot see:

* The four-state check binds a checker to every ``ide_clock_gate`` (tests/xcheck) and fails when a gate's
  enable or output is unknown once the resets have acted, or when no gate was checked. It checks 203
  gates at 7a4949f. It failed on the tree without gates (no gate checked), and on a scratch design whose
  gate enable was never driven it reported the unknown output at every edge.
* The scan shift simulation runs on the gated netlists of every level in both steppings. A copy of the
  lane's final netlist with one gate's test enable tied to 0 fails it: both chains shift with 1,112 and
  1,061 wrong bits.
* ``make power-logic`` and ``make power-logic-b`` sum the standard-cell power of four lanes, the MAC
  partition and the top from each level's sign-off run, against the specification's bound. They fail on
  release 1.0's runs (187.66 and 196.80 mW against 159.5 and 167.3 mW) and on a missing report.
* The register bench (``make -C tests/regs check``) compares ``mesh_out_data`` with the input of two
  cycles before only while ``mesh_out_valid`` is high, since the interface leaves the data free while its
  valid is low and stage 1 now holds its data then. Before the gate it compared the data in every cycle.
* The lane's own bench failed with 843 errors when one stage gate's enable was narrowed to a single
  slot's valid, so it sees a gate that misses a load.

Assertions at the gates state where an enable is wider than the load condition: ``engine_busy`` holds
every issue of the fold engine, the MAC's stream state changes only with its gate open, the io fold
register pops only with ``stage_valid``, the egress output register loads for every beat that becomes
valid, and the lane's ring reads its entry register only after a block was accepted into it.

Known misses
------------

* On the gated RTL the slice's draw of 30 mutants over all modules has five survivors under the locked
  main bench alone, which catches 25, one short of the bar of 26; with the extra bench the check passes
  at 26 (second whole run of release 1.1). The command counts only the design's own bench at a release
  (``--release``), where the score stays 25 of 30, so the release bars fail on it. The survivors are: the pending context written as well when an arm activates its stream at once,
  seen only while no arm is pending; one bit of the issue deadline, which only picks another free lane
  (a survivor in release 1.0 too); the APB bridge starting outside IDLE, which the APB protocol never
  asks for; bit 8 of the io hold buffer's occupancy, set only with 256 beats held, which only 16 TLPs
  of 16 beats reach; and the clock inverted at one io descriptor entry's gate, which loads that entry
  half a cycle early and shows only if the entry is read in the cycle of its write. The main bench is
  locked. The extra bench's apbhold run (above) catches the APB bridge's survivor.

* ``cm_in_ready`` is checked to be low in the named states and, at the link rate alone, to fall at most
  once per tag. The cycle at which it rises after an enable or a forced rekey is checked only against the
  48 cycles that a window needs after the first arm.
* A forced rekey aimed at an epoch's end is issued through the APB's latency and may land a few beats off
  the boundary.
* The crossing run places each reset in each APB cycle of a transfer and at two points within it, not in
  every core cycle of the core side's handshake.
* ``KEY_CMD`` while ``BUSY`` is 1 is accepted as ignored or as a second load that is refused, since the
  bench cannot tell from outside whether the load had ended.
* The io ready check counts dropped TLPs as held until the output passes them, which makes it weaker in
  runs with drops, and it does not check that the ready is low at the limits (see above).
* An arm over an armed pending slot is tried only where the pending context cannot become active
  first. A TLP cut short by a first beat may or may not have used its TLP number.
* That ``CM_EN`` = 0 keeps the window is checked through ``STATUS`` and through ``cm_in_ready`` three
  cycles after the enable, with the stream idle; under traffic only the ciphertext shows it.
* Reloading a retired context is done only once every tag and MAC under it has left, which meets the
  interface specification's rule for software; a reload before that is not tried.
* Scan inputs are held at 0, and ``scan_out`` is not checked, because once scan is inserted it follows the
  chains' flops in functional mode. Scan shift is covered by its own simulation.
* ``io_fold_conflict_cycles`` and the stepping-B rules run only once a design reads ``4B494442h`` from
  ``ID``.
* ``io_fold_wait_cycles`` sees fold waits only where they leave the output idle. In stepping A it counts
  4 cycles, while a count at the MAC partition's io fold input, made once in a scratch copy of the bench
  on the RTL of c92c33e and not kept because the bench reads no signal inside the design, found that
  input waiting in 6,326 of the window's 8,000 cycles (0 in stepping B).
* The contention run meets an urgent subkey request at a slot that io alone wants only through its
  stimulus on the present RTL (5 of 25 urgent requests in a scratch count). A change to the issue
  side's timing can leave the case unmet with every run still passing.
* ``KEY_STATUS.BUSY`` is read about every 80 core cycles, so the 200-cycle bound of a load is checked
  only that finely. In the contention run a scratch count inside the MAC partition found a load busy
  for 196 cycles.
