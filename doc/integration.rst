Integration notes
=================

These notes are for the bridge that places sixteen Khatanga-IDE slices, one per x4 link. The ports,
registers and behaviour are in the interface specification; the build is in the specification. Both
steppings have one outline and one set of pins, so a bridge floorplan made for stepping A takes
stepping B unchanged.

Views
-----

``make handoff`` writes each stepping's views of every level from its final layout into
build/handoff/A and build/handoff/B, one folder a level (``lane``, ``mac``, ``slice``). Stepping B's
lane folder holds stepping A's lane files, since both steppings share the lanes. Nothing there is
committed, because every view rebuilds from the scripts. In each folder MODULE is ``ide_lane``,
``ide_mac`` or ``ide_slice``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - MODULE.gds
     - layout; the slice's holds the partitions' own
     - the flow's GDS step (KLayout); the partitions' pin shapes are also drawn as metal
   * - MODULE.def, MODULE.odb
     - routed database after fill
     - the router's final step
   * - MODULE.v
     - final netlist
     - the router's final step
   * - MODULE.lef
     - abstract with the pins and the occupied layers
     - the session of the slow Liberty view
   * - MODULE_slow.lib, MODULE_typical.lib, MODULE_fast.lib
     - timing view at SS, TT and FF
     - the router, one session per corner, from constraints without ``set_driving_cell``:
       flow/views.tcl for a partition, flow/handoff/slice_views.tcl for the slice
   * - MODULE_slow.spef, MODULE_typical.spef, MODULE_fast.spef
     - parasitics of the final layout at SS, TT and FF
     - copied from the level's sign-off run (parasitics/SS.spef, TT.spef and FF.spef); the kit has
       one set of extraction rules, so the three files hold the same extraction
   * - MODULE_func.sdc, MODULE_shift.sdc
     - constraints of each mode, standing alone
     - the router's timer (flow/handoff/constraints.tcl), which reads the level's SDC on the final
       database with the slow parasitics and its clocks propagated, and writes it out again

The SDC files source nothing. The level's own SDC in flow/sdc counts each port delay from the
mean clock arrival through the sign-off command's helper, which picks the register whose clock
arrival is nearest the mean. The written file keeps that register's clock pin as ``-reference_pin``
on every port delay, so a timer computes the same budget from the netlist alone. Every other
constraint is spelled out per object, with times in ps and loads in fF as in the kit's Liberty
files (``func`` holds flow/sdc/scan_off.sdc followed by the level's own). The comments that give
each exception's reason stay in flow/sdc.

Note that the reference registers are those picked at SS. At FF the helper picks others, so there
the written SDC and the flow's SDC give slightly different port budgets. Timed at FF on both
steppings' slices (flow/handoff/constraints.tcl at commit 82abf63), the worst slack of a path group
moved by up to 8.9 ps in setup, where every group keeps more than 150 ps, and by up to 0.4 ps in
hold (stepping B's ``mesh_clk``, 9.9 ps with the flow's SDC and 9.5 ps with the written one).

The slice's Liberty views time the partitions by their own views and the top's wires by the same
sign-off parasitics, which the flat timing reads too. The views carry no derate and no clock source
latency, and the clocks' insertion delay is in their arcs.

Each stepping's manifest.txt names the commit that ``make handoff`` ran at and whether the tree was
clean, and every file with its size and SHA-256. For each level it names the sign-off run
(build/signoff/LEVEL, stepping A's lane run for both steppings) with its verdict, setup and hold slack,
IR drop and the checks that did not pass, and says whether that run read the same DEF and GDS and
whether each SPEF is still that run's own file. A level's views are marked signed off only where its
run gave SIGNOFF PASS on that layout. ``make handoff`` stops where a level's sign-off run has no
parasitics, and the manifest fails where a copied SPEF differs from the run's.

``make handoff`` ends with ``make handoff-check``, whose result is check.txt beside the manifest. It
holds the slice's LEF and slow Liberty view to the final DEF (size, and each pin's name, direction,
layer and edge) and one clock-to-output arc of the slow view, derated as the flat timing is, to the
flat timing of the same layout within 10 ps. For every level and mode it then holds the written SDC
to these rules:

- no ``source`` line and no name of the sign-off helper
- no warning or error while a fresh session reads it on the handed-off database
- at SS, with the slow SPEF, the same worst setup and hold slack as the flow's SDC, overall and in
  each path group (each clock, ``asynchronous``, ``path delay``)

At commit 82abf63 a copy of stepping A's slice func SDC with the ``mesh_clk`` period raised from
666.6 to 680 ps failed that check in the ``mesh_clk`` group alone (setup 95.0 ps with the flow's
SDC, 108.4 ps with the copy), since the slice's worst setup path is on ``core_clk``.

The views of release 1.2 stand as follows, from the whole run at 72a7174 and ``make handoff`` in the
same checkout after it (runs/signoff_whole_1_2.rst). A level's views are signed off only where its run
gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - level
     - stepping
     - sign-off run
     - status of its views
   * - lane
     - both
     - SIGNOFF PASS
     - signed off
   * - MAC partition
     - A
     - SIGNOFF PASS
     - signed off
   * - MAC partition
     - B
     - SIGNOFF PASS
     - signed off
   * - slice
     - A
     - SIGNOFF OPEN (IR in the command's model)
     - not signed off; the view check passes (port arc 6.44 ps inside the flat timing)
   * - slice
     - B
     - SIGNOFF OPEN (IR in the command's model)
     - not signed off; the view check passes (port arc 6.71 ps inside the flat timing)

Placement
---------

The slice is one hard block of 505.44 x 252.72 um in ASAP7, placed north up. It routes on M1 to M7 and
its abstract blocks them over its whole area, so the bridge crosses it on M8 and M9 only. Its power grid
ends on M7 straps, which the bridge's grid above must meet. The signal pins stand on M4 to M7 at the
edges below.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``cm_in_`` and ``io_in_``, spread over the spine's width
   * - south
     - ``ct_out_`` under the spine; ``mesh_clk`` at the corridor's middle; scan ports
   * - west
     - ``mesh_in_`` in the mesh corridor
   * - east
     - ``mesh_out_`` in the mesh corridor; the APB at the channel between lane 3 and the MAC partition

Clocks
------

The slice needs three free-running clocks, asynchronous to each other: ``core_clk`` at 1.35 GHz,
``mesh_clk`` at 1.5 GHz and ``apb_clk`` at 100 MHz. In scan shift every clock runs at 100 MHz with
``scan_en`` high. The ``mesh_clk`` pin is on the south edge at the middle of the mesh corridor, so that
both mesh stages see about the same insertion delay. The trees inside the slice give these insertion
delays from each clock pin to its registers and macros, partitions included (flat timing of the whole
run of release 1.2 at 72a7174, runs/signoff_whole_1_2.rst). Against release 1.1, stepping A's
``core_clk`` tree is 84 to 111 ps later at SS and stepping B's ``apb_clk`` tree 103 to 130 ps earlier;
the other ranges moved by 25 ps or less. Stepping A's top tree came out of the same settings with
weaker buffers than stepping B's (247 ``BUFx8`` and 227 ``BUFx6f`` among its 1,291 tree buffers,
where stepping B's has 268 ``BUFx12f`` and 85 ``BUFx16f`` among 846), since the flow leaves the
choice of buffers to the tree builder; why the builder chose them differently has not been read. Both
meet their slack:

.. list-table::
   :header-rows: 1

   * - clock
     - stepping
     - sinks
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - ``core_clk``
     - A
     - 33,825
     - 381.2 to 484.8
     - 224.4 to 290.5
   * - ``core_clk``
     - B
     - 35,044
     - 305.2 to 399.0
     - 188.8 to 246.8
   * - ``mesh_clk``
     - A
     - 1,156
     - 232.4 to 276.0
     - 146.2 to 174.3
   * - ``mesh_clk``
     - B
     - 1,156
     - 233.6 to 277.4
     - 149.9 to 178.7
   * - ``apb_clk``
     - A
     - 88
     - 310.6 to 381.9
     - 196.3 to 246.9
   * - ``apb_clk``
     - B
     - 88
     - 282.9 to 342.8
     - 184.2 to 225.8

Inside the slice, since release 1.1, the design gates the clocks of register groups that load in a minority of cycles,
with integrated clock gates whose test enable is ``scan_en`` (the specification's Clock gating). No port
carries a gated clock, and the bridge needs no clock gating of its own. In shift ``scan_en`` opens every
gate, so the chains shift as in release 1.0; in functional operation it must be held low, as before.

In RTL simulation a register behind a clock gate sees its clock a step after the free-running clock. A
bench that changes a slice input in the same time step as the clock edge, with a blocking assignment
after the edge, races those registers: the extra bench's first apbhold run caught the bridge's held
request taking the new address that way on the plain RTL. Drive the inputs with nonblocking assignments
or away from the edge; the extra bench now changes them at the falling edge.

Resets
------

Each reset may be asserted at any time and released at any time; the slice synchronizes the release.
Hold ``core_rst_n`` and ``apb_rst_n`` low for at least 40 ns and ``mesh_rst_n`` for at least 10 ns with
the clocks running. The resets of different domains need no order.

Port budgets
------------

The budgets hold at the slice's pins and count from the mean clock arrival at the registers that the
ports meet. They give the time left to the bridge outside the slice. Each input expects a driver no
weaker than ``BUFx2_ASAP7_75t_L`` and each output drives 4 fF within its budget, so a larger load or a
longer wire belongs to the bridge's share.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside the slice
   * - ``cm_in_``
     - ``func``
     - 300 ps
   * - ``io_in_``
     - ``func``
     - 370 ps
   * - ``ct_out_``
     - ``func``
     - 260 ps
   * - ``mesh_in_``, ``mesh_out_``
     - ``func``
     - 330 ps
   * - ``apb_p*``
     - ``func``
     - 4 ns
   * - ``scan_in``, ``scan_out`` of the core chains (bits 0 to 12)
     - ``func``
     - 296 ps
   * - ``scan_in``, ``scan_out`` of the mesh chains (bits 14 and 15)
     - ``func``
     - 266 ps
   * - ``scan_in[13]``, ``scan_out[13]`` (APB chain)
     - ``func``
     - 4 ns
   * - every port
     - ``shift``
     - 2 ns of the 10 ns period

Scan
----

The slice has 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), each inside one clock domain: 8 in
the lanes, 2 in the MAC partition, 3 in the top's core domain, 1 on ``apb_clk`` and 2 on ``mesh_clk``.
``scan_en`` is one port for all of them. Chains invert at every flop, and the longest holds 3,343 core
flops, so a shift takes that many cycles. The lengths and polarities are in the DFT section of the
specification.

Power
-----

The bridge feeds the slice's M7 straps at the points listed in flow/slice/sources.tcl, one on each strap
every 21.6 um, which stand for the bridge's grid above. The specification allows 3% of static drop a rail,
of which the top takes 2.0% and each partition 1.0%. The bridge's own drop above M7 adds to these.
The figures below are from the whole run of release 1.2 at 72a7174; the SRAM power behind them is an
estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - top (own check)
     - worst partition
     - total against 3%
     - margin at the top's 2.0%
   * - VDD, stepping A
     - 0.83%
     - 0.37% (lane)
     - 1.20%
     - 1.17 points
   * - VSS, stepping A
     - 0.84%
     - 0.34% (lane)
     - 1.18%
     - 1.16 points
   * - VDD, stepping B
     - 0.89%
     - 0.37% (lane)
     - 1.26%
     - 1.11 points
   * - VSS, stepping B
     - 1.00%
     - 0.34% (lane)
     - 1.34%
     - 1.00 points

The top's figures are those of ``make slice-ir`` and ``make slice_b-ir``, which spread each partition's current over columns of
its pins. The sign-off command hangs a partition's current on one node at its centre and reads 2.36% and
2.46% there in both steppings; that item is open against the command
(runs/slice_ir.rst).

Power at the bench's ``workload`` run (typical corner), which the sign-off power measures, in release 1.2:

.. list-table::
   :header-rows: 1

   * - level
     - stepping A
     - stepping B
   * - lane, each of four
     - 25.6 mW (38.0 in release 1.0)
     - 25.6 mW (38.0)
   * - MAC partition
     - 33.3 mW (74.7)
     - 32.3 mW (82.6)
   * - slice with its partitions
     - 180.2 mW (328.4)
     - 181.4 mW (337.6)

SRAM models
-----------

The 17 SRAMs and register files are the kit's fakeram and fakeregfile macros. Their LEF and GDS are the
kit's, but their Liberty views are typical only and carry no real power, and their simulation models
are our own, written from the LEF pins. Paths through them are timed at every corner from the typical
view with a 10% derate, and each counts 3 mW in power and IR. Every timing figure through an SRAM and
every power and IR figure is therefore an estimate, to be redone on the production memories.

Software
--------

* After power-on or a core reset no context is loaded and no stream is active. Load each context
  (``KEY_CTX``, ``KEY0`` to ``KEY7``, ``IV0`` to ``IV2``, ``KEY_CMD``), wait for ``KEY_STATUS.BUSY`` to
  fall and check ``RESULT``, then arm it on a stream.
* Load each key once. The slice refuses a key equal to the one already in the same context, but it cannot
  see a key that was used in another context or before a power cycle, and a core reset unloads every
  context. A key loaded again with its IV, into any context, would repeat (key, IV, counter) and so GCM
  nonces. This is a known weakness of the design, and the driver must close it:

  - keep, for each slice, a record of every key loaded since power-on (a keyed digest will do), which a
    core reset does not clear;
  - before each ``KEY_CMD``, refuse a key found in that record, whatever its context;
  - after a core reset, take new keys for every stream from the IDE key exchange before arming any
    context, and never replay the keys held before the reset.
* Arm a new context ahead of time. For cache-mem it takes over at the first epoch presented for issue
  after the arm, several epochs beyond the beats accepted so far, and for io at the sub-stream's next TLP.
  Use ``FORCE`` only when the old key must stop at once, because it ends the open epoch early.
* Load a retired context again only after ``CM_EPOCHS`` or ``IO_TLPS`` has advanced as the interface
  specification's Contexts and keys section requires.
