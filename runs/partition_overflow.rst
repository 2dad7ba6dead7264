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
