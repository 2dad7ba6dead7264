Static IR drop of the slice
===========================

The sign-off command analyses the top's grid with each hardened partition as one instance whose
whole power, taken from the partition's own run, enters one current node. The solver joins that node
to the partition's M6 supply pins only at the partition's centre column. A lane's 54 mA therefore
flows along its twelve M6 pins from one point to the nearest M7 straps, and a lane whose centre lies
between two straps drops more than one whose centre lies under a strap. In the partition itself the
current reaches its M6 pins through the vias of its own M5 straps along their whole length, and the
top's V6 vias pick it up under every M7 strap that crosses them (120 a net over each lane).

``make slice-ir`` measures the top's drop again on the sign-off run's own database, powers and feed
points, with each partition cut into columns of its pins, each column a block with its share of the
partition's power. ``flow/ir/spread.py`` prepares the inputs: the top's instance powers from the
sign-off run's ``power/instances.tsv``, 3 mW more for each register file as the specification's
limits add, each partition's power from its own run's report, the feed points of
``signoff/slice.toml`` and the kit's resistances from the platform's RC script. ``flow/ir/spread.tcl``
splits the partitions and runs the solver that the sign-off command runs, one net a session.
Columns are 10.8 um wide, the pitch of the top's M7 straps, which gives the lanes 11 columns of
10.21 um and the MAC partition 16 of 10.64 um. The check fails above the specification's 2.0%, and
on a missing file, a failed or timed-out session or a result it cannot read.

Slice 16
--------

The database is the one that the sign-off command wrote on the link-rate run of a trial slice 16
layout, whose grid is that of HEAD. The partitions' powers are those of their passing whole runs:
38.0 mW a lane (7ad8e2b) and 74.7 mW for the MAC partition (266795c). The run is::

  python3 flow/ir/spread.py --config signoff/slice.toml --run build/signoff/slice-ir \
      --partition ide_lane=build/signoff/lane-whole ide_mac=build/signoff/mac-pass \
      --rc $FLOW_HOME/platforms/asap7/setRC.tcl --out build/slice/ir_test

with the scripts of 87152e0, and once more with ``--column-um 1000``, which leaves each partition
one column as the sign-off command does. Each session took about 3 minutes on two threads::

  ir: VDD 1.26% (8.8 mV) at u_core.u_io_hold.g_bank\[1\].g_half\[0\].u_regfile.u_macro (235.8940, 137.9040), limit 2.0%, 336.0 mW: pass
  ir: VSS 1.31% (9.2 mV) at u_core.u_io_hold.g_bank\[1\].g_half\[0\].u_regfile.u_macro (235.8940, 137.5200), limit 2.0%, 336.0 mW: pass
  ir: PASS

  ir: VDD 3.80% (26.6 mV) at u_lane3_column0 (344.9730, 213.6210), limit 2.0%, 336.0 mW: FAIL
  ir: VSS 3.83% (26.8 mV) at u_lane3_column0 (344.9730, 213.2370), limit 2.0%, 336.0 mW: FAIL
  ir: FAIL: drop over the limit

.. list-table::
   :header-rows: 1

   * - model of the partitions' current
     - VDD
     - VSS
     - worst node
   * - sign-off command, link-rate run (MAC at 0 mW)
     - 3.80%
     - 3.83%
     - lane 3's centre
   * - one column a partition (MAC at 74.7 mW)
     - 3.80%
     - 3.83%
     - lane 3's centre
   * - columns of 10.8 um
     - 1.26%
     - 1.31%
     - an io hold buffer register file

With one column the check gives the sign-off command's figures to the hundredth, so the two differ
only in the partitions' current. The MAC partition's centre lies 3.2 um from a VDD strap and does not
set the worst drop even with its 74.7 mW. With the current spread, the worst node is a register file
of the io hold buffer, at the figure that its own straps gave before.

Slice 16, whole sign-off run
----------------------------

The slice's whole sign-off run at b0e6ed1 (feed points taken again from the floorplan) measured
3.50% on VDD and 3.66% on VSS, again at lane 3's centre, now at x = 343.299 um. On its database and
powers, with the lanes and the MAC partition of their passing runs, the check reads::

  make slice-ir CPUS=11-14 IR_SLICE_OUT=build/signoff/slice-whole \
      IR_LANE_OUT=build/signoff/lane-final IR_MAC_OUT=build/signoff/mac-pass

  ir: u_mac in 17 columns of 10.21 um
  ir: VDD 1.36% (9.5 mV) at FILLER_557_3873 (211.3560, 152.5500), limit 2.0%, 328.0 mW: pass
  ir: VSS 1.80% (12.6 mV) at clkbuf_leaf_43_core_clk (227.1780, 152.8200), limit 2.0%, 328.0 mW: pass
  ir: PASS

and with one column a partition (``--column-um 1000``) 3.50% and 3.66% at ``u_lane3_column0``, the
sign-off command's figures. The worst nodes lie in the channels between the io hold buffer's register
files, near their north ends, where the top's cells stand between the macros' grids. VSS keeps
0.20% of the 2.0%.

Stepping B
----------

Stepping B's slice has the same grid, feed points and lanes. On its whole sign-off run at 6982dd4,
which read 3.50% and 3.66% at lane 3's centre, ``make slice_b-ir CPUS=11-14
IR_LANE_OUT=build/signoff/lane-final`` (with stepping B's MAC partition's passing run, 82.4 mW) reads::

  ir: VDD 1.38% (9.7 mV) at clkbuf_leaf_47_core_clk (227.2860, 152.5500), limit 2.0%, 337.0 mW: pass
  ir: VSS 1.45% (10.2 mV) at clkbuf_leaf_47_core_clk (227.2860, 152.2800), limit 2.0%, 337.0 mW: pass
  ir: PASS

The top's drop adds to each partition's own (lane 0.40%, MAC 0.55%), which gives at most 2.35% in
total against the specification's 3%. Not measured: a flat analysis with the partitions' own grids and
cells, and the current density, which no limit asks for.

Whole run at d86cb45
--------------------

The sign-off command's version 1.6d models a partition's current as before. On slice 16's database it
read the same 3.50% and 3.66% (``signoff run signoff/slice.toml --only ir``, run ir-retry), and so did
both slices of the whole run at d86cb45. ``make signoff`` then ran the stand-in on each slice's
database, with the partitions' powers of the same run::

  ir: VDD 1.34% (9.4 mV) at clkbuf_leaf_243_core_clk (226.9620, 153.6300), limit 2.0%, 328.0 mW: pass
  ir: VSS 1.37% (9.6 mV) at clkbuf_leaf_242_core_clk (227.0160, 153.3600), limit 2.0%, 328.0 mW: pass

  ir: VDD 1.25% (8.8 mV) at u_core.u_io_hold.g_bank\[0\].g_half\[1\].u_regfile.u_macro (217.8040, 137.9040), limit 2.0%, 338.0 mW: pass
  ir: VSS 1.22% (8.6 mV) at u_core.u_io_hold.g_bank\[0\].g_half\[1\].u_regfile.u_macro (217.8040, 137.5200), limit 2.0%, 338.0 mW: pass

The worst nodes are again those of the io hold buffer's register files, whose channels hold the top's
densest logic. With the worst partition's own drop (MAC partition, 0.55% VDD and 0.52% VSS) each rail
totals 1.89% in stepping A and at most 1.80% in stepping B against the specification's 3%.

We did not change the top's grid. The grid already carries M7 straps every 10.8 um a net over the
whole die, with a feed point on each strap every 21.6 um, and the worst node lies in the channels
between the register files' own grids, not under a strap gap. Denser straps there would shape the grid
to the register files, which the channels' routing needs, for a drop that already keeps 0.63 points of
the top's share.
