Reference model
---------------

The reference model gives what the slice must produce. It is Python 3.11 with the standard library
only, in model/, with its tests in tests/model. Two Murphi models in model/murphi check the stream
protocol and the top's pipeline. ``make model`` runs the tests and both Murphi models. It is not part
of CI.

AES-256 and GCM
~~~~~~~~~~~~~~~

``model/aes.py`` is AES-256 encryption: the S-box is built from the field inverse and the affine map,
the key expansion gives 15 round keys, and a block runs 14 rounds with no column mix in the last.
``model/gcm.py`` holds the GF(2^128) multiply in the GCM bit order, GHASH, ``inc32``, counter mode and
GCM encryption with the full 128-bit tag, for any IV length.

It also holds the MAC partition's fold, ``ghash_two_accumulators``. Blocks go alternately to X0 and
X1, each step X <- (X xor B) * H^2. The accumulator that took the last block is A and the other is B,
and GHASH = A xor ((B xor L) * H). A test compares it with plain GHASH for every length from 1 to 130
blocks and 70 more random lengths, each with its own H.

Typed-in vectors are in tests/cases. Each file has one hex word per line and ``//`` comments, so the
bench can read it with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - source
     - layout, 128-bit words
   * - ``fips197_c3.txt``
     - FIPS-197, Appendix C.3 (AES-256)
     - key bytes 0 to 15, key bytes 16 to 31, plaintext, ciphertext
   * - ``gcm_aes256.txt``
     - The Galois/Counter Mode of Operation (GCM), Appendix B, test cases 13 to 18
     - per case: {case, IV bytes, AAD bytes, text bytes} as four 32-bit fields, two key words, then
       IV, AAD, plaintext and ciphertext, each zero-padded to whole words, then the tag; a zero
       word ends the list

Framing model
~~~~~~~~~~~~~

``model/ide_model.py`` is a transaction model of the slice. ``Slice`` takes events in the order given
and keeps the output of each class in its own list: ``cm_out`` for cache-mem data and tags, ``io_out``
for io beats and MACs. Each entry is a ``Beat`` with the ``ct_out_`` fields (kind, data, sub-stream,
header valid, header, length). ``run(events)`` applies a list of event tuples to a new model.

.. list-table::
   :header-rows: 1

   * - call
     - register action or traffic
     - result
   * - ``load_key(ctx, key, iv)``
     - ``KEY_CTX``, key and IV staging, ``KEY_CMD``
     - ``RESULT``: 0 loaded, 1 same key, 2 in use
   * - ``arm(stream, ctx, force)``
     - ``CM_CTX`` (stream 0) or ``IO_CTX[s]`` (stream s + 1) with ``ARM`` = 1
     - ``True`` when refused
   * - ``write_ctrl(cm_en, io_en)``, ``write_epoch_len(value)``
     - ``CTRL``, ``CM_EPOCH_LEN``
     - ``write_epoch_len`` returns ``True`` for ``apb_pslverr``
   * - ``core_reset()``
     - ``core_rst_n``
     -
   * - ``cm_beat(data)``
     - one cache-mem beat; ``ProtocolError`` where ``cm_in_ready`` would be low
     - the ciphertext
   * - ``io_tlp(hdr, sid, len, payload)``
     - one io TLP with its ``len`` payload beats
     - ``True`` when dropped
   * - ``cm_ctx_read()``, ``io_ctx_read(s)``, ``cm_epochs_sent``, ``io_tlps_sent``, ``io_dropped``
     - register reads
     -

The tags in ``cm_out`` stand right after the last beat of their epoch, the earliest place allowed.
``check_cm_output(expected, observed)`` compares a captured cache-mem stream with it, and lets each tag
move up to the 15th data beat of the next epoch. Every counter block that encrypts data or forms a tag
goes through ``KeystreamLog``, which records any (key, counter block) used twice.

The model had to decide these points:

* An arm reaches the first epoch presented for issue after it, and a ``CM_EPOCH_LEN`` write the first
  epoch whose J0 is issued after it. The slice issues up to 54 data blocks beyond the beats accepted (48
  while io or a subkey request wants the slot); J0 blocks are not counted but wait for the same credit.
  It presents an epoch once the previous epoch's last data block is issued, so at rest in epochs of 18,
  27 or 54, with io idle, the write reaches one epoch earlier than an arm. The model issues whole epochs
  and applies both at the first epoch it issues after them. ``Slice(cm_lead)`` says how many cache-mem
  blocks, J0 blocks included, it has issued at and beyond the next beat's block when an event happens.
  The default of 48 is short of the slice's lead. With io idle and the stream at rest on an epoch
  boundary, a lead of 57 gives the slice's activation epoch in epochs of 16 (the fifth) and 55 in epochs
  of 48 (the third). In epochs of 18, 27 and 54 no one lead gives both the arm's epoch and the write's. A
  test whose arm or write must land on a given epoch uses a lead of 0.
* An io arm reaches the next TLP of its sub-stream in event order, so a bench that compares must keep
  the sub-stream idle around the arm.
* A second arm on a stream with a context pending replaces it, and the replaced context stays unused.
* Dropped TLPs take no TLP number.
* A TLP cut short by ``io_in_first`` is not modelled; ``io_tlp`` with the wrong number of beats raises
  ``ProtocolError``. Whether the cut TLP took a TLP number depends on when its issue started.
* A core reset clears the lists' open state but not what was already output. Beats in flight at a
  reset are lost in the slice and are not in the model.

The tests check every cache-mem epoch and io TLP against plain GCM encryption (epoch IV with no AAD,
TLP IV with the header as the AAD), the epoch and TLP numbering with the 64-bit wrap, early close at a
forced rekey, an epoch boundary at a forced rekey (no tag), the activation epoch with a lead of 0 and of
48, load and arm refusals, the header sideband and the zero-length MAC beat, the three drops,
and 3,000 random events with rekeys and forced rekeys that must repeat no keystream block. They run in
about 2 seconds (``python3 -m pytest -q tests/model``). With one byte of test case 15's tag changed,
or of the FIPS-197 ciphertext, the suite fails.

Bench vectors
~~~~~~~~~~~~~

``python3 model/gen_vectors.py`` writes four files into tb/vectors with the default seed 1. Each file
starts with a line that names the script and the file's own seed, then comment lines with its layout.
Every other line is one 128-bit word. A test regenerates them and fails if the committed files differ.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``aes256.hex``
     - 64 cases of key (two words), block, AES-256 result
   * - ``ghash.hex``
     - 16 cases of block count n, H, n blocks, result; the result is Y_n with Y_i = (Y_(i-1) xor B_i)
       * H and no length block added; counts are 1, 2, 3, 130 and 12 random ones up to 40; a zero
       count ends the list
   * - ``cm_epoch.hex``
     - context, ``CM_EPOCH_LEN`` (16), two key words, {IV, 32'h0}, 16 plaintext beats, 16 ciphertext
       beats, the tag: epoch 0 after a load, the length write, ``CM_EN`` and the arm
   * - ``io_tlps.hex``
     - context, sub-stream, two key words, {IV, 32'h0}, then two TLPs of one sub-stream (4 payload
       beats, then none), each as {TLP number, length} in two 64-bit halves, header, payload, and
       each output beat as {kind in 17:16, header valid in 12, sub-stream in 10:8, length in 4:0} and
       its data

Murphi models
~~~~~~~~~~~~~

Both models are checked by rumur with 4 threads, each compiled with ``gcc -O2 -mcx16``. Idle fields are
undefined, and the pipeline model keeps block, epoch, TLP and beat numbers relative to the next one to be
accepted or to leave, and buffer addresses relative to each region's write pointer, so that states that
differ only by an offset are one state.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``stream.m``
     - 8,322,062
     - 107 s
     - no error, three liveness properties hold
   * - ``pipeline.m``
     - 428,845
     - 56 s
     - no error, five liveness properties hold

``stream.m`` models the protocol as messages between the register side, the scheduler, two lanes, the
egress and the MAC partition. Register actions (load, arm, forced arm, ``CM_EPOCH_LEN``) happen at any
time and are taken by the MAC partition at once. The MAC partition presents each cache-mem epoch to the
scheduler, records it in its epoch queue, and takes ``cm_iss_epoch_done`` as a message. Lanes return
results in entry order per lane and in any order across lanes. The egress sends a beat only when its
block is in the buffer, folds it at once, and sends the tag when the GHASH and the J0 block are both
there. It checks:

* every block is issued under its stream's active context, and each block after a load of a context
  follows the previous one in (epoch or TLP number, counter), so no counter block is issued twice;
* a context is used by one stream;
* a lane result lands only in a buffer entry reserved for it;
* data beats use their blocks in counter order, a new context starts at epoch 0 and only at an epoch
  boundary, and each fold belongs to the MAC partition's oldest epoch;
* each tag uses its own epoch's J0 and a GHASH over exactly the beats sent, and the next epoch's
  second beat waits for it (the 16th, scaled);
* from every state, a cache-mem beat can be taken again, every tag leaves and the io hold buffer
  drains.

It is cut down to three contexts, two epoch or TLP numbers per load, epochs of 2 or 3 beats, two lanes
with one block each, a window of two data blocks, two J0 entries, one io sub-stream, and io TLPs without
payload held one at a time. A stream whose context has used its two numbers waits for a new one, which
the register side may be unable to give when every context is in use, so the liveness properties accept
that state. Core reset and the key values are left out; the keys are abstract and a load always brings
a new one.

``pipeline.m`` models the top cycle by cycle as the top's section of this specification states it: the
entry bus register and lane rotation, lanes that take a block every second cycle and write it three
cycles later, four buffer regions per lane with write and read pointers, counts and reads by address,
the read port with its request flop and the ring write that takes the port, two prefetch entries per
lane and class, the order queues and J0 records, the scheduler's credits (window, io credit, cache-mem
beyond the window), the cache-mem input register, ciphertext queue, tag register and release,
``cm_in_ready`` with its four conditions, the io descriptors, TLP issue handshake, io path and output
queue, and the egress with its output register, skid entry and priority (a released tag, cache-mem data,
then io). The MAC partition returns a cache-mem GHASH three cycles after the last block and holds two
finished results. Forced rekeys follow the top's five steps with the generation bit. It checks:

* a result is written only to a slot that it owns, and a result of the old generation never lands on
  unread keystream;
* no region slot is given out again before it is read;
* every beat is XORed with its own block of the current generation, every tag and io MAC takes its own
  J0;
* cache-mem beats, tags and io beats leave in order, each tag after its epoch's last beat and at most
  two beats of the next epoch ahead of it (15, scaled), the header sideband on the first beat of a TLP;
* a cache-mem beat taken with ``ct_out_ready`` high since its acceptance has a latency of at most 5;
* no queue overflows, and the MAC partition never holds more than two finished results;
* from every state everything drains and ``cm_in_ready`` rises again; with both inputs loaded, cache-mem
  beats, tags and io MACs keep leaving.

It runs in two modes from two start states. In REKEY, cache-mem is offered at will, ``ct_out_ready``
changes at will and forced rekeys come at any cycle once the window has filled and the lanes hold no
block of the old generation, since a forced arm needs a register access and so comes far apart. In
LOADED, both inputs are offered in every cycle and ``ct_out_ready`` is low for any number of cycles and
then high for good (finding R2). Sizes are two lanes, regions of 3, 2, 2 and 2 slots, a window of two
data blocks with one more beyond it, two io credits, epochs of 3 beats, io TLPs of 0 or 1 payload beats
on one sub-stream, and three descriptors. Left out: key loads and hash-subkey requests, ``io_fold_ready``
low, the io drop paths, changes of ``CM_EPOCH_LEN``, and io and forced rekeys together.

Findings
~~~~~~~~

Each finding was a counterexample of a first form of a model. The constants named below restore that
form. Each is a bench case.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
     - rule that fixes it
   * - ``rekey_stale_result``
     - ``stream.m``, ``FLUSH_WAITS_FOR_LANES`` false: a forced arm while the first J0 block of the old
       context is in a lane; the top flushes and switches, and the lane result lands in a freed J0
       entry that the new context is about to use (10 steps)
     - a cache-mem result issued before a forced switch is never used: the top tags blocks with the
       cache-mem generation and drops old ones (``stream.m`` waits for the lanes instead)
   * - ``rekey_at_boundary``
     - ``stream.m``, ``FORCE_HOLDS_ACTIVATION`` false: a forced arm just before an epoch boundary; the
       MAC partition activates the pending context at ``cm_iss_epoch_done``, its epoch 0 J0 is issued
       and flushed, and after the switch epoch 0 is issued again under the same key (12 steps)
     - while a forced arm is pending, an epoch boundary activates nothing; the context becomes active
       only at ``cm_force_switch``
   * - ``rekey_after_epoch_end``
     - ``stream.m``, ``CLOSE_WAITS_FOR_TAG`` false: an epoch ends, one beat of the next is sent, and a
       forced close follows before the first tag has formed; two finished epochs wait at once (22
       steps)
     - the MAC partition holds two finished results and the top counts every owed tag
       (``pipeline.m`` checks this form); ``stream.m`` holds the close until the previous tag has left
   * - ``rekey_read_in_flight``
     - ``pipeline.m``, ``FLUSH_DROPS_READS`` false: a forced rekey while a cache-mem read request waits
       in a lane's request flop; the flush frees the slot and the read returns keystream that no block
       owns (9 cycles)
     - the flush also drops cache-mem read requests and read data in flight, which the read port does
       by comparing the generation of each returning read

Mutations showed that the other checks can fail: regions of one slot give a region overflow, a
``BEATS_AHEAD`` of 7 breaks the latency bound, an io credit that is never returned violates "io MACs
leave", and a cache-mem path without the fourth ``cm_in_ready`` condition overflows the ciphertext
queue.
