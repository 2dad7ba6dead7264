MAC io fold queue
=================

Cause
-----

The MAC partition's io fold queue holds three blocks (``IO_DEPTH`` = 3) and addresses them with two-bit
read and write pointers. From reset the pointers count 0, 1, 2 and wrap, so code 3 is never reached, but
the RTL indexed the three-entry arrays with the full pointer. Synthesis and the equivalence reference
both saw an access past the end of each array, and the equivalence run of the MAC partition's final
netlist listed five such reads in ``ide_mac_fold`` (``io_first``, ``io_last``, ``io_ctx``, ``io_length``
and ``io_data``) and took the queue's head as a free value there.

Fix
---

At 6b86d2c bit 1 of each pointer selects the last entry and bit 0 chooses between the other two, for
writes and for the five head reads, so code 3 names entry 2 and no access leaves the array. Two
assertions hold both pointers below ``IO_DEPTH``. A fourth entry would have added 141 flops that nothing
uses, and one-hot pointers two flops and a change of the registers. Stepping B's patch got renumbered hunks
at a1f5220 and applies with no offset or fuzz.

The new RTL gave the MAC partition a little more cell area, and its floorplan derived the outline's
width from utilization, so the first build came out 173.832 um wide against the frozen 173.616 um and
every macro and pin moved by 0.216 um (``make mac-frozen`` failed in a CI trial). Since 8a82d6f the
partition's width is the frozen one (``DIE_WIDTH_UM``) and utilization follows from it.

Before and after
----------------

All runs at four threads, the sign-off runs with their own output folders.

.. list-table::
   :header-rows: 1

   * - check
     - before (c92c33e RTL)
     - after (6b86d2c, a1f5220, 8a82d6f)
   * - reads past an array end in the equivalence reference
     - five, in ``ide_mac_fold``
     - none, in either stepping
   * - equivalence, MAC partition's synthesized netlist against the RTL
     - passed with the queue's head free at code 3
     - EQUIVALENT in both steppings
   * - MAC partition synthesis, cells (registers)
     - 47,595 (6,437)
     - 47,658 (6,437); stepping B 74,078 (7,656)
   * - slice bench on the RTL (``--only lock,design,bench``)
     - 11 runs pass, 956 beats per 1000 cycles, latency 5
     - the same
   * - MAC partition outline after the flow
     - 173.616 x 150.930 um
     - 173.832 x 150.930 um at first, 173.616 x 150.930 um with the frozen width (35.2% utilization),
       and ``make mac-frozen`` passes on the rebuilt final DEF (2,162 lines equal)

The old and new ``ide_mac_fold`` were also run side by side in the simulator on random inputs, three
seeds of 200,000 cycles each with ten resets, and no output, pointer, count or head field differed; a
copy with a deliberate change did differ. A scratch bench that forced the read pointer to 3 for one
cycle stopped on the new assertion, in the four-state simulator and in Verilator as the sign-off bench
builds it. That bench is not in the repository.

Not fixed
---------

``ide_mac_control`` reads ``active_valid[arm_q_stream]`` with a four-bit stream number against nine
streams. A number above 8 is always refused by the arm check, so the read is masked in every state,
but the equivalence run still allows an unknown value there.

The whole sign-off run of every level after this change is recorded in runs/signoff_whole.rst.
