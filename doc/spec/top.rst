Top
---

The core-domain datapath at the top is ``ide_core``. It takes cache-mem and io beats at the north ports,
hands counter blocks to the four lanes over one shared entry bus, reads their keystream back by address,
applies it, and sends ciphertext, tags and MACs to ``ct_out_``. Every slice port of ``ide_core`` has one
flop stage at the boundary. The only port that steers logic before a flop is ``ct_out_ready``, which
selects between the output register and its skid entry. Ports also reach clock gate enables (see Clock
gating).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - scheduler
     - ``ide_core_issue``
     - cache-mem window, io TLP issue, hash-subkey requests, lane choice, entry bus
   * - keystream fetch
     - ``ide_core_fetch`` (one per class), ``ide_core_read_port``
     - buffer regions, per-lane prefetch, J0 records and J0 queue, the lanes' read ports
   * - cache-mem path
     - ``ide_core_cm_path``
     - input stage, XOR, ciphertext queue, epoch framing, tags, ``cm_in_ready``, forced rekey
   * - io ingress
     - ``ide_core_io_ingress``, ``ide_core_io_desc``, ``ide_core_io_hold``
     - input stage, drop at the first beat, hold buffer writes, TLP descriptors
   * - io path
     - ``ide_core_io_path``
     - hold buffer reads, XOR, header and ciphertext folds, output queue, MAC beats
   * - egress
     - ``ide_core_egress``
     - arbitration, output register and skid entry, tag and MAC counters

Buffer regions
~~~~~~~~~~~~~~

Each lane's 128-block buffer is split into four regions, each a ring with its own write and read
pointer. The top reads by address, so a full io region never holds up cache-mem keystream and the reverse.
J0 blocks have regions of their own because they are issued before their epoch's data and used after it.

.. list-table::
   :header-rows: 1

   * - addresses
     - region
     - ``entry_tag[2:0]``
   * - 0 to 55
     - cache-mem data blocks
     - 0
   * - 56 to 63
     - cache-mem J0 blocks
     - 1
   * - 64 to 119
     - io data blocks
     - 2
   * - 120 to 127
     - io J0 blocks
     - 3
   * - none (``entry_write`` = 0)
     - hash subkey
     - 4

``entry_tag[3]`` is the cache-mem generation, which a forced rekey toggles. A cache-mem result of the
old generation is still written by its lane, but the top does not count it. Results of one lane leave in
entry order, so a stale write always lands before the new block that reuses its address.

The top counts, per lane and region, the results that have come back and not yet been read. A block is
read only when its lane's count is not zero. The scheduler gives a block to any free lane, so the fetch
keeps the order of data blocks as a queue of lane numbers (64 deep per class), and the J0 blocks as a
queue of records (lane, slot and, for cache-mem, the epoch length; 8 deep per class).

Scheduler
~~~~~~~~~

The scheduler loads the entry bus in every cycle in which some lane can take a block and some class has
credit. It keeps a model of each lane's entry register and of its ring of ``2 * ROUND_UNITS`` slots, in
which a block holds its slot for ``PASSES`` laps, driven by the entry handshake alone. From the model it
offers the block to the lane whose next free ring slot comes first, with rotation between ties, so a lane
can be fed in two cycles in a row. An offer is held until the lane takes it, so a wrong model would cost
cycles but never a block. Two cache-mem data blocks in a row never go to the same lane.

An earlier rule offered only lanes already showing ``entry_ready`` and never one lane twice in a row. The
lanes' free slots then bunched, and the bank settled at eight blocks in nine cycles: the sustained mixed
workload gave 888 beats per 1000 cycles (bench at cec8962) against 956 with the model (c92c33e).

.. list-table::
   :header-rows: 1

   * - priority
     - class
     - credit
   * - 1
     - hash subkey, once its request has waited 32 cycles
     - one request at a time
   * - 2
     - cache-mem
     - fewer than 48 data blocks issued and not yet accepted at ``cm_in_`` (the window)
   * - 3
     - io
     - fewer than 48 io data blocks issued and not yet used; a J0 record free
   * - 4
     - hash subkey
     - one request at a time
   * - 5
     - cache-mem beyond the window
     - fewer than 54 data blocks issued and not yet accepted

The last row fills the cycles that io leaves between TLPs, while the top waits for the context of the
next TLP. That keystream is then not issued later, so the bank stays busy. 54 keeps a lane's 56-block
region from overflowing even if every block went to one lane.

Cache-mem blocks follow the epoch. The scheduler issues J0 (counter 1) and then the epoch's ``E`` data
blocks (counters 2 to ``E`` + 1) under ``cm_iss_key`` and ``cm_iss_iv``, with ``E`` taken from
``CM_EPOCH_LEN`` when J0 is issued. A J0 block needs the cache-mem credit of the table above but is not
counted in it. ``cm_iss_epoch_done`` is a one-cycle flop pulse after the last data
block has been put on the entry bus. No cache-mem block is issued while it is high, so the partition has
one cycle to present the next epoch's IV or to lower ``cm_iss_valid``.

io TLPs are issued in input order. For the TLP at the head of the issue queue the top raises
``io_iss_req`` with ``io_iss_sid`` and holds both until ``io_iss_valid`` or ``io_iss_drop``. The top takes
the first answer, latches ``io_iss_key``, ``io_iss_iv`` and ``io_iss_ctx``, and lowers the request in the
next cycle. It then issues J0 and the TLP's ``N`` data blocks and pulses ``io_iss_tlp_done`` one cycle after
the last of them, with ``io_iss_sid`` still unchanged. The next request starts at least one cycle later.

A hash-subkey request is taken when ``hreq_ready`` is high (no request outstanding). The block is the
zero block, written nowhere, and the lane's ``done_data`` is returned as ``hresp_data`` one cycle after it
leaves the ring.

Prefetch
~~~~~~~~

Cache-mem has three prefetch entries per lane and io two, filled in that lane's order as soon as its results are
back. A lane whose buffer port is taken by a ring write (``read_ready`` low) delays only its own entries.
Data keystream is used from the head of the lane that the order queue names. A read request is a flop,
held until the lane takes it, and cache-mem reads go first on a lane's port.

The J0 block of a cache-mem epoch is read when the epoch's first data beat is XORed, and that of an io TLP
when its encryption starts. Each goes into a two-entry J0 queue, which the tag or MAC empties.

Cache-mem path and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat accepted at edge ``t`` takes this path when nothing is ahead of it:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - ``t``
     - the input register takes the beat
   * - ``t`` + 1
     - XOR with the head prefetch entry; the ciphertext enters the ciphertext queue and the
       ``cm_fold_`` register
   * - ``t`` + 2
     - the egress moves it into the output register
   * - ``t`` + 3
     - taken at ``ct_out_``

The other two cycles of the five-cycle bound are spare: one for a tag that goes ahead of the beat, and
one for a beat already held in the output register, the skid entry or the queue. ``cm_in_ready`` is a
flop, computed one cycle ahead. It is high only when

* ``CTRL.CM_EN`` is 1, no forced rekey is pending or in progress, and the window has been full once since
  the last reset, enable or rekey;
* the beats ahead of the next one are at most five, counting the output register, the skid entry, the
  input register, the queue, a tag or io beat entering the output register now, the beat that may be
  accepted in this cycle and the next beat itself, less the beat taken at ``ct_out_`` now;
* the prefetch holds keystream for the beat in the input register, the beat that may be accepted now and
  the next one;
* no tag is outstanding, or the next beat is at most the 15th of its epoch.

A beat accepted in steady flow sees three ahead. A tag adds one, and the next beat that would make six
waits a cycle, which returns the spare. At the link rate that is the only wait, at most one per tag
(checked in the bench's linkrate run). Cache-mem offered in every cycle also waits at times on the third
rule, which gives the rate stated in the interface specification's Cache-mem stream section.

Tags
~~~~

The epoch's last ciphertext goes out on ``cm_fold_`` with ``cm_fold_last``. The top takes ``cm_ghash``
when it has the epoch's J0 keystream and no tag is waiting, and holds ``cm_ghash`` XOR ``AES(K, J0)`` in
the tag register. The tag is released when the epoch's last data beat has left the ciphertext queue. A
released tag goes to the output register ahead of cache-mem data, so it follows its epoch at once and
leaves before the next epoch's 16th beat. The fourth rule of ``cm_in_ready`` holds that order if the
partition answers late.

io path
~~~~~~~

The first beat of a TLP is dropped at once (nothing stored, ``stat_io_dropped`` pulsed) when
``CTRL.IO_EN[s]`` is 0 or ``io_in_len`` exceeds 16. The rest of its beats are counted and discarded.
Otherwise the header and the payload beats are stored in the hold buffer, header first, and a descriptor
(sub-stream, length, first word, words written, context, drop) is queued. The hold buffer has two banks of
128 words, even and odd, each made of two ``ide_regfile_128x64`` side by side, so the header and the
first payload beat are written in one cycle.

``io_in_ready`` is a flop, computed a cycle ahead from the words and descriptors in use after this
cycle's writes, by the rule in the interface specification's io stream section.

A TLP that ``io_iss_drop`` refuses is skipped at the egress end, one word per cycle, and pulses
``stat_io_dropped`` at the answer. A ``io_in_first`` where a payload beat was due closes the open TLP as
cut short. It is dropped and counted, and its keystream, if issued, is read and discarded in order.

For every other TLP the io path reads the words in order through a two-entry stage. The header goes to
``io_fold_`` with ``io_fold_first``, ``io_fold_ctx`` and ``io_fold_len`` (and ``io_fold_last`` when ``N`` is 0)
and into a two-entry header queue. Each payload beat is XORed, folded and put into an eight-entry output
queue. When ``io_fold_ready`` is low the stage waits. ``io_ghash`` XOR ``AES(K, J0)`` forms the MAC beat,
which follows the last data beat, or stands alone with the header when ``N`` is 0. A new TLP starts only
while fewer than two TLPs have a header that has not yet left.

Egress
~~~~~~

The egress picks one beat per cycle into the output register, or into the skid entry while the output
register waits. Its order is: a released tag, cache-mem data, then io. The skid entry must be empty for a
new pick. io beats of one TLP come from one queue in order, and the MAC beat is sent before the queue moves
on, so no beat of another TLP comes between them. ``stat_cm_tag_sent`` and ``stat_io_mac_sent`` pulse one
cycle after such a beat is taken at ``ct_out_``.

Forced rekey
~~~~~~~~~~~~

While ``cm_force_req`` is high:

#. ``cm_in_ready`` falls and cache-mem issue stops.
#. The beats already accepted are XORed, folded and moved to the egress.
#. If the open epoch holds beats, the top pulses ``cm_fold_close`` and counts that epoch's tag as owed.
#. Once every owed tag has been formed and released, the cache-mem fetch is flushed (prefetch entries,
   order queue, J0 records, counts), the window and epoch issue state are cleared, and the generation bit
   toggles.
#. ``cm_force_switch`` pulses in the next cycle. The top then waits for ``cm_force_req`` to fall.

The window then refills under the new context from epoch 0, and ``cm_in_ready`` rises when it is full.

Unit testbench
~~~~~~~~~~~~~~

tests/core holds a bench of ``ide_core`` alone, with behavioural lanes (a keyed XOR mix, a ring of
eight slots that each hold a block for four laps, a flop ``entry_ready``, ``read_ready`` low on ring
writes) and a behavioural MAC partition. Its runs
are listed below. ``tests/core/run.sh`` builds and runs them all.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - basic
     - mixed traffic, io lengths 0 to 16, a hash-subkey request
   * - latency
     - cache-mem offered every cycle across back-to-back epochs of 16, worst latency at most 5
   * - linkrate
     - cache-mem alone at 0.741 beats per cycle in epochs of 128, no backlog
   * - mixed
     - the sustained mixed workload, output beats in 1,000 cycles
   * - stall
     - ``ct_out_ready`` low for 1,000 cycles with both inputs loaded, then released
   * - random
     - random ``ct_out_ready`` and ``io_fold_ready``, epoch length changed during traffic
   * - rekey
     - forced rekey during an epoch, closed epoch's tag, new context from epoch 0
   * - drop
     - io sub-streams disabled or without context, lengths over 16, cut-short TLPs

Every run checks each output beat's data, kind, sub-stream and header sideband, tag values and positions,
io MAC values, the counters' pulses and, for beats whose ``ct_out_ready`` stayed high, the latency bound.
