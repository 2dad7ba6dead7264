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
* ``io_in_ready`` is 1 from five cycles after the core reset ends whenever fewer than 256 words and
  fewer than 15 TLPs are held, counting each held payload beat and each held TLP's header.
* ``mesh_out_valid`` equals ``mesh_in_valid`` two mesh cycles before, and ``mesh_out_data`` follows it,
  except that a beat presented while ``mesh_rst_n`` is low or before the second edge after it rises is
  dropped.

Runs
----

Each run is one entry of the bench's plusargs and takes ``+test=NAME`` and ``+seed=N``. Cycle counts and
times are from the RTL in Verilator on this machine, seed 1.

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
       ``keystream_per_kcycle`` over 8,000 cycles after warm-up and fails under 950; in stepping B prints
       ``io_fold_conflict_cycles`` from ``FOLD_CONFLICTS`` over the window and fails above 0. It is the
       activity for power, and prints the window's bounds as ``workload_window_start_ns`` and
       ``workload_window_end_ns``.
     - R8, R9, R15, S6
     - 18,800
   * - ``test=latency``
     - Back-to-back epochs of 16 with cache-mem offered every cycle, then of 128 at the link rate, then of
       16 again, with io of random length throughout and ``CM_EPOCH_LEN`` changed under traffic. Prints
       the worst ``cm_latency_cycles``.
     - R3
     - 17,700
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
       new window is issued; ``CM_EN`` off and on under traffic; key loads under traffic within 200
       cycles.
     - R6, S3
     - 23,100
   * - ``test=resets``
     - Eight resets in an order drawn from the seed, in mid-traffic at the minimum lengths: core alone,
       core between edges with a beat offered, APB alone with an access in flight, mesh alone, all three
       together. An access starts in the first cycle after each reset. After a core reset ``CTRL``,
       ``CM_CTX``, ``IO_CTX`` and the counters read 0 and ``STATUS`` reads 1; the streams are loaded with
       fresh keys and traffic goes on with no keystream block used twice.
     - R4, R7
     - 50,100
   * - ``test=resets +seed=2``
     - The same with another order and other points of the traffic.
     - R4, R7
     - about 50,000
   * - ``test=crossing``
     - A core reset, an APB reset and both together at the minimum length, asserted in each APB cycle of a
       ``CTRL`` write and of a ``CTRL`` read and at two points within each cycle. An access that completes
       before the third APB edge after the core reset falls must have been carried out on the old state; a
       later one must stall until the core is out of reset and read the reset value. Then arms cut by an
       APB reset in each cycle, where ``ARM_STATUS`` must show that no arm was applied twice.
     - R5
     - 80,000
   * - ``test=registers``
     - Reset values of every register, the byte address bits, unlisted addresses and writes to read-only
       registers (``pslverr``), read and write with reserved bits, the ``CM_EPOCH_LEN`` range judged on
       bits 7:0, ``STATUS`` write one to clear, loads (loaded, same key, in use, same key after a core
       reset), arms (not loaded, in use, used since load, pending, ``ARM`` = 0, ``FORCE`` on ``IO_CTX``),
       a second ``KEY_CMD`` while busy, ``ID`` during a core reset, core registers across a core reset and
       an APB reset.
     - R4, S4
     - 28,300
   * - ``test=io``
     - TLPs of length 0, 1, 16 and 17 to 31 on every sub-stream, one sub-stream disabled and one enabled
       without a context, ``IO_EN`` changed under traffic, a TLP number crossing the 64-bit wrap, TLPs cut short by a
       first beat and beats without a first beat where one is due, mixed with cache-mem and random
       ``ct_out_ready``.
     - R15, S1, S2
     - 21,400
   * - ``test=mesh``
     - Mesh traffic at 60% and 100% with twelve mesh resets of 10 ns at random phases, and a core and an
       APB reset that the bus must not see.
     - mesh bus
     - 1,800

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
minutes and all eleven runs about 18 seconds one after another. The same files and plusargs run in the four-state
simulator (the command line of its own short check is in tools/), where unknown register contents show up
that two-state simulation hides.

Points the specification leaves open
------------------------------------

The bench accepts every reading below, or leaves the case out, until the interface specification
decides.

* Whether the io hold buffer also holds each TLP's header. The bench counts a header as a held word when
  it checks that ``io_in_ready`` stays high.
* Whether a TLP dropped for ``IO_EN`` or its length takes a TLP number of its sub-stream. Either is
  accepted.
* Whether a write outstanding when the core enters reset is applied after the reset or dropped. Either
  is accepted.
* An arm while the stream's pending slot is taken. Not tested.
* Whether a ``ct_out_`` beat must stay unchanged while ``ct_out_ready`` is low. Not checked.
* A read of ``KEY_CMD`` and ``apb_prdata`` with ``apb_pslverr``. Not tested.
* The load result for a context that is in use and holds the same key. Not tested.
* Whether ``CTRL.CM_EN`` = 0 discards the keystream window. Not checked.
* When a TLP's descriptor is freed. The bench counts a TLP as held until its MAC has left, or until the
  output passes it if it was dropped.

Known misses
------------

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
  runs with drops.
* Reloading a retired context is done only once every tag and MAC under it has left, as the
  specification requires of software; a reload before that is not tried.
* Scan inputs are held at 0, and ``scan_out`` is not checked, because once scan is inserted it follows the
  chains' flops in functional mode. Scan shift is covered by its own simulation.
* ``io_fold_conflict_cycles`` and the stepping-B rules run only once a design reads ``4B494442h`` from
  ``ID``.
