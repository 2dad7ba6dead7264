Clock tree of the lane and the MAC partition
============================================

The clock tree step (``make lane-cts``, ``make mac-cts`` at e210685) builds the tree with the
router's stock settings, then ``flow/cts.tcl`` reads the constraints again with
``clock_tree_built`` set, so that the port budgets count from the mean arrival at the registers,
and repairs setup and hold with a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - level
     - clock buffers
     - WNS (ps)
     - hold (ps)
     - setup skew (ps)
     - overflow (tracks)
   * - lane
     - 147
     - +42.4
     - +10.0
     - 142.4
     - 2
   * - MAC
     - 265
     - +12.8
     - +10.0
     - 134.7
     - 13

Hold is repaired to the margin: 406 hold buffers in the lane, 1,229 in the MAC partition. The skew comes from the SRAMs: their
clock pins hang on a short branch of their own, so in the lane the SRAM clock arrives at 84 ps and
the latest register at 213 ps, and in the MAC partition 149 ps against 273 ps::

  Clock core_clk
   272.60 source latency u_control.active_ctx[2][4]$_DFFE_PP_/CLK ^
  -148.89 target latency u_key_store.u_macro/clk ^
   134.67 setup skew

Macro clock pins on the register tree
-------------------------------------

We then took the macros' clock pins off the clock net while the tree was built and joined each to
the leaf net whose driver stood nearest to it (work tree after 3ec7eb0, same placements):

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - setup skew (ps)
     - hold buffers
   * - lane, stock tree
     - +42.4
     - 142.4
     - 406
   * - lane, pins on the nearest leaf
     - +55.8
     - 64.0
     - 915
   * - MAC, stock tree
     - +12.8
     - 134.7
     - 1,229
   * - MAC, pins on the nearest leaf
     - +1.5
     - 147.9
     - 2,289

In the MAC partition four register-file clock pins joined one leaf, which then arrived at 326 ps
against 178 ps for the registers; in both levels hold buffers about doubled. The change was not kept. A
leaf of its own for each macro, balanced by the tree builder, is the next thing to try.

Not run yet: routing, extraction, sign-off timing.
