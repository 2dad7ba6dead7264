MAC partition
-------------

``ide_mac`` holds the 64 contexts, the issue contexts of both streams and the GHASH fold. The top asks
it for the key and IV of each cache-mem epoch and each io TLP, feeds it the ciphertext to fold, and
XORs the GHASH it returns with the encrypted J0. All of it runs on ``core_clk`` with the synchronized
core reset used synchronously. Datapath registers have no reset. Control registers have a synchronous
one.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``ide_mac``
     - memories, the port schedule's phase bit, the scan pins (tied off in RTL)
   * - ``ide_mac_control``
     - loaded and used bits, stream slots, arms, key loads, the cache-mem and io issue contexts
   * - ``ide_mac_fold``
     - cache-mem and io input queues, epoch contexts, fold contexts, engine arbitration
   * - ``ide_mac_stream`` (two)
     - one stream's two accumulators, its join and its finished results
   * - ``ide_mac_engine``
     - the GF(2^128) multiplier, two stages
   * - ``ide_mac_clmul_rows`` (four)
     - 32 rows of the 128 by 128 partial-product array

Memories
~~~~~~~~

Five macros sit behind the wrappers of rtl/mem. The row of a context is its number, and the row of a
stream is its number (0 for cache-mem, 1 to 8 for io sub-streams 0 to 7).

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - row
     - written
     - read
   * - ``u_key_store``
     - ``fakeram7_64x256``
     - key of context c
     - key load
     - key load (same-key check), activation, io switch-in
   * - ``u_subkey_store``
     - ``fakeram7_64x256``
     - {H, IV, 32 zero bits} of context c
     - key load
     - activation and io switch-in (IV), fold context reads (H)
   * - ``u_square_high``, ``u_square_low``
     - ``fakeregfile_64x64``
     - H squared of context c, bits 127:64 and 63:0
     - key load
     - fold context reads
   * - ``u_invocation``
     - ``fakeregfile_64x64``
     - invocation counter of stream s's active context
     - io switch-out
     - io switch-in

The plan put saved GHASH state in two of the regfiles. No GHASH state is ever saved, because an io epoch
is one TLP, folded from its header to its last block without a break, and a cache-mem epoch is never
switched out. Those two regfiles hold H squared instead, which does not fit in the subkey row next to H
and the IV (128 + 96 of 256 bits).

Port schedule
~~~~~~~~~~~~~

A phase bit toggles every cycle from reset. Even cycles belong to the issue side and odd cycles to the
fold side, so no port is asked for two accesses in one cycle. No macro is accessed while the core reset
is asserted. The wrappers assert the budget below.

.. list-table::
   :header-rows: 1

   * - macro
     - even cycle
     - odd cycle
     - budget
   * - key store
     - issue read (cache-mem first, then io)
     - key load read, then key load write
     - one access
   * - subkey store
     - key load write, else issue read
     - fold context read
     - one access
   * - H squared regfiles
     - write port: key load
     - read port: fold context read, with the subkey store; write port: key load
     - one read and one write, never at one row
   * - invocation regfile
     - read of the new sub-stream and write-back of the old one, with the issue read
     -
     - one read and one write, at different rows

The key load's subkey write takes an even cycle ahead of the issue side. That costs the issue side two
cycles once a load, and it bounds the load's wait.

Contexts and streams
~~~~~~~~~~~~~~~~~~~~

Each context has a loaded bit and a used bit in flops, cleared by a core reset. Each stream has an
active slot and a pending slot. A context is in use while it is in any of the 18 slots.

An arm is registered, checked in the next cycle and answered with ``arm_done`` two cycles after
``arm_valid``. It is refused when the stream number is above 8, the context is not loaded, is used, is
in use, or is the one being loaded. An accepted arm on a stream with no active context activates at once.
Otherwise it goes to the pending slot and replaces what was there. A forced arm (stream 0 with an active
context) also raises ``cm_force_req``.

Activation marks the context used and puts it in the active slot. It happens:

* at once, for an arm on a stream with no active context;
* for cache-mem, at ``cm_iss_epoch_done`` when a context is pending and no forced arm is, or at
  ``cm_force_switch`` while ``cm_force_req`` is high. A forced arm waits for the switch, not for the next
  boundary, and a switch without a forced arm is ignored;
* for io sub-stream s, when the top asks for the context of a TLP of s and a context is pending on s.

Key load
~~~~~~~~

The load registers its context, key and IV and runs these steps. ``load_ready`` is low from the first
step to ``load_done``.

#. In use: refused with result 2 if the context is in any stream slot.
#. Same key: the key row is read in the next odd cycle and compared in the following cycle. A context
   whose row holds an equal key is refused with result 1, whether it is loaded or not, because after a
   core reset the row still holds the key used before the reset.
#. The key row is written in the odd cycle after the compare, and the loaded bit falls.
#. ``hreq_valid`` with the new key until ``hreq_ready``, then wait for ``hresp_valid`` and take H.
#. H squared, from an XOR network on H in the fold side, since squaring in GF(2^128) is linear. It takes
   two cycles and no engine cycle.
#. In the next even cycle the subkey row {H, IV, 0} and both H squared rows are written, the loaded bit
   rises, the used bit falls, and cached fold contexts of this context are dropped.
#. ``load_done`` for one cycle with the result.

A load ends at most 127 cycles after the core cycle in which ``KEY_CMD`` is written, whatever the
traffic. The specification's limit is 200. We count each step at its worst:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ``load_valid`` from the register file, the request registered
     - 2
   * - in-use check, key read in the next odd cycle, compare, key write
     - 5
   * - ``hreq_valid`` taken (no other request is outstanding)
     - 1
   * - the top's scheduler gives the request priority once it has waited 32 cycles
     - 32
   * - the entry bus frees, then a ring slot of the chosen lane
     - 50
   * - through the lane, ``hresp_valid``, H registered
     - 32
   * - H squared
     - 2
   * - store in an even cycle, ``load_done``, ``KEY_STATUS.BUSY`` falls
     - 3

Each of the two waits for a lane is at most 25 cycles, because a ring slot comes free 32 cycles after it
was taken and a lane fills at most one of its eight slots a cycle. In an idle slice none of the waits
occurs, and a load ends within 47 cycles. The unit bench's ``load_full_rate`` run measured 76 cycles
under full-rate cache-mem with the latest H that the top allows.

Issue contexts
~~~~~~~~~~~~~~

The cache-mem issue context is a key, the fixed 32 IV bits and a 64-bit invocation counter in flops.
``cm_iss_valid`` falls when a context activates, and rises three or four cycles later, after the key and
subkey rows have been read in an even cycle. The invocation starts at IV[63:0] and steps at each
``cm_iss_epoch_done``, so the IV of the next epoch is presented from the cycle after the pulse.

One io issue context serves all eight sub-streams, together with its sub-stream number and context. When
``io_iss_req`` names the loaded sub-stream and nothing is pending on it, ``io_iss_valid`` rises in the
next cycle. Otherwise the context is switched: in an even cycle the old sub-stream's invocation is written
back to its row and the new one's key, IV and invocation are read, and ``io_iss_valid`` rises four or
five cycles after the request, later when a cache-mem activation or a key load takes the even cycle. A sub-stream whose context was activated since it was last switched in
starts from IV[63:0] instead of its row. ``io_iss_drop`` is a one-cycle pulse when the sub-stream has no
context. The answer stays while ``io_iss_req`` is held with the same ``io_iss_sid``, and falls when either
changes or at ``io_iss_tlp_done``, which also steps the invocation.

Fold engine
~~~~~~~~~~~

An operation is X <- (X xor B) * M in GF(2^128) with the GCM bit order (bit 127 of a block is the
coefficient of x^0). The engine takes one operation per cycle and returns it two cycles later:

* decision cycle: a stream's request is granted and its operand and multiplicand are registered;
* stage 1: four row groups of 32 by 128 give four 159-bit carry-less products, which are registered
  (636 flops);
* stage 2: the groups are joined and reduced by x^128 + x^7 + x^2 + x + 1.

The multiplicand reaches all 128 rows, so it is registered in four copies, one for each row group of 32.
The operand is registered in four copies too, one for each group of 32 columns, so no register drives more
than 32 gates of the array. An accumulator's next operation is decided in the cycle in which its previous
result leaves stage 2. That result arrives last, so the engine adds it to the registered operand through
one AND and one XOR, and the recurrence is exactly two cycles.

Fold schedule
~~~~~~~~~~~~~

Each stream folds into two accumulators. Block 1 goes to X0, block 2 to X1, and so on, each with M = H
squared. After the last of n blocks (the header counted for io), the accumulator that took it is A and
the other is B, and

    GHASH = A xor ((B xor L) * H)

where L is the length block (0 and 128n for cache-mem, 128 and 128N for io). The join is one engine
operation issued in the cycle after the last block. It reads B, whose last block was two or more cycles
earlier, and its result is XORed with A as it leaves stage 2. An accumulator that has taken no block in the
epoch counts as zero, which covers n = 1. An epoch costs n + 1 operations.

.. list-table::
   :header-rows: 1

   * - cycle after the last block's edge at the pins
     - cache-mem
   * - 1
     - block held in the pin register
   * - 2
     - block decided from the queue
   * - 3
     - join decided
   * - 5
     - join leaves stage 2, GHASH written
   * - 6
     - ``cm_ghash_valid``

Cache-mem has priority on the engine, then io. An io operation that finds the engine taken waits, and ``fold_conflict`` is high in the next cycle for each such cycle.

``cm_fold_close`` enters the cache-mem queue as an end without a block, and closes the open epoch with the
blocks folded so far. If that count is zero, no result is made. Every fold input is registered at the partition's pins, so nothing but those flops and their clock
gates' enables sits behind the fold pins' budget of 20% of the period. The io input is then a three-entry queue behind ``io_fold_ready``, one
entry more than before the pin register, so that io still folds one block per cycle. ``io_fold_ready`` counts
the block in the pin register, so a block never reaches a full io queue.

Each stream holds two finished results. A join is issued only with an entry free for its result, counted
at issue, so the top must take a cache-mem result before the end of the next epoch. With epochs of 16
blocks or more that leaves at least 16 cycles.

Cache-mem queue
~~~~~~~~~~~~~~~

``cm_fold_`` has no ready, so blocks wait in an eight-entry queue while the engine does other work. The
head entry is a register of its own and feeds the engine's operand, so the operand comes from flops. Seven
entries behind it refill the head in order, and a block goes straight to the head when those seven are
empty. A push is always written, also when all eight entries are held and the head is taken in that
cycle. The partition asserts that no block comes while all eight are held and the head stays.

In steady flow the queue holds one block, the one that arrives while the block ahead of it is folded. Each
cycle in which the stream has a block queued but no engine operation for it leaves one more block in the
queue, and each cycle without a block on ``cm_fold_`` takes one out again. The cycles without an
operation are:

* the join, once an epoch, which the cycle that the top leaves free for the epoch's tag pays for, up to 16
  cycles later;
* a context that was not read ahead when its epoch reaches the head, two cycles (see Fold contexts).

A key load takes no engine cycle (see Key load). The queue therefore holds at most four blocks with one
late context: the steady block, one join not yet paid for and the late context's two. A late context's
blocks stay until cache-mem leaves a cycle free beyond its tag slots, so the eight entries cover three
late contexts between such cycles. The slice's contexts are never late (see Fold contexts).

Fold contexts
~~~~~~~~~~~~~

The fold side keeps H and H squared of the epoch being folded in flops, for each stream.

Cache-mem epochs come in issue order through an eight-entry epoch queue, one context number per epoch,
pushed when the issue side starts the epoch. The fold side takes the head's context for its blocks, so a
rekey changes H at exactly the epoch whose key changed. A second context register is read ahead for the
next epoch in the queue, from the subkey store and the H squared regfiles in an odd cycle, and becomes
current at the join of the epoch ahead of it. The first block of the new epoch is then folded in the cycle
after that join, as at any epoch boundary. The epoch queue is popped when an epoch's join is issued, or
when it closes empty.

The read is ready three cycles after its epoch becomes second in the epoch queue, because it waits for an
odd cycle and its data are registered in the cycle after the read. A context that is not ready at the join
becomes current once it is read, and the epoch's first block waits at most two cycles more, as long as the
epoch was pushed no later than its first block reached ``cm_fold_``. This does not happen in the slice,
because epochs hold 16 blocks or more and an epoch is pushed when it is issued, at least the lane's 30
cycles before its first block is folded.

At ``cm_force_switch`` the epochs issued ahead of the closed one were flushed by the top. The epoch queue
keeps as many entries as there are ends still to come: ends in the cache-mem queue plus a join not yet
issued. The rest is dropped, and the new context's first epoch is pushed behind them.

The io fold context changes at a header block whose ``io_fold_ctx`` differs from the one held. The
previous TLP's join must have been issued first, because it multiplies by the previous H. The read takes
an odd cycle and the header waits two to four cycles meanwhile, which fills the io queue and lowers
``io_fold_ready``.

Stepping B
~~~~~~~~~~

Stepping B (eco/stepping_b.patch, applied to a copy of the tree) adds a second engine that serves the io
stream alone. The io stream keeps its own accumulators, queue and fold context, and its requests go to
the new engine, which takes one in every cycle, so ``fold_conflict`` is tied to 0. The main engine serves
cache-mem alone. Pins, the port schedule and every other unit stay as in stepping
A.

A second schoolbook array would cost about as much as the first, so the io engine is one-level
Karatsuba. With a = a1 x^64 + a0 and b = b1 x^64 + b0, three 64 by 64 products give

    a b = a1 b1 x^128 + (a1 b1 + a0 b0 + (a0 + a1)(b0 + b1)) x^64 + a0 b0

which is 12,288 partial products against 16,384. The stages and the recurrence are those of the main
engine:

* the operand is registered in two copies, one for each group of 32 columns. The multiplicand is
  registered with its half sum b0 + b1 in two copies, one for each group of 32 rows, and the sum is
  formed ahead of the register because H and H squared are known early;
* stage 1 forms the three products in two row groups each (six 95-bit partial products, 570 flops),
  the middle one from the operand copies' half sum;
* stage 2 joins the groups, recombines the halves and reduces.

Against the main engine, the middle product's rows pass one more gate in stage 1, and stage 2's XOR
trees take more terms for the recombination.

Retired contexts
~~~~~~~~~~~~~~~~

A context can be loaded again once it has left both slots of its stream, but epochs and TLPs issued under
it can still be waiting to be folded. A fold context read after the new load takes the new H, and the MAC
of such an epoch or TLP is then wrong. The interface specification's Contexts
and keys section gives the register reads after which software may load it again.

Verification
~~~~~~~~~~~~

The unit testbench (tests/mac) checks the partition against its own AES-256 and GHASH, written in the
bench. It first checks that reference against the GCM specification's AES-256 test cases 13 to 18 (The
Galois/Counter Mode of Operation (GCM), test vectors, as typed in tests/cases). Then it checks the
partition on:

* test cases 14 and 15 as cache-mem epochs, whose GHASH is the tag less the encrypted J0;
* cache-mem epochs of 1 to 60 blocks, and a rekey with epochs issued ahead of the fold;
* io TLPs of 0 to 16 payload beats on switching sub-streams, arms at once and pending, and drops;
* both streams at random rates together, with ``fold_conflict`` counted;
* six forced rekeys, with the close after some blocks, after none, or not sent, and the switch swept over
  the cycles after the close;
* key loads with H from a stubbed ``hreq``, loads refused for the same key and for a context in use, arms
  of contexts not loaded, used or in use, and a reload of a retired context;
* cache-mem alone with a block in every cycle but the tag slot, for eight epochs of 128 blocks, where the
  last GHASH must come at most 8 cycles after the last block;
* a core reset, after which no stream is active and no context is loaded.

``tests/mac/run.sh`` runs it on six seeds and once more with a wrong H (``+bad_h``), which must fail.
Stepping A must show io folds waiting for the engine in the mixed run. With the stepping B patch the
script passes ``+stepping_b``, and the bench then fails on any cycle of ``fold_conflict``.
