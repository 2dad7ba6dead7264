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

Skew limit
----------

Traced from the SRAM clock pins in the lane's tree (stock settings), each SRAM had a leaf buffer of
its own on the first branch below the root, three buffers from the port, while every register sat
six buffers deep. The builder reported the spread as skew that it had chosen::

  [INFO CTS-0901]  Latency 92.4 - 202.9 ps, skew 110.5 ps

With no limit on skew, the tree builder spends skew where it sees a gain, and it kept the macro
branch early. The register arrivals alone spread by 6 ps in the lane, so the whole skew was the
macros. In the MAC partition the key store was clocked 108 ps and the register files 75 to 97 ps
before the register mean.

``CTS_ARGS = -max_skew 30`` in both configurations (819cfb2) has the builder balance the macros with
the registers. ``make lane-cts`` at a968226 and ``make mac-cts`` at 819cfb2 give:

.. list-table::
   :header-rows: 1

   * - level
     - tree latency (ps)
     - macro clock pins against the register mean (ps)
     - setup skew (ps)
     - WNS (ps)
     - hold (ps)
     - hold buffers
   * - lane, stock tree
     - 92.4 to 202.9
     - -120
     - 142.4
     - +42.4
     - +10.0
     - 406
   * - lane, skew limit
     - 160.1 to 169.5
     - -6 and -7
     - 46.0
     - +38.4
     - +10.0
     - 640
   * - MAC, stock tree
     - 163.1 to 262.3
     - -108 to -41
     - 134.7
     - +12.8
     - +10.0
     - 1,229
   * - MAC, skew limit
     - 197.5 to 208.1
     - -1 to +8
     - 52.2
     - +7.5
     - +10.0
     - 1,062

The setup skew that remains is between registers, derates and CRPR included. The lane's SRAMs now
need hold buffers on their inputs (the macro asks for 50 ps of hold), which costs 234 more buffers
than the early branch did. In the MAC partition hold repair took 167 fewer buffers. Balanced SRAM
clocks were needed in any case: the lane's SRAM outputs drive ``read_data`` directly, and sign-off
holds the registers of port paths near the mean clock arrival. Routing and sign-off of these trees
are in ``route.rst``.
