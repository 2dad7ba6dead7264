Flat timing of the slice
========================

Sign-off times the slice on its partitions' Liberty views, so the paths inside the lanes and the
MAC partition, and their clock trees below the partitions' pins, are seen at the top only through
those views. ``make flat-timing`` times the slice flat instead. ``flow/flat_timing.tcl`` reads each
level's routed netlist and extracted parasitics in the router, one session a corner, links the
partitions as hierarchy under ``ide_slice`` and times both modes with the top's constraints, the
clocks propagated and the 5% derates. The partitions' memories get the 10% derate of their own
constraints. ``flow/flat_timing.py`` judges the reports and writes ``build/flat/summary.json``.

Slice flat 1
------------

The run is::

  make flat-timing CPUS=8-11 THREADS=2 FLAT_LANE_OUT=build/signoff/lane-final \
      FLAT_MAC_OUT=build/signoff/mac-pass FLAT_SLICE_OUT=build/signoff/slice

at 83b0314. Its inputs are the layouts of the lane's and the MAC partition's passing whole sign-off
runs (at 7ad8e2b and 266795c) and of slice 16, whose whole sign-off run was stopped after it had
extracted the parasitics and passed slack. Each level's netlist is the one that its sign-off run
wrote from the layout that it extracted, so the parasitics' net names match it. The flow's own
``final.v`` holds the same cells and nets in another order. A level's SS, FF and TT parasitics are
the same file, since ASAP7 has one set of extraction rules. Both sessions ran in parallel in 38 s,
SS in 35 s and FF in 37 s.

The link goes down into every partition, and every loaded net has parasitics::

  REGISTERS top 11884
  REGISTERS u_lane0 4184
  REGISTERS u_lane1 4184
  REGISTERS u_lane2 4184
  REGISTERS u_lane3 4184
  REGISTERS u_mac 6442
  ANNOTATION unannotated 11008 loaded 0 partial 0

The 11,008 drivers without parasitics drive nothing: 10,973 open carry outputs of adder cells, 32
unread read-data bits of the MAC partition's subkey store and the three unread APB inputs. A net
that crosses a partition's pin gets both levels' wires. The top's leaf buffer into
``u_lane0/core_clk`` sees 5.35 fF of wire, 4.70 fF in the top and 0.65 fF inside the lane.

.. list-table:: Slack (ps), no violating endpoint and no negative TNS anywhere
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup inside the lanes
     - setup inside the MAC
     - hold inside the lanes
     - hold inside the MAC
   * - func
     - SS
     - +41.5
     - +25.8
     - +45.1
     - +50.6
     - +25.8
     - +29.0
   * - func
     - FF
     - +172.9
     - +8.6
     - +218.0
     - +214.4
     - +8.6
     - +8.6
   * - shift
     - SS
     - +6,277.9
     - +25.8
     - +7,356.5
     - +7,355.3
     - +25.8
     - +29.0
   * - shift
     - FF
     - +6,928.1
     - +8.6
     - +7,495.6
     - +7,492.0
     - +8.6
     - +8.6

The worst setup path is the one that the views give too, ``io_in_valid`` into
``u_core.u_io_ingress.beat_hdr[39]``. The worst hold path lies in each lane, a scan hop from
``g_unit[3].u_unit.out_key[42]`` into ``out_key[45]`` (+8.58 ps), in both modes. In func the paths
across the partitions' pins meet with at least +43.6 ps of setup at SS (``u_lane1/read_ready`` into
``u_core.u_io_fetch.data_avail[11]``) and +15.6 ps of hold at FF (``scan_in[0]`` into lane 0's
chain). Each clock's arrival figures are the same in shift as in func.

.. list-table:: Clock arrival at register and memory clock pins, func (ps): earliest early and latest late arrival, with derates; entry is the late arrival at the partition's clock pin
   :header-rows: 1

   * - clock
     - level
     - sinks
     - SS earliest
     - SS latest
     - SS entry
     - FF earliest
     - FF latest
     - FF entry
   * - core_clk
     - top
     - 10,644
     - 325.7
     - 398.2
     -
     - 200.5
     - 249.0
     -
   * - core_clk
     - u_lane0
     - 4,184
     - 328.6
     - 395.6
     - 224.8
     - 202.0
     - 246.2
     - 138.6
   * - core_clk
     - u_lane1
     - 4,184
     - 327.2
     - 394.8
     - 225.2
     - 201.6
     - 245.9
     - 139.2
   * - core_clk
     - u_lane2
     - 4,184
     - 327.2
     - 394.8
     - 224.8
     - 201.5
     - 245.9
     - 138.9
   * - core_clk
     - u_lane3
     - 4,184
     - 318.0
     - 383.7
     - 214.8
     - 196.1
     - 239.5
     - 133.3
   * - core_clk
     - u_mac
     - 6,445
     - 322.0
     - 391.4
     - 186.3
     - 199.5
     - 245.7
     - 115.1
   * - core_clk
     - all
     - 33,825
     - 318.0
     - 398.2
     -
     - 196.1
     - 249.0
     -
   * - mesh_clk
     - top
     - 1,156
     - 199.0
     - 237.4
     -
     - 125.7
     - 148.5
     -
   * - apb_clk
     - top
     - 88
     - 274.4
     - 329.1
     -
     - 176.2
     - 209.9
     -

Across all 33,825 core_clk sinks the late arrivals spread by 27.3 ps at SS (the top's 18.8 ps, each
lane's 12.8 ps, the MAC's 17.0 ps), and from the earliest early to the latest late arrival by
80.2 ps. Lane 3's pin is reached 10 ps before the other lanes', and its registers are the earliest
of the slice. The largest skew between registers on a path is there::

  Clock core_clk
   398.11 source latency u_core.u_issue.lane_entry_block[121]$_DFFE_PP_/CLK ^
  -323.47 target latency u_lane3/held_state[121]$_DFFE_PP_/CLK ^
    22.30 clock uncertainty
   -16.38 CRPR
  --------------
    80.56 setup skew

Inside a partition, from its pin to its registers and memories, the late insertion delay at SS is
156 to 171 ps in the lanes and 188 to 205 ps in the MAC partition.

Flat against the views and the partitions' own runs
----------------------------------------------------

.. list-table:: (ps)
   :header-rows: 1

   * - figure
     - views or own run
     - flat
   * - func setup SS, ``io_in_valid`` into ``beat_hdr[39]``
     - +40.0 (slice 16 sign-off)
     - +41.5
   * - func hold FF at the top's registers
     - +10.1 (slice 16 sign-off)
     - +10.1
   * - hold FF inside a lane
     - +8.63 (lane run)
     - +8.58
   * - hold FF inside the MAC partition
     - +8.60 (MAC run)
     - +8.60
   * - setup SS inside a lane
     - +58.7 (lane run)
     - +45.1
   * - setup SS inside the MAC partition
     - +30.8 (MAC run, a port path)
     - +50.6

The top's port delays count from the register nearest the mean clock arrival. Flat, that mean takes
the partitions' registers in too, so core_clk's ports count from
``u_mac/u_fold.u_engine.partial_q[2][83]`` (384.5 ps late at SS) instead of the top's
``u_core.u_io_fetch.u_records.entry[6][9]`` (386.3 ps). Its 1.8 ps earlier arrival is in line with
the 1.5 ps more setup slack that the same port path has flat.

Inside the lanes setup is 13.5 ps lower flat. The worst flat path there,
``g_unit[2].u_unit.out_key[14]`` into ``g_unit[3].u_unit.one_word_cut[13]``, has +59.7 ps in the
lane's sign-off run. The difference comes from the timer, not from the hierarchy. A session of the
lane alone in the router, on its sign-off run's netlist, parasitics and constraints, gives this path
+45.1 ps, and the same session in OpenSTA's ``sta`` gives +59.7 ps. The router gives the path's
``AO332x1`` and ``OA332x1`` cells 57.8 and 58.5 ps where OpenSTA gives 53.3 and 49.0 ps, so the
flat figures are the more pessimistic on such cells.

The MAC partition's own worst path starts at its ``io_iss_sid[0]`` input, with the 40% budget of its
constraints. Flat, that input comes from the top's ``u_core.u_issue.io_iss_sid[0]`` register, and
the path has +184.9 ps. The MAC's worst flat path lies inside it, ``u_fold.cm_count[0]`` into
``u_fold.epoch_entry[4][3]``.

Slice flat 2
------------

The same target on the slice's whole sign-off run at b0e6ed1 (``FLAT_SLICE_OUT=build/signoff/slice-whole``,
with the lane's and the MAC partition's passing runs as before), at a0cc331. Its netlist is the same file
as slice flat 1's, and every figure came out the same: +41.49 ps setup at SS, +8.58 ps hold at FF, no
violating endpoint in either mode, and the same clock arrivals. ``FLAT TIMING PASS``.

Stepping B, slice_b flat 1
--------------------------

The same target on stepping B, at 456c5f7::

  make flat-timing CPUS=11-14 THREADS=2 FLAT=build/flat_b FLAT_LANE_OUT=build/signoff/lane-final \
      FLAT_MAC_OUT=build/signoff/mac_b FLAT_SLICE_OUT=build/signoff/slice_b

with the netlist and parasitics of stepping B's MAC partition's passing whole run (26be63e) and of
stepping B's slice as its whole sign-off run at 6982dd4 extracted them, before that run had ended.
``FLAT TIMING PASS``: +32.36 ps setup at SS and +7.69 ps hold at FF, both in the top, no violating
endpoint in either mode. Inside the MAC partition setup is +63.24 ps and hold +29.54 ps at SS.
core_clk reaches its 35,044 sinks between 311.9 and 386.0 ps at SS (late spread 23.2 ps), and the
MAC partition's clock pin at 174.0 ps against the lanes' 210.6 to 216.7 ps.

Failing runs of the judge
-------------------------

Each was run at 83b0314 into a folder of its own under ``build/flat/bad``, with the inputs of slice
flat 1 unless stated. Each failed. The judge exited 1 and make 2, and the missing input stopped make
before any session:

- A tightened clock: ``FLAT_SDC_FUNC="flow/sdc/scan_off.sdc flow/sdc/slice_func.sdc
  tests/cases/flat_tight.sdc"``, which raises core_clk's setup uncertainty by 80 ps::

    FAIL SS func: core_clk setup uncertainty 102.3 against the limit's 0.0223 ns
    FAIL SS func: worst setup slack -38.51
    FAIL SS func: 1502 endpoints violate setup
    FAIL SS func: setup slack -36.45 on a path through the outputs of u_lane1

- Parasitics that do not match the netlist: the MAC partition's netlist of its passing run with the
  parasitics of its earlier layout (``mac-whole``)::

    FAIL SS: 3006 warnings on the parasitics, such as [WARNING STA-1647] ...: net arm_force has no pin port_buffer_09602:A.
    FAIL SS func: 6572 loaded drivers without parasitics, 338 partly annotated

- A session stopped by its time-out, ``FLAT_TIMEOUT=10``::

    FAIL SS: the session timed out (status 124)
    FAIL SS: the report does not end: the session stopped early

- A missing input, the default ``FLAT_LANE_OUT=build/signoff/lane``, which no run has filled::

    flat-timing: missing build/signoff/lane/layout/final.v

- Reports with sections cut: slice flat 1's SS report without its ``CLOCK mesh_clk`` and
  ``REGISTERS u_lane2`` lines and its FF report cut at the shift mode, judged by
  ``python3 flow/flat_timing.py --folder build/flat/bad/cut ...``::

    FAIL SS func: no register under u_lane2: not linked, or linked as a black box
    FAIL SS func: no sink figures for mesh_clk
    FAIL FF shift: no complete section

Not covered
-----------

- TT. The specification's targets are at SS, with hold also at FF.
- The shift mode is timed with the three clocks as its constraints declare them, each at 100 MHz on
  its own port with 2 ns port budgets. A tester's own clock timing and waveforms are not modelled.
- Slew, capacitance, fanout, pulse width and the least period are not checked flat. Coupling
  capacitance counts as ground, as in sign-off.
- The memories' timing views are typical only, so paths through them are estimates with a 10%
  derate.
