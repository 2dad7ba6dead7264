Slice sign-off run
==================

The whole sign-off of the slice ran on the database of run slice 15 (``make slice-final`` at 72ed9f6
on the partitions' views and GDS of their final databases written at 21:26), as
``flock /var/cache/khatanga/signoff.lock taskset -c 7-10 signoff run signoff/slice.toml -j 4 --record``
at 72ed9f6. It took 52 min 44 s and wrote its figures to ``runs/signoff.csv``. Verdict::

  SIGNOFF FAIL slice (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, structure,
  crossings, power, ir, drc, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Timing, layout and LVS
----------------------

Every timing check passed: slack (39 items), clocks (22), electrical (13), sdc, constrained,
exceptions, corners and parasitics. Parasitics are extracted afresh, with 5% derates, the
partitions timed by their views::

  PASS  slack        39 of 39 items passed, 926 s
          note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: ide_lane, ide_mac
  PASS  clocks       22 of 22 items passed, 2496 s
  PASS  routing      5 of 5 items passed, 2619 s
  PASS  lvs          7 of 7 items passed, 1750 s

.. list-table::
   :header-rows: 1

   * - clock
     - setup, SS (ps)
     - hold, FF (ps)
   * - core_clk
     - +27.6
     - +8.9
   * - mesh_clk
     - +105.1
     - +10.3
   * - apb_clk
     - +4,767.5
     - +11.9

No endpoint fails, so TNS is 0 in every mode and corner. The shift mode has +6,767 ps of setup and
the same hold. Clock skew at the top's port registers is 8.5 ps (``port_skew_ns``), the clocks'
skew 18.5 ps and their slew at register pins at most 24.2 ps. The worst core_clk path leaves lane 0
at its ``read_ready`` output (349.1 ps from its clock pin, its own tree included) and runs through a
ripple carry of five full adders into ``u_core.u_io_fetch.data_avail[5]``::

  0.2018 ^ u_lane0/core_clk (ide_lane)
  0.5508 ^ u_lane0/read_ready (ide_lane)
  0.7164 v _072290_/CON (FAx1_ASAP7_75t_L)
  0.9767 v _072302_/SN (FAx1_ASAP7_75t_L)
  1.0077 v u_core.u_io_fetch.data_avail[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.0353   data required time
  0.0276   slack (MET)

This is the counter path that the placement record names (a lane's handshake output through the lane
choice into the keystream count). It meets here with 27.6 ps, on views of the routed partitions.

Placement, macros, grid, routing (no router violation, no open or short), LVS, equivalence, the
RTL check, size and the port budgets passed. ``bench_cm_latency_cycles`` is 5.

Failures
--------

- bench, gatesim, coverage, mutants, power, ir and the goal ``bench_keystream_per_kcycle``: the
  sustained mixed workload fails on the RTL, the synthesized and the final netlist with the
  bench's own error, as at the partitions' levels::

    BENCH ERROR cycle 18838: sustained mixed workload gives 888 beats per 1000 cycles, below 950

  Power and IR have no activity without that run. The other 15 bench runs pass.
- structure (three unread inputs) and crossings (88 crossings with no entry): the configuration
  had no ``[[allow]]`` and no ``[[crossing]]``. With them added (3ef5595) a run of
  ``--only structure,crossings`` on the same database passed both (structure 7 of 7, crossings 8 of
  8).
- drc: the deck could not write the report of window 32 of 36: the build disk was full (errno 28).
  The other windows finished, and the check's rule items passed (2 of 3 items).
- ir, on the link-rate run instead of the workload (a configuration that includes
  ``signoff/slice.toml`` and sets ``[power] workload = "test=linkrate"``, ``--only power,ir``, 11 min 50 s):
  power passes at 101.5 mW, of which 41.6 mW are the macros and partitions, and the drop fails::

    fail drop/VDD: 2.1767 % (at most 2), 15.2 mV at u_core.u_io_hold.g_bank[1].g_half[1].u_regfile.u_macro (252.256, 137.904)
    fail drop/VSS: 2.8946 % (at most 2), 20.3 mV at u_core.u_io_hold.g_bank[1].g_half[0].u_regfile.u_macro (235.894, 137.52)

  The register files take 3 mW each through M4 stripes that the top's M5 straps pick up every 5.4 um.
  The partitions' own register files came from 2.03% to 0.55% with M5 straps every 1.08 um over them,
  joined to M6, and the top's register file grid needs the same.
- levels: both partitions' own runs (``build/signoff/lane-whole``, ``mac-whole``) say FAIL, and RTL
  outside the partitions changed since they ran.

The RTL changed after this run: the scheduler feeds the lanes by their earliest free ring slot
(2a4d1bb, which brings the workload to 955 beats per 1000 cycles) and the MAC partition registers
its fold inputs at its pins (c92c33e). The slice has not been built or signed off on that RTL.

Not run: flat timing across the levels.
