Lane ring as a U
================

The plan lays the lane's ring out as a U: the entry unit at the top of the spine edge, the ring
running west along the top half and back east along the bottom half, so that the last unit ends
next to the first. In the free placement (lane 2 in the run table) the four units' registers end
in one blob in the middle of the core: their centres lie between x = 44 and 62 um and y = 31 and
47 um of a 108 x 65 um core.

We tried the U with a region for each unit's registers, found by module path
(``g_unit[k].u_unit``), at the middle of its place on the U and sized for the registers at 70%
density. The router's placer keeps other cells out of such a region, so the units' logic settled
around each island. Both runs used the same netlist (``make lane-place``, work tree after
3d97abb).

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - overflow at placement (tracks)
   * - free
     - +46.7
     - 0
     - 1
   * - U of register islands
     - -20.2
     - -20.8
     - 231

A unit is only about 45 um across here, a third of the plan's estimate, so each cycle's path from
one unit's register into the next unit crosses less wire in the blob than between islands, and the
islands crowd the routes around them. The lane is therefore placed freely, with the SRAMs and all
pins on the spine edge; the entry register settles beside the entry pins (centre x = 84 um). The
region script was not kept. A U that binds each unit's logic as well as its registers would need
the logic assigned by fan-in, which was not tried.
