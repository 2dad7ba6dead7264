AES lane partition
------------------

Each of the four lanes encrypts counter blocks under AES-256 and keeps its results in a 2 KB keystream
buffer until the top reads them.

Round ring
~~~~~~~~~~

The lane is a ring of ``ROUND_UNITS`` round units, each two pipeline stages deep, so the ring holds
``2 * ROUND_UNITS`` slots. Stage one holds the front half of the S-box and ShiftRows. Stage two holds the
back half of the S-box, MixColumns, AddRoundKey and the loop or exit select. As in the reference core, the
registers sit around the column mix, and the S-box is split to balance the stages.

The S-box is computed in a tower field, GF(((2^2)^2)^2). The cut after the GF(2^4) norm inverse leaves
twelve bits per byte at the stage register. A lookup table was not used because 80 of them per lane would
have tripled the lane's area for a depth that the tower form meets.

A block enters from the entry register into a free slot that leaves the last unit, with round key 0
already added. It loops ``PASSES = ceil(14 / ROUND_UNITS)`` times around the ring. Round 14 omits the
column mix and leaves through a result register in unit ``13 mod ROUND_UNITS``; its slot goes on empty.
All blocks take the same number of cycles, so results leave in entry order. The top's scheduler relies
on this structure: the ring has ``2 * ROUND_UNITS`` slots, and a block holds its slot for ``PASSES`` laps,
so the cycle in which each slot comes free again follows from the entry handshake alone.

.. list-table::
   :header-rows: 1

   * - ``ROUND_UNITS``
     - passes
     - lane rate
     - cells (first synthesis)
   * - 4
     - 4
     - 1 block per 4 cycles
     - 21,224
   * - 3
     - 5
     - 1 block per 5 cycles
     - 16,490
   * - 2
     - 7
     - 1 block per 7 cycles
     - 11,586

The figures are from the synthesis of each setting with the flow's register policy; the unit bench
measured each rate (128 blocks in 512 cycles at four units, 96 in 480 at three, 64 in 448 at two). Latency
from entry to result is 30 cycles in an idle lane.

``ROUND_UNITS`` is 4, the plan's value and the top of its accepted range. The lane came out at about
21,200 cells against the plan's estimate of 59,000, so no setting within the range comes near the
estimate, and the slice totals about 170,000 cells against the plan's 310,000. Nothing was added to reach
the estimate.

Key schedule
~~~~~~~~~~~~

The AES-256 key schedule runs in lockstep with the state. Each slot carries the 256-bit key window (the
previous and the current round key) beside the 128-bit block, which makes the 384-bit bundle, plus the
buffer address, the store enable, the tag and the round count. Each unit derives the next round key with
four S-boxes of its own, split across its two stages like the state's, so consecutive blocks may use
different keys at no cost and the key step stays off the state's critical path.

Keystream buffer
~~~~~~~~~~~~~~~~

The buffer is two ``fakeram7_128x64`` side by side, one 64-bit half each, 128 entries. It is single-port.
A result from the ring is always written in the cycle it leaves, and the top's read waits: ``read_ready``
is computed a cycle ahead from a round-14 block with its store enable in stage one, so it is a flop. Read
data comes straight from the macros one cycle after the read. The top divides the 128 entries into regions
(see the top section); the lane only stores at the address it is given.
