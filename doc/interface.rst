Interface specification
=======================

Khatanga-IDE is the transmit side of CXL integrity and data encryption for one x4 link. It encrypts
cache-mem flits and io TLPs with AES-GCM under 256-bit keys, appends their MACs, and passes the coherent
mesh's 576-bit data return bus through two flop stages. This note gives everything that is seen at the
slice's ports and registers, and at the ports of its two hardened partitions, so that the design can be
verified from it alone.

Conventions
-----------

* Every data bus is big-endian as in FIPS-197 and the GCM specification: bit 127 of a 128-bit beat is the
  most significant bit of byte 0. A 256-bit key has byte 0 in bits 255:248.
* A transfer happens at a rising clock edge at which valid and ready are both high. Cycle numbers count
  rising edges of core_clk.
* ``AES(K, B)`` is AES-256 encryption of block B under key K. ``GHASH`` and ``inc32`` are as in the GCM
  specification, with the 128-bit tag in full.
* All figures for cycles are at ``ROUND_UNITS`` = 4.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 740.7 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``mesh_clk``
     - in
     - 1
     -
     - mesh bus clock, 666.6 ps
   * - ``mesh_rst_n``
     - in
     - 1
     - async
     - mesh domain reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``cm_in_valid``, ``cm_in_ready``
     - in, out
     - 1, 1
     - core
     - cache-mem beat handshake
   * - ``cm_in_data``
     - in
     - 128
     - core
     - cache-mem plaintext beat
   * - ``io_in_valid``, ``io_in_ready``
     - in, out
     - 1, 1
     - core
     - io beat handshake
   * - ``io_in_data``
     - in
     - 128
     - core
     - io payload beat
   * - ``io_in_first``
     - in
     - 1
     - core
     - first beat of a TLP; qualifies the three fields below
   * - ``io_in_hdr``
     - in
     - 128
     - core
     - TLP header, zero-padded to 128 bits
   * - ``io_in_sid``
     - in
     - 3
     - core
     - io sub-stream, 0 to 7
   * - ``io_in_len``
     - in
     - 5
     - core
     - payload length in beats, 0 to 16
   * - ``ct_out_valid``, ``ct_out_ready``
     - out, in
     - 1, 1
     - core
     - output beat handshake
   * - ``ct_out_data``
     - out
     - 128
     - core
     - ciphertext or tag
   * - ``ct_out_kind``
     - out
     - 2
     - core
     - 0 cache-mem data, 1 cache-mem tag, 2 io data, 3 io MAC
   * - ``ct_out_sid``
     - out
     - 3
     - core
     - io sub-stream of kinds 2 and 3, else 0
   * - ``ct_out_hdr_valid``
     - out
     - 1
     - core
     - this beat is the first output beat of an io TLP and carries its header
   * - ``ct_out_hdr``
     - out
     - 128
     - core
     - TLP header when ``ct_out_hdr_valid``, else 0
   * - ``ct_out_len``
     - out
     - 5
     - core
     - TLP payload length when ``ct_out_hdr_valid``, else 0
   * - ``mesh_in_valid``, ``mesh_in_data``
     - in
     - 1, 576
     - mesh
     - mesh data return bus, west edge
   * - ``mesh_out_valid``, ``mesh_out_data``
     - out
     - 1, 576
     - mesh
     - the same bus two cycles later, east edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - apb
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - apb
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift
     - scan chains, see the DFT section of the specification

Outputs other than the ready signals and ``ct_out_valid`` are don't-care while their valid is low. A
beat on ``ct_out_`` stays unchanged while ``ct_out_valid`` is high and ``ct_out_ready`` is low.

Cache-mem stream
----------------

Cache-mem traffic is one stream that runs under the context that is active on it (see Contexts and keys).
It is cut into MAC epochs of ``E`` data beats, where ``E`` is the value of ``CM_EPOCH_LEN`` (16 to 128) when
the epoch's first block is issued. Epochs are numbered ``e`` = 0, 1, 2 from the activation of the
stream's current context, whose key is ``K`` and whose IV is ``IV`` (96 bits).

The scheduler issues each epoch's J0 block and then its data blocks, up to 54 data blocks beyond the beats
accepted (48 while io or a subkey request wants the slot). J0 blocks are not counted, but a J0 block, too,
is issued only while fewer than 54 (48) data blocks are ahead. An epoch is presented for issue, and takes
a pending context, when the previous epoch's last data block has been issued. Where that block used the
last of the credit, the presented epoch's J0 waits for credit (with io idle, for the next accepted beat),
and its ``E`` is read when the J0 is issued. An arm therefore reaches the first epoch presented for issue
after it, and a ``CM_EPOCH_LEN`` write the first epoch whose J0 is issued after it: a write made while a
presented epoch waits for its J0 reaches that epoch, and an arm made then reaches the next. With io idle
and the stream at rest on an epoch boundary, an arm reaches the ``n``-th epoch after the boundary with
``n = floor(54 / E) + 2`` (the fifth in epochs of 16, the third in epochs of 48). A write reaches the same
epoch, except in epochs of 18, 27 and 54, the lengths that divide 54, where it reaches one epoch earlier
(the fourth, the third and the second).

* The epoch IV is ``IVe = IV[95:64] || (IV[63:0] + e mod 2^64)``. ``J0 = IVe || 00000001h``.
* Data beat ``j`` of the epoch (``j`` = 1 to ``E``) is ``C_j = P_j xor AES(K, IVe || (j + 1))``.
* The tag is ``T = GHASH_H(A, C) xor AES(K, J0)`` with ``H = AES(K, 0^128)``, no additional data, and the
  length block ``L = 0^64 || [128 * n]_64`` for the ``n`` data beats that the epoch holds.
* Output: each data beat leaves once, in input order, as kind 0. The tag leaves as kind 1 after the last
  data beat of its epoch and before the 16th data beat of the next epoch.
* An epoch holds exactly ``E`` beats, except when a forced rekey closes it early (see Rekey). An epoch with
  no data beat produces no tag.

Latency. A cache-mem beat accepted at edge ``t`` is taken at ``ct_out_`` at edge ``t + 5`` or earlier
whenever ``ct_out_ready`` has been high at edge ``t`` and at every edge since. This holds across epoch ends and tag insertion: the
slice lowers ``cm_in_ready`` for a cycle where a tag needs the output slot, so a tag never holds a data
beat past the bound. Latency is counted from the acceptance edge to the output edge; a beat accepted at
edge 10 and taken at edge 13 has latency 3.

``CTRL.CM_EN`` = 0 keeps the buffered keystream. ``cm_in_ready`` is low while the core is in reset, while
``CTRL.CM_EN`` is 0, while the stream has no
active context, while a forced rekey is in progress, and after a reset, an enable or a rekey until the
keystream window (48 blocks) is full. Beyond that, it is low only where the latency bound, a full output
queue or keystream not yet fetched for the beats ahead requires it. Cache-mem offered in every cycle alone
is taken at no less than ``E`` beats in ``E`` + 2 cycles.

io stream
---------

An io TLP enters as one or more beats. Its first beat has ``io_in_first`` = 1 and carries ``io_in_hdr``,
``io_in_sid`` and ``io_in_len`` (``N``, 0 to 16). A TLP with ``N`` >= 1 has exactly ``N`` beats, each a
payload beat. A TLP with ``N`` = 0 has one beat, whose data is ignored. Two protocol errors have a defined
outcome. A beat with ``io_in_first`` = 1 while a TLP still expects beats cuts that TLP short: the short TLP
is dropped and counted in ``IO_DROPPED``, and a new TLP starts at the beat. A beat with ``io_in_first`` = 0
where a first beat is expected is accepted and discarded.

Each TLP is one MAC epoch of its sub-stream ``s``. TLPs of ``s`` are numbered ``t`` = 0, 1, 2 from the
activation of the context that is active on ``s``.

* ``IVt = IV[95:64] || (IV[63:0] + t mod 2^64)``, ``J0 = IVt || 00000001h``.
* Payload beat ``j`` is ``C_j = P_j xor AES(K, IVt || (j + 1))``.
* The MAC is ``T = GHASH_H(A, C) xor AES(K, J0)`` with the header as the additional data
  (``A`` = one block, ``io_in_hdr``) and ``L = [128]_64 || [128 * N]_64``.
* Output: the ``N`` payload beats as kind 2, then the MAC beat as kind 3, all with ``ct_out_sid`` = ``s``.
  The first output beat of the TLP has ``ct_out_hdr_valid`` = 1 with the header and ``N``; for ``N`` = 0
  that is the MAC beat itself. No output beat carries a header alone, and every output beat consumes
  exactly one keystream block.
* The hold buffer keeps each TLP's header beside its payload, so a TLP of ``N`` payload beats takes
  ``N + 1`` of its 256 words. A TLP's words are freed as the egress reads them, and its descriptor when
  the egress has read its last word; a dropped TLP's are freed when the drop is decided.
* A dropped TLP takes no TLP number, except a TLP cut short by ``io_in_first`` whose keystream was already
  issued: its number is used and its keystream discarded.
* TLPs leave in input order. Beats of one TLP leave in order, and no beat of another io TLP comes between
  them. Cache-mem beats may come between any two io beats.
* A TLP is dropped (all its beats are accepted and nothing leaves) when its sub-stream has no active
  context, when ``CTRL.IO_EN[s]`` is 0 at its first beat, or when ``io_in_len`` exceeds 16. ``IO_DROPPED``
  counts dropped TLPs.

``io_in_ready`` is low while the core is in reset. Otherwise it is high when, with every beat already
accepted and not yet stored counted as two words and one descriptor, at least two words of the hold buffer
and one of the 16 TLP descriptors are still free.

The egress picks one beat per cycle in this order of priority: a cache-mem tag whose epoch's data has
left, cache-mem data whose keystream is ready, then io. The rate of io alone is given under Throughput.

Contexts and keys
-----------------

The slice holds 64 contexts, each a 256-bit key and a 96-bit IV. A context is loaded through the key
registers, after which its hash subkey is derived by the AES bank. Streams are 0 (cache-mem) and 1 to 8
(io sub-streams 0 to 7). Each stream has an active and a pending context slot.

* Loading: software writes ``KEY_CTX``, ``KEY0`` to ``KEY7`` and ``IV0`` to ``IV2``, then writes 1 to
  ``KEY_CMD``. ``KEY_STATUS.BUSY`` is 1 until the load ends, at most 200 core cycles later. The result is
  one of: loaded; refused because the context is active or pending on a stream (in use); refused because
  the new key equals the key that the context's row holds (same key), whether the context is loaded or
  not, since the row keeps its key through a core reset. A refused load changes nothing.
  A ``KEY_CMD`` while ``BUSY`` is 1 is ignored. A context that is in use and also holds the same key is
  refused as in use.
* Arming: writing ``CM_CTX`` or ``IO_CTX[s]`` with ``ARM`` = 1 puts the context into the stream's pending
  slot. The arm is refused (``ARM_STATUS.REFUSED`` = 1, nothing changes) if the context is not loaded, is
  being loaded, is active or pending on any stream, or has been active since its last load. A context is
  therefore used by at most one stream and at most once per load, so no (key, IV, counter) repeats while
  software loads each key once.
* An arm on a stream whose pending slot is already armed replaces the pending context; the replaced
  context stays loaded and unused.
* Activation: a pending context becomes active at the stream's next epoch boundary in issue order. For the
  cache-mem stream that is the first epoch that the MAC partition presents for issue after the arm; for an io
  sub-stream it is the first TLP of that sub-stream whose keystream issue starts after the arm. A stream
  with no active context activates the pending one at once. The previous context is retired.
* Rekey with ``FORCE`` = 1 (cache-mem only): ``cm_in_ready`` falls, the beats already accepted leave, the
  open epoch is closed with the beats it holds (its tag uses that count in ``L``), every buffered
  cache-mem keystream block is discarded, the pending context becomes active, and epochs count from 0
  again. ``cm_in_ready`` rises when the window is full under the new key. A forced arm activates its
  context only at this switch, never at an epoch boundary that falls before it. An arm without ``FORCE``
  that replaces a pending forced arm keeps the forced rekey, and the switch activates the replacing
  context. If the open epoch had just ended, two tags are owed at the switch, and they leave in epoch
  order.
* Epochs and TLPs issued under a retired context may still be folded with its hash subkey. Software must
  not load a context retired from the cache-mem stream again until ``CM_EPOCHS`` has advanced by 6 from a
  value read after ``CM_CTX`` showed another context active, nor one retired from io sub-stream ``s``
  until ``IO_TLPS`` has advanced by 20 from a value read after ``IO_CTX[s]`` showed another context
  active.

The slice never produces keystream twice from one (key, IV, counter) within a load of each context. After
a core reset every context is unloaded (finding R4); software must then load a key that has never been
used, because the slice can refuse only the same key in the same context.

Registers
---------

APB, 32-bit, no wait states beyond the crossing. Every register but ``ID`` lives in the core domain and is
reached through a request and acknowledge handshake, so an access takes about 6 APB cycles (``ID`` takes
2). Every access but one to ``ID`` goes through the crossing, unlisted addresses included. An access
through the crossing completes at the third APB edge after ``core_rst_n`` falls at the latest; a later one
waits until the core is out of reset. An access that completes after ``core_rst_n`` falls was carried out
before the reset, which then clears it, as ``STATUS.CORE_RESET`` shows. An access to an address not
listed, a write to a read-only register and a write of an illegal ``CM_EPOCH_LEN`` (judged on bits 7:0,
higher bits ignored) complete with ``apb_pslverr`` = 1 and change nothing. A ``CM_CTX`` or ``IO_CTX``
write with ``ARM`` = 0 does nothing, and ``FORCE`` is ignored on ``IO_CTX``. Reserved bits read 0 and are
ignored when written (for example ``CM_CTX`` bits 7:6 and 15:10), a read of ``KEY_CMD`` returns 0, and a
read that ends with ``apb_pslverr`` = 1 returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 000h
     - ``ID``
     - RO
     - 4B494441h
     - stepping A; stepping B reads 4B494442h
   * - 004h
     - ``CTRL``
     - RW
     - 0
     - [0] ``CM_EN``, [15:8] ``IO_EN`` (one bit per io sub-stream)
   * - 008h
     - ``STATUS``
     - RO, W1C
     - 1
     - [0] ``CORE_RESET`` (set by a core reset, write 1 to clear), [1] ``CM_WINDOW_FULL`` (RO, 1 while at
       least 48 cache-mem data blocks are issued and not yet accepted, so it stays 1 with ``CM_EN`` = 0 and
       falls at a forced rekey's flush)
   * - 00Ch
     - ``CM_EPOCH_LEN``
     - RW
     - 128
     - [7:0] epoch length in beats, 16 to 128
   * - 010h
     - ``KEY_CTX``
     - RW
     - 0
     - [5:0] context to load
   * - 014h
     - ``KEY_CMD``
     - WO
     -
     - write 1 to [0] to start a load (a write with [0] = 0 does nothing)
   * - 018h
     - ``KEY_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``DONE`` (set at the end of a load, cleared by a ``KEY_CMD`` write that starts a
       load), [3:2] ``RESULT``
       (0 loaded, 1 refused same key, 2 refused in use)
   * - 020h to 03Ch
     - ``KEY0`` to ``KEY7``
     - RW
     - 0
     - key staging, ``KEY0`` holds key bytes 0 to 3 (``KEY0[31:24]`` is byte 0)
   * - 040h to 048h
     - ``IV0`` to ``IV2``
     - RW
     - 0
     - IV staging, ``IV0`` holds ``IV[95:64]``
   * - 050h
     - ``CM_CTX``
     - RW
     - 0
     - write: [5:0] context, [8] ``ARM``, [9] ``FORCE``. read: [5:0] pending context, [8] pending armed,
       [21:16] active context, [24] active; a context field reads 0 while its flag is 0
   * - 054h
     - ``ARM_STATUS``
     - RO
     - 0
     - [0] ``REFUSED`` for the last arm
   * - 060h to 07Ch
     - ``IO_CTX0`` to ``IO_CTX7``
     - RW
     - 0
     - as ``CM_CTX`` for io sub-stream 0 to 7, without ``FORCE``
   * - 080h
     - ``CM_EPOCHS``
     - RO
     - 0
     - cache-mem tags sent, wraps
   * - 084h
     - ``IO_TLPS``
     - RO
     - 0
     - io MAC beats sent, wraps
   * - 088h
     - ``IO_DROPPED``
     - RO
     - 0
     - io TLPs dropped, wraps
   * - 08Ch
     - ``FOLD_CONFLICTS``
     - RO
     - 0
     - cycles in which an io fold waited for the GHASH engine, wraps

Requests that meet
------------------

* Key load against issue: a load refuses a context that is active or pending, so the bank never issues
  under a key that is being written. Hash-subkey derivation takes issue slots that neither stream uses; a
  derivation request that has waited 32 cycles goes ahead of both streams, which bounds a load.
* APB write against a stream in use: ``CTRL``, ``CM_EPOCH_LEN`` and arms take effect at the next epoch
  boundary of the stream (``CM_EPOCH_LEN`` at the next epoch whose J0 is issued, ``IO_EN`` at the next
  TLP's first beat, ``CM_EN`` at once on ``cm_in_ready``). Key staging registers may be written at any time
  and are read only by ``KEY_CMD``.
* Two streams on one lane: the scheduler issues at most one block per cycle to any lane whose entry
  register is free. The order in which cache-mem and io blocks share a lane is free; each lane returns its
  results in the order of entry, and the buffer's two regions are read by address.
* A read and a write on one SRAM: the lane's keystream buffer is single-port; a ring write wins and the
  top's read is accepted one cycle later. The MAC partition's single-port stores follow a fixed schedule
  (see the specification) and never see two requests in a cycle. Each SRAM wrapper asserts this.
* Two APB accesses cannot overlap (APB is one-at-a-time).

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
Every ready output is ANDed with its domain's synchronized reset, so a reset that falls between two edges
blocks the next transfer. Each reset is also synchronized into every domain with which it shares a
crossing, and clears both ends of that crossing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``core_rst_n``
     - 40 ns
     - core domain: lanes, MAC state, scheduler, buffers' pointers, core registers (to their reset values,
       so ``STATUS.CORE_RESET`` = 1), every context's loaded bit, both ends of the register crossing
     - SRAM contents (unusable until reloaded), APB domain, mesh domain
   * - ``apb_rst_n``
     - 40 ns
     - APB domain and both ends of the register crossing
     - core registers, streams and traffic, mesh domain
   * - ``mesh_rst_n``
     - 10 ns
     - the two mesh stages' valid bits
     - everything else

40 ns is three APB periods for the crossing's far end plus the synchronizers and margin. While
``core_rst_n`` is low, ``cm_in_ready``, ``io_in_ready`` and ``ct_out_valid`` are 0. While ``apb_rst_n`` is
low, ``apb_pready`` is 0, and an access in flight is ended; it has been applied at most once. While
``mesh_rst_n`` is low, ``mesh_out_valid`` is 0, and a mesh beat presented at or before the second
``mesh_clk`` edge after ``mesh_rst_n`` rises is dropped. An APB access to a core
register that is outstanding when the core enters reset is carried out after the core leaves reset, on the
reset state: a write is then applied once, to the reset values. After a core reset no context is active, so cache-mem waits for a load and an arm, and io TLPs
are dropped until their sub-streams are armed.

Throughput
----------

The AES bank issues at most one block per cycle (four lanes at one block every four cycles). Every output
beat consumes one keystream block, so the output beat rate measures the bank. The sustained mixed workload
(cache-mem offered at the link rate of 0.741 beats per cycle in epochs of 128, io TLPs of 4 payload beats
on all eight sub-streams filling the rest, ``ct_out_ready`` always high) must give at least 950 output
beats per 1000 core cycles. The GHASH engine folds one block per cycle: each data beat and each TLP header
is one fold, and each epoch or TLP adds one join multiply that also folds the length block.

io TLPs are issued one at a time. With cache-mem idle, ``ct_out_ready`` high and each TLP on a different
sub-stream from the one before, a TLP of ``N`` payload beats takes ``N`` + 8 cycles for even ``N`` and
``N`` + 7 for odd ``N``. That is 0.125 output beats per cycle for TLPs without payload, 0.417 for four
payload beats and 0.708 for sixteen.

Partition ports
---------------

The lanes and the MAC partition are hardened. All their ports are on ``core_clk``; their ``core_rst_n``
is the slice's synchronized core reset, used synchronously. In ``func`` every partition port has 40% of
the core period outside the partition (296 ps), except the MAC's fold inputs (``cm_fold_*``,
``io_fold_*``), which have 20% (148 ps) because the top drives them from flops beside the MAC. In
``shift`` every port has 2 ns. Each partition has two scan chains on ``core_clk``; ASAP7's scan flop has
only an inverted output, so a chain inverts at every flop.

``ide_lane``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``entry_valid``, ``entry_ready``
     - in, out
     - 1, 1
     - block entry handshake; ``entry_ready`` is a flop output, high when the entry register is empty or
       its block moves into the ring at the end of the cycle
   * - ``entry_key``, ``entry_block``
     - in
     - 256, 128
     - key and counter block
   * - ``entry_addr``, ``entry_write``, ``entry_tag``
     - in
     - 7, 1, 4
     - buffer address, store enable, opaque tag
   * - ``done_valid``, ``done_addr``, ``done_write``, ``done_tag``, ``done_data``
     - out
     - 1, 7, 1, 4, 128
     - a result leaves the ring (and is written when ``done_write``)
   * - ``read_valid``, ``read_addr``, ``read_ready``
     - in, in, out
     - 1, 7, 1
     - buffer read; ``read_ready`` is low in a cycle with a ring write
   * - ``read_data_valid``, ``read_data``
     - out
     - 1, 128
     - read data, one cycle after acceptance

Results leave in entry order, 30 cycles after entry in an idle lane at ``ROUND_UNITS`` = 4. A lane takes
one block every ``PASSES`` cycles on average, but its free ring slots come in bursts, so ``entry_ready``
can be high for several cycles in a row. A result written at edge ``t`` is readable from edge ``t + 1``.
``entry_ready`` and ``read_ready`` rise in the second cycle after reset ends.

``ide_mac``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - key load request; ``load_ready`` is 1 when no load is in progress
   * - ``load_ctx``, ``load_key``, ``load_iv``
     - in
     - 6, 256, 96
     - context, key and IV to load
   * - ``load_done``, ``load_result``
     - out
     - 1, 2
     - one-cycle pulse at the end of a load, with the result coded as in ``KEY_STATUS``
   * - ``arm_valid``, ``arm_stream``, ``arm_ctx``, ``arm_force``
     - in
     - 1, 4, 6, 1
     - arm a pending context on stream 0 to 8
   * - ``arm_done``, ``arm_refused``
     - out
     - 1, 1
     - one-cycle pulse answering each arm, at most 4 cycles after it
   * - ``stream_active``, ``stream_armed``
     - out
     - 9, 9
     - per stream: has an active context, has an armed pending context
   * - ``stream_active_ctx``, ``stream_pending_ctx``
     - out
     - 54, 54
     - per stream, 6 bits each, stream 0 in bits 5:0
   * - ``hreq_valid``, ``hreq_ready``, ``hreq_key``
     - out, in, out
     - 1, 1, 256
     - request to encrypt the zero block under a key being loaded
   * - ``hresp_valid``, ``hresp_data``
     - in
     - 1, 128
     - the result, ``H``
   * - ``cm_iss_valid``, ``cm_iss_key``, ``cm_iss_iv``
     - out
     - 1, 256, 96
     - key and epoch IV for the cache-mem epoch being issued
   * - ``cm_iss_epoch_done``
     - in
     - 1
     - pulse: every block of the epoch (J0 and its data blocks) has been issued
   * - ``cm_force_req``, ``cm_force_switch``
     - out, in
     - 1, 1
     - a forced rekey is armed; pulse when the top has drained and flushed
   * - ``io_iss_req``, ``io_iss_sid``
     - in
     - 1, 3
     - the top asks for the context of the TLP at the head of the io issue queue
   * - ``io_iss_valid``, ``io_iss_drop``
     - out
     - 1, 1
     - the key and IV below are for ``io_iss_sid``; or the sub-stream has no active context
   * - ``io_iss_key``, ``io_iss_iv``, ``io_iss_ctx``
     - out
     - 256, 96, 6
     - key, TLP IV and context of the TLP
   * - ``io_iss_tlp_done``
     - in
     - 1
     - pulse: every block of the TLP has been issued
   * - ``cm_fold_valid``, ``cm_fold_data``, ``cm_fold_last``
     - in
     - 1, 128, 1
     - cache-mem ciphertext, one per data beat, in order; last marks the epoch's last beat
   * - ``cm_fold_close``
     - in
     - 1
     - pulse: close the open epoch with the blocks folded so far (forced rekey)
   * - ``cm_ghash_valid``, ``cm_ghash_ready``, ``cm_ghash``
     - out, in, out
     - 1, 1, 128
     - ``GHASH_H(A, C)`` of the oldest finished cache-mem epoch
   * - ``io_fold_valid``, ``io_fold_ready``, ``io_fold_data``
     - in, out, in
     - 1, 1, 128
     - io fold input: the header, then each ciphertext beat
   * - ``io_fold_first``, ``io_fold_last``, ``io_fold_ctx``, ``io_fold_len``
     - in
     - 1, 1, 6, 5
     - first marks the header block (with context and length); last marks the TLP's last block
   * - ``io_ghash_valid``, ``io_ghash_ready``, ``io_ghash``
     - out, in, out
     - 1, 1, 128
     - ``GHASH_H(A, C)`` of the oldest finished io TLP
   * - ``fold_conflict``
     - out
     - 1
     - an io fold waited this cycle because the engine was taken

Handshake rules between the top and ``ide_mac``:

* ``io_iss_req`` and ``io_iss_sid`` are held until the first answer (``io_iss_valid`` or ``io_iss_drop``),
  and ``io_iss_sid`` stays unchanged through the TLP's ``io_iss_tlp_done``.
* From the cycle after ``cm_iss_epoch_done``, ``ide_mac`` presents the next epoch's key and IV or lowers
  ``cm_iss_valid``. The top issues no cache-mem block in the cycle of ``cm_iss_epoch_done``.
* ``cm_force_req`` stays high until the cycle after ``cm_force_switch``. The top sends ``cm_fold_close``
  only for an epoch that holds at least one folded beat.

The io fold path is on the partition's pins in both steppings. Stepping B serves it from its second
engine, so ``fold_conflict`` stays 0 there.
