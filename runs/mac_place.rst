MAC partition placement
=======================

The MAC partition was synthesized at full size: 47,606 to 48,005 cells over the runs below, about
6,020 registers, 10,300 um2 with its five memories. Its outline (162.97 x 146.61 um of core) holds
stepping A at 36% and is two lanes and a channel tall.

Fold inputs (mac 1)
-------------------

With 40% of the period on every port, the worst paths started at the fold interface's inputs and
ran through the epoch bookkeeping::

  Startpoint: cm_fold_close (input port clocked by core_clk)
  Endpoint: u_fold.epoch_entry[2][1]$_DFFE_PP_
                      296.0  296.0 ^ input external delay
                             846.2   data arrival time
                             698.6   data required time
                            -147.5   slack (VIOLATED)

Worst slack by input group was -93.4 ps for ``cm_fold_close``, -93.3 for ``cm_fold_valid`` and -80.5
for ``cm_fold_last``; every other input had +27 ps or more. In the top, all fold inputs come straight
from flops of the egress (``ide_core_cm_path``, ``ide_core_io_path``), which stand at the MAC's
spine edge, so the MAC's SDC now gives them 20% of the period (148 ps) and the partition's
configuration holds that budget. In the next run (work tree after 40af9db, with the new budget)
worst setup slack was +9.8 ps.

Pin-edge band (mac 2 and 3)
---------------------------

The global route at placement overflowed at the west edge, where 2,153 pins come in. On one netlist
(MAC RTL of d8f670e) a half-density placement band 6 um wide along that edge was tried:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - overflow (tracks)
     - die above 100%
   * - without band
     - -4.6
     - -38.9
     - 18
     - 1.0%
   * - with band
     - -32.2
     - -937.9
     - 17
     - 0.6%

The band pushed the fold logic away from its pins for one track less of overflow, so it was
dropped.

Current state (mac 4)
---------------------

Worst setup slack is -25.2 ps, again on ``cm_fold_close`` into ``u_fold.epoch_entry``, within the
-37 ps allowed on core_clk at placement. The fold inputs feed an add and compare of the epoch entry
about 500 ps deep behind the pins; registering them at the pins would remove this path. The global
route at placement overflows by 65 tracks, 1.3% of the die above 100%, all within 3 um of the pin
edge::

  [INFO GRT-9011] Tightest area (0.0, 85.5) (2.3, 87.8) um: 109% of what detailed routing can fill

LVT flops (mac 5)
-----------------

Synthesis had taken 334 SLVT flops. With every flop kept in LVT, the flow's first flavour, and the
MAC RTL of 7831f66, worst setup slack at placement is +10.1 ps, TNS 0, and SLVT holds 2,031 of
53,959 cells (3.8%). The global route at placement still overflows by 64 tracks at the pin edge.

Pin-edge margin (mac 6)
-----------------------

The overflow sits within 3 um of the pin edge. Moving the core 6 um in from the west edge, in place
of 2.16 um, gives the pins' wires room to spread before they enter the rows. On the same netlist:

.. list-table::
   :header-rows: 1

   * - west margin
     - WNS (ps)
     - overflow (tracks)
     - die above 100%
   * - 2.16 um (mac 5)
     - +10.1
     - 64
     - 1.0%
   * - 6 um (mac 6)
     - +8.2
     - 6
     - 0.4%

Not run yet: clock tree, routing, sign-off timing with parasitics.
