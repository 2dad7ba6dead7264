Global-route overflow of the partitions
=======================================

The whole sign-off run of release 1.1 at aeb7712 left global-route overflow at three partitions: 2
tracks at the lane, 31 at the MAC partition and 179 at stepping B's MAC partition (the router's final
congestion report in each grt step's log). Detailed routing left no violation at any of them, and
the sign-off command's routing check passed at all three. We read where the overflow stands; no trial
against it was run.

The grouping below is the output of ``python3 flow/route/overflow_groups.py REPORT`` on each level's
``grt_congestion.rpt`` from that run's build folder; the script fails when it cannot read every entry
of a report (seen on a report cut after 3,000 bytes: 7 of 8 entries read, exit 1). Its congestion
column adds up each entry's own figure, so its totals (6, 38 and 199) differ from the router's
track counts.

.. list-table::
   :header-rows: 1

   * - level
     - tracks over
     - worst gcell
     - die above 100%
     - where (x, y from the south-west corner)
     - nets named in the entries
   * - ``lane``
     - 2 (M2)
     - 1 track
     - 0.0%
     - x = 80 to 110 um, y = 50 to 60 um, west to east
     - the entry register's key and block bus
   * - ``mac``
     - 31 (M2 to M6)
     - 1 track
     - 0.5%
     - x = 10 to 60 um, y = 30 to 60 um, mostly west to east
     - io_iss_iv (11 entries), load_iv, io_iss_key, load_done, load_ctx
   * - ``mac_b``
     - 179 (M2 to M6, 152 on M2 to M4)
     - 2 tracks
     - 1.4%
     - x = 20 to 30 um, y = 50 to 60 um, west to east; x = 0 to 20 um, y = 60 to 80 um, south to north
     - hreq_key (42 entries), io_fold_data (29), io_iss_iv (25), io_ghash (22), io_fold_ctx

Reading
-------

* Every pin of the MAC partition stands on its west edge, on M4 and M6 (flow/mac/pins.tcl), and the
  overflow lies within 60 um of that edge: the key and IV buses to the lanes (io_iss_iv,
  io_iss_key) turn from the pins into the control logic beside them, across the loaded key's IV
  register (load_iv).
* Stepping B keeps the outline and the pins and adds the second fold engine, at 61.5% utilization
  against 48.2%. Its hash key request (hreq_key, 256 bits), its fold data input (io_fold_data, 128
  bits) and its hash result run through the same band, and that doubles the vertical demand next to
  the pin edge (x = 0 to 20 um).
* The lane's two tracks are at its entry register, where the 256-bit key and the 128-bit block cross
  from the west pins to the key-step logic.

Open: no trial was run against any of these. A wider keep-out margin along the MAC partition's pin
edge would be the first; moving the io fold engine's ports up the edge would move pins, which the
frozen check (``make mac-frozen``) fails.

Stepping B's MAC partition in release 1.3
-----------------------------------------

Stepping B's MAC partition (mac_b 14, b610724) overflows by 1,870 tracks at global route, against 135
in release 1.2, while its placed wire length stayed the same (423,425 um at 72a7174, 422,841 um at
57262f5). The overflow comes from where the placer put the io fold path, not from more wire.

* The fold queue change adds 1,110 cells to the fold unit outside the engines, 533 of them registers.
  The design area grows from 14,275 to 14,775 um2, so the placement target density rises from 0.618 to
  0.642.
* In release 1.2 the io engine lay in the west half and the main engine in the east. In 1.3 the
  cache-mem queue sits beside the cache-mem pins in the north-west, the main engine follows it north,
  and the io engine fills y = 0 to 80 um from x = 20 to 140 um. The io stream and io queue move down
  with it, under the io_iss_key and io_iss_iv pins.
* That band carries buses that did not move: the key store's 256-bit read data from the SRAM at
  x = 138 um to the key registers at x = 11 um, io_iss_iv and load_iv. Of the 1,970 congestion entries,
  1,537 are horizontal. In the overflowed gcells the io engine holds 52.6% of the cells (33.5% over the
  die).
* Synthesis also drew the unchanged io engine anew, with 4,208 AO332x1 against 2,623, about 7,400
  more pins. The count moves with the synthesis seed (2,868 and 3,534 at 72a7174, 4,390 to 4,393 at
  57262f5).

Trials from global placement to global route, in clones of 57262f5 with their own build folders
(``make mac_b-grt`` on three CPUs), none of them routed or signed off:

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - placement density
     - overflow (tracks)
     - setup at global route (ps)
   * - 72a7174, release 1.2
     - 67,680
     - 0.618
     - 135
     - not read
   * - 57262f5 as built (netlist and placement equal to mac_b 14)
     - 71,039
     - 0.642
     - 1,870
     - +13.6
   * - synthesis seed 1
     - 71,277
     - not read
     - 2,225
     - not read
   * - synthesis with wire priced at half its default
     - 70,581
     - 0.650
     - 1,480
     - +14.2
   * - PLACE_DENSITY_LB_ADDON = 0.10 in place of 0.20
     - 71,039
     - 0.596
     - 183
     - +8.4

Open: release 1.3 is signed off with the layout as built, since detailed routing leaves no violation.
A lower density addon for stepping B's MAC partition alone brings the overflow back to release 1.2's
level for 5 ps of setup at global route. It needs a routed run, the routed ECO and the partition's and
stepping B's slice's sign-off runs before it can be taken.
