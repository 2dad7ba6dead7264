Clocks, resets and scan
-----------------------

The slice has three asynchronous clock domains. Each has one reset input, asserted asynchronously and
released through a two-flop synchronizer (``ide_reset_sync``) clocked in that domain. Those synchronizer
flops are the only flops with an asynchronous clear, because ASAP7 scan flops have none, and they are kept
off the scan chains. Every other flop uses the synchronized reset as a synchronous clear, or has no reset.

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - contents
     - reset synchronizers on this clock
   * - ``core_clk``
     - 740.7 ps
     - lanes, MAC partition, ``u_core``, core end of the register crossing and the core registers
     - ``u_reset_sync_core`` (``core_rst_n``), ``u_reset_sync_apb_to_core`` (``apb_rst_n``)
   * - ``apb_clk``
     - 10 ns
     - APB end of the register crossing and ``ID``
     - ``u_reset_sync_apb`` (``apb_rst_n``), ``u_reset_sync_core_to_apb`` (``core_rst_n``)
   * - ``mesh_clk``
     - 666.6 ps
     - the two mesh bus stages
     - ``u_reset_sync_mesh`` (``mesh_rst_n``)

A synchronized reset goes low as soon as its input falls and rises at the second clock edge after its
input rises. The core and APB resets are also synchronized into each other's domain, because the register
crossing joins the two, and either reset clears both ends of the crossing. The mesh domain shares no
crossing with the others.

Ready outputs
~~~~~~~~~~~~~

Each ready output is ANDed with its domain's synchronized reset, so it falls with the asynchronous
assertion and a reset that falls between two edges blocks the next transfer:

* ``cm_in_ready``, ``io_in_ready`` and ``ct_out_valid`` with the core reset, in ``ide_slice``;
* ``apb_pready`` with the APB reset, in ``ide_apb_bridge``;
* ``mesh_out_valid`` with the mesh reset, in ``ide_mesh``.

Each reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` clears the whole core domain: the lanes, the MAC partition, the datapath and the core
registers, which return to their reset values with ``STATUS.CORE_RESET`` = 1. It clears the core end of the
register crossing at once and the APB end within three APB cycles (see below). An APB access to a core
register that is outstanding then waits and is carried out after the core leaves reset. ``ID`` stays
readable. The mesh bus is not touched.

``apb_rst_n`` clears the APB end of the crossing and, within three core cycles, the core end. The core
registers, the streams and their traffic carry on. An APB access under way is ended on the bus, as the APB
protocol's reset requires, and it has been applied to the core registers once or not at all.

``mesh_rst_n`` clears the two valid bits of the mesh stages. Beats presented while the synchronizer holds
the reset, at or before the second ``mesh_clk`` edge after ``mesh_rst_n`` rises, are dropped. The beat
presented at the third edge passes. The data flops have no reset.

With several resets together each acts as it does alone. With the core and APB resets together an access
under way is ended, and if it was applied the core reset clears it.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must reach every clock that it clears, and must last until the far end of each crossing that it
clears has dropped its side of the handshake. We hold every reset for at least three periods of the
slowest clock that it reaches, plus the synchronizers and the crossing that it drains.

.. list-table::
   :header-rows: 1

   * - reset
     - slowest clock reached
     - need
     - minimum
   * - ``core_rst_n``
     - ``apb_clk``
     - 30 ns for the APB end to see the reset (first APB edge, then two synchronizer stages) and drop
       ``req``, plus 1.5 ns for the core end's request synchronizer to show it low. 31.5 ns in total,
       and 8.5 ns margin for the synchronizers' recovery time and clock uncertainty.
     - 40 ns
   * - ``apb_rst_n``
     - ``apb_clk``
     - 10 ns for the APB end to reset and drop ``req`` at its first edge, plus 2.2 ns for the core end's
       synchronizer. Three APB periods (30 ns) cover it, and margin brings it to the core reset's figure.
     - 40 ns
   * - ``mesh_rst_n``
     - ``mesh_clk``
     - three mesh periods (2 ns) and the two stages (1.3 ns). The bus drains nothing else.
     - 10 ns

The core domain itself needs one core edge inside the reset, since its flops clear synchronously and
``core_rst_sync_n`` stays low for two edges after ``core_rst_n`` rises.

Register crossing
~~~~~~~~~~~~~~~~~

The register file sits on ``apb_clk`` and every register but ``ID`` is in the core domain. An APB access
becomes one request with held address, data and direction, and the core end answers with an acknowledge,
held read data and an error bit. Both handshake signals are levels (four-phase), so neither end can miss a
pulse.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - ``req``
     - APB end flop
     - ``u_regs/u_core_regs/u_sync_req``
     - two-flop synchronizer
   * - ``req_addr``, ``req_wdata``, ``req_write``
     - APB end flops
     - ``u_regs/u_core_regs/cmd_*``
     - held data, loaded by ``take``, which follows from ``u_sync_req``
   * - ``ack``
     - core end flop
     - ``u_regs/u_apb_bridge/u_sync_ack``
     - two-flop synchronizer
   * - ``ack_rdata``, ``ack_error``
     - core end flops
     - ``u_regs/u_apb_bridge/prdata``, ``pslverr``
     - held data, loaded when ``u_sync_ack`` shows the acknowledge
   * - ``core_rst_n``
     - port
     - ``u_reset_sync_core_to_apb``, then ``u_regs/u_apb_bridge/u_sync_core_reset``
     - reset synchronizer, then a bit synchronizer
   * - ``apb_rst_n``
     - port
     - ``u_reset_sync_apb_to_core``, then ``u_regs/u_core_regs/u_sync_apb_reset``
     - reset synchronizer, then a bit synchronizer

The second synchronizer after each cross-domain reset synchronizer makes the asynchronous assertion reach
every flop of the far end at the same edge. The held data is written a full APB cycle before ``req`` rises
and stays until ``ack`` has been seen, and the answer is written at the edge that raises ``ack``. Each
held-data path must therefore be shorter than its synchronizer path. The constraints hold both directions,
and the synchronizer inputs, to a maximum delay of one ``core_clk`` period.

Cycle by cycle, a write or read to a core register with no reset runs as follows (``E0`` is the APB edge
that samples the setup phase):

.. list-table::
   :header-rows: 1

   * - APB edge
     - APB end
     - core end
   * - ``E0``
     - holds address, data and direction, and goes to WAIT
     -
   * - ``E1``
     - raises ``req``, since ``ack`` is seen low and the core is out of reset
     - about 2.2 ns later ``req`` is synchronized and taken into ``cmd_*``. One core edge later the
       access is applied, the answer is held and ``ack`` rises.
   * - ``E2``, ``E3``
     - two synchronizer stages for ``ack``
     -
   * - ``E4``
     - sees ``req`` and ``ack``, loads ``prdata`` and ``pslverr``, raises ``pready`` and drops ``req``
     - two core edges later ``req`` is seen low and ``ack`` falls
   * - ``E5``
     - the access completes, back to IDLE
     -
   * - ``E6``, ``E7``
     - the next setup phase is sampled at ``E6``. ``ack`` is seen low at ``E7``, where ``req`` rises again.
     -

An access to a core register thus takes six APB cycles, setup included, and back-to-back accesses follow
each other with no further wait (the bench measures six for each of three back-to-back reads). An ``ID`` access completes in two cycles without the crossing. The APB end
takes a select seen in IDLE whether or not ``apb_penable`` is already high. An access that starts in the two
cycles in which the synchronizer still holds the APB end in reset is then served late instead of being lost.

The core end takes a request when its synchronized ``req`` is high, its ``ack`` is low and no application
is pending. It lowers ``ack`` only after ``req`` has been seen low. One high phase of ``req`` is thus
applied exactly once.

Core reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core end clears ``ack`` and any pending application at the first core edge of the reset. The APB end
sees the reset at its third edge after ``core_rst_n`` falls, at the latest. It then drops ``req`` and keeps
the access. When the core is out of reset, as seen through the same synchronizers, and ``ack`` is seen low,
it raises ``req`` again and the access runs as above on the reset state.

The write is applied exactly once to the state that survives the reset, for these reasons:

* An application before the reset is cleared by the reset together with every other core register.
* The old high phase of ``req`` cannot be taken after the reset. The reset lasts at least 40 ns, so the APB
  end has dropped ``req`` and the core end's synchronizer shows it low before the core end leaves reset.
* The APB end raises ``req`` again only after the core end is out of reset. The core end takes that new
  high phase once.

No access is lost, because the APB end keeps it until it completes. Once the APB end has seen the reset,
``apb_pready`` stays low until the restarted access is answered, so an access completes at the third APB
edge after ``core_rst_n`` falls at the latest. An access can complete at those three edges only if the
core end applied it before the reset.
That access was carried out, and the reset then cleared it like any other register. Software sees this in
``STATUS.CORE_RESET``.

A core reset shorter than the minimum can break this. The core end can then leave reset and serve the
still-high ``req`` before the APB end has noticed the reset, and the APB end later sends the access again.

APB reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB end drops ``req`` at its first edge in reset and returns to IDLE. The core end is cleared from the
third core edge after ``apb_rst_n`` falls until the fourth core edge after it rises. A request that the core
end took before that is applied once. A request not yet taken is never applied, because ``req`` is low long
before the core end is released. The held request has no reset, so a take that is under way when the
reset arrives still reads stable data.

Mesh bus
~~~~~~~~

``ide_mesh`` holds ``stage1_valid``, ``stage1_data``, ``stage2_valid`` and ``stage2_data``. The flow places
the stage 1 flops at the west edge and the stage 2 flops at the east edge by these names. There is no logic
between the stages. Only the valid bits have a synchronous reset, and ``mesh_out_valid`` is also ANDed
with the synchronized mesh reset.

Clock trees at the top
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the north edge over the spine. Its tree drives the clock pins of the four lanes
and the MAC partition, the top's registers and the eight clock pins of the io hold buffer's register
files. Each register file clock pin hangs on a leaf buffer of its own in the register tree, so there is
no separate macro tree. A partition's view carries its own tree's insertion delay as a clock tree path
(159 ps for a lane and 191 ps for the MAC partition at the slow corner, in the views of their routed
databases), and the tree builder balances the partition's pin that much earlier than the top's
registers. The views are written one corner a session and from constraints without
``set_driving_cell``, which would otherwise count the port's driving cell into every arc.

Without a bound the builder spends skew on timing, and the partitions' registers then came 15 to
80 ps before the top's (run slice 11 in the run table). The tree is therefore built with a skew bound
of 30 ps, which also binds the repairs after it. ``flow/slice/report_clocks.tcl`` measures the
arrivals after each step. On the sign-off database (run slice 15, extracted parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - clock pin
     - arrival at the pin (ps)
     - insertion inside (ps)
     - registers behind it (ps)
     - against the top's mean (ps)
   * - ``u_lane0`` to ``u_lane3``
     - 189.3 to 202.1
     - 158.8 to 159.5
     - 348.1 to 361.1
     - -11.8 to +1.1
   * - ``u_mac``
     - 168.6
     - 191.3
     - 359.9
     - -0.1
   * - register files, ``wclk`` and ``rclk``
     - 356.5 to 369.7
     -
     - 356.5 to 369.7
     - -3.4 to +9.8
   * - the top's 10,036 registers
     - 351.2 to 373.4, mean 359.9
     -
     -
     -

With the clock gates of release 1.1 the partitions' trees are deeper (193 ps for a lane and 231 ps for
the MAC partition in their sign-off runs), and the tree builder drives their pins earlier to match: in the
flat timing of the whole run at aeb7712 the lanes' pins are reached at 150.6 to 158.9 ps and the MAC
partition's at 112.2 ps, and every ``core_clk`` register of the slice at 297.6 to 373.9 ps at SS, against
269.2 to 331.5 ps in release 1.0. Skew at the port registers stays at 5.9 ps (``core_clk``) and 4.3 ps
(``mesh_clk``).

The views written from the partitions' clock tree databases gave 40 to 60 ps more insertion (198 ps
for a lane, 250 ps for the MAC partition). A top balanced on those clocks the routed partitions'
registers that much early, so the slice is rebuilt whenever a partition's views change.
The register files' views are typical only, so figures that touch them are estimates.

``mesh_clk`` enters at the middle of the south edge and its tree reaches the stage 1 flops at the west
end of the corridor and the stage 2 flops at the east end: 1,156 sinks at 228.2 to 234.7 ps. ``apb_clk``
enters with the APB pins on the east edge and reaches its 88 registers at 349.8 to 364.4 ps.

Clock gating
~~~~~~~~~~~~

Every clock gate is an ``ide_clock_gate`` (rtl/cells), a wrapper around the kit's integrated clock gate
``ICGx1_ASAP7_75t_L``. Its enable is latched while the clock is low and ANDed with the clock, so a gated
register loads at the rising edge after a cycle in which the enable was true. The test enable of every
gate is ``scan_en``, so in ``shift`` every gate is open and every register shifts. The plan rests on the
flop activity of the ``workload`` run of release 1.0 (runs/clock_gating_activity.rst).

The gates follow these rules:

* One gate drives one group of registers that share one load condition, and at least 8 bits (the io
  J0 record queue keeps 5 live bits behind each of its gates after synthesis, since the io class never
  reads the rest).
* Every clear of a gated register (its domain's synchronized reset, a reset crossed in from the other
  domain, a flush) is ORed into its gate's enable, so the clear reaches it with the gate closed. Of the
  register file, the configuration, key staging, load, arm and status registers and the four counters
  clear on the core reset, whose synchronized form opens their gates. The crossing's held command and
  answer words have no clear; the crossing's flags, which the APB reset clears, are not gated. No
  gate's enable or output is unknown once the resets have acted.
* The enable comes from flops of the gate's own clock, within two levels of logic where it can. The
  egress output gate has five to six levels. Enables that start at a port of their level are listed
  below with the port's budget. A gate whose load condition comes too late opens on a wider condition,
  and the load condition still selects inside (marked "wider" below). Each wider enable holds every
  load: the current context swaps only with a next context held, so ``next_valid`` is part of the swap;
  a queue entry loads only at its write index; the io fold register pops only with ``stage_valid``
  (asserted); the skid loads only with the output stalled; the fold engine's operands load only on an
  issue, which ``engine_busy`` covers (asserted), and the MAC's stream state changes only with
  ``u_stream_gate`` open (asserted).
* A gate never serves two clocks. The synchronizers stay on the free-running clock. The mesh bus's
  data is don't-care while its valid is low, so stage 1's data loads only with ``mesh_in_valid``, from
  the port at the west edge. Stage 2 stays free-running, because its enable would have to cross the
  slice's width ahead of the gate's early clock. Registers that load in every cycle stay ungated.
* A memory's clock pins are gated by its access (``read`` or ``write``), with ``scan_en`` as the test
  enable as for every gate, so in shift the memories are clocked as in release 1.0. The gate opens only
  in a cycle in which the memory's enable pin is high, so it adds no access, also around a reset. The
  memory models charge their clock pin's energy in every cycle, so that saving rests on an estimated
  model and is reported apart.
* The flow splits each gate by the places of its registers and builds the tree down to the gates (see
  Clock trees through the gates), and the timer checks each enable against each gate's clock pin
  (clock-gating setup and hold) in both modes at both corners.

Enables that start at a port of their level:

.. list-table:: Port-driven enables
   :header-rows: 1

   * - level
     - gate
     - port
     - budget outside
   * - lane
     - ``u_held_gate``
     - ``entry_valid`` (and ``entry_ready``, a flop)
     - 296 ps
   * - MAC
     - ``u_cm_pin_gate``, ``u_io_pin_gate``
     - ``cm_fold_valid``, ``io_fold_valid``
     - 148 ps
   * - top
     - ``u_cm_path.u_gate_beat``, ``u_io_ingress.u_gate_beat``
     - ``cm_in_valid``, ``io_in_valid``
     - 300 ps, 370 ps
   * - top
     - ``u_egress.u_gate_out``, ``u_gate_skid``
     - ``ct_out_ready``
     - 260 ps
   * - top
     - ``u_mesh.u_stage1_gate``
     - ``mesh_in_valid``
     - 330 ps
   * - top
     - ``u_apb_bridge.u_gate_request``
     - ``apb_psel`` through ``start``
     - 4 ns

The shares below are over the whole ``workload`` run, as the sign-off power counts it; the run ramps up
and idles at its ends. A lane's figure is ``u_lane0``'s, which the lane partition's own power run
measures, as release 1.0 did. Over the sustained window each lane takes about 0.24 blocks a cycle, so
the round unit stages there are open an estimated 72% to 96% of cycles and the entry and result gates
about 24%, and the lanes save less at the sustained link rate than the whole-run figures show.

.. list-table:: Gated groups
   :header-rows: 1

   * - level
     - gate
     - enable
     - bits
     - cycles open in the workload run
   * - lane
     - ``g_unit[*].u_unit.u_one_gate``, round unit stage one
     - ``in_valid``
     - 510 each
     - 37% to 49%
   * - lane
     - ``g_unit[*].u_unit.u_out_gate``, round unit stage two (state, key, pass, tag)
     - the stage's slot valid
     - 398 each
     - 37% to 49%
   * - lane
     - ``u_held_gate``, key and counter bundle (entry register)
     - ``entry_valid && entry_ready``
     - 396
     - 12%
   * - lane
     - ``g_unit[1].u_unit.g_exit.u_done_gate``, keystream buffer write staging
     - ``one_valid && final_round``
     - 140
     - 12%
   * - MAC
     - fold engine operands (``u_fold.u_engine.u_operand_gate``)
     - ``engine_busy``: a block queued or a join pending
     - 1,028
     - new enable, not measured
   * - MAC
     - fold engine partial products (``u_partial_gate``)
     - ``stage1_valid``
     - 640
     - new enable, not measured
   * - MAC
     - each stream's two accumulators and its GHASH entries (``u_cm_stream``, ``u_io_stream``)
     - a result for that accumulator, a GHASH read or write
     - 128, 256
     - under 40%
   * - MAC
     - fold inputs (``u_cm_pin_gate``, ``u_io_pin_gate``) and fold queue entries (four cache-mem,
       three io)
     - the fold valids, a push to that entry
     - 129 to 141 each
     - 4% to 53%
   * - MAC
     - next and current context, io context (hash subkey, H squared, context number)
     - a fetch for cache-mem or io, ``next_valid`` (wider: the swap comes late in the cycle)
     - 262 each
     - under 3%
   * - MAC
     - key, IV and invocation registers of the cache-mem and io issue (``u_control``)
     - the issue state's capture, an epoch boundary or the end of a TLP
     - 64 to 297
     - under 3%
   * - MAC
     - key load request, subkey and H squared results (``u_control``)
     - the load state
     - 358, 128, 128
     - under 2%
   * - MAC
     - stream contexts, loaded and used bits (``u_stream_gate``)
     - an arm, an epoch switch, an io request, a load's write or store, or the reset
     - 236
     - under 5%
   * - MAC
     - the five memories (key store, subkeys, both H squared files, invocation counters)
     - the memory's access
     - clock pins
     - estimated model
   * - MAC, stepping B
     - the second fold engine's operands and partial products
     - an io block queued or an io join pending, its ``stage1_valid``
     - 644, 574
     - new enable, not measured
   * - top
     - ingress staging (``u_cm_path.u_gate_beat``, ``u_io_ingress.u_gate_beat``)
     - an accepted beat
     - 128, 265
     - 49%, 9%
   * - top
     - MAC insertion staging (cache-mem fold and tag, io fold and MAC beat)
     - ``beat_valid``, ``tag_form``, ``stage_valid`` (wider), ``j0q_pop``
     - 128 to 141
     - 11% to 38%
   * - top
     - egress output register and skid
     - a beat to send while the output is free, the output stalled (wider)
     - 267 each
     - up to 100%, 0%
   * - top
     - queue entries (cache-mem ciphertext, J0 queues and records, io stage, io output, io header),
       prefetch entries, issue order, io descriptors
     - the entry's write index (push still selects)
     - 5 to 134 each, 6,500 in all
     - 1% to 6% each
   * - top
     - io key and IV, hash key and hash result holding registers
     - the request's handshake
     - 352, 256, 128
     - 0.05% to 2.2%
   * - top
     - register file on ``core_clk`` (configuration, key and IV staging, load, arm, status), its command
       and answer, the four counters
     - ``!core_rst_n`` or an applied write, ``take``, ``apply``, a counter pulse
     - 745, 43, 33, 4 x 32
     - under 1%
   * - top
     - register crossing on ``apb_clk`` (request and read data)
     - ``start``, a reset or the answer
     - 43, 33
     - 19%
   * - top
     - mesh bus stage 1 data (``u_mesh.u_stage1_gate``)
     - ``mesh_in_valid``
     - 576
     - new enable, not measured
   * - top
     - the four register files of the io hold buffer
     - the memory's access
     - clock pins
     - estimated model

The lane's ring registers loaded in every cycle in release 1.0, so they gained an enable, their slot's
valid bit, which no reader of an empty slot needs. Their shares are those of the gates in the lane's
trial run. Each group keeps its names and its function; only registers that nothing reads while the
gate is closed changed when they load (the ``ct_out_`` data and sideband fields and ``hresp_data`` now
hold while their valid is low, where the interface specification leaves them free).

Trial runs of each level with the gates gave this power at the ``workload`` run (``signoff run
--only power``), against release 1.0's whole run:

.. list-table:: Expected saving
   :header-rows: 1

   * - level
     - logic in 1.0 (mW)
     - logic with gates (mW)
     - memories
   * - lane
     - 24.45
     - 11.96
     - no change (not gated)
   * - MAC partition
     - 29.83
     - 17.55
     - 28.4 mW less, estimated model
   * - slice top
     - 60.02
     - 42.52
     - about 26 mW less, estimated model

The release notes give the figures of the whole run.

Clock trees through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 each gate stood at the centre of its registers and the tree builder hung it on the
register tree near the root, then built a tree of its own behind it. A path between two gated groups,
or between a gated and a free-running register, then parted at the gate, and nearly the whole
insertion delay was non-common path under the 5% early and late derates. Most such paths were scan
shift hops, since the chains were stitched by place alone (runs/clock_tree_hold.rst). Release 1.2
builds the trees as follows (flow/clock_split.tcl after global placement, flow/clock_gates.tcl before
the tree):

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - scan chains
     - hold cells
   * - lane
     - split into parts of 8 to 32 registers within 30 um, each a leaf of the register tree
     - each part's registers together
     - free in every repair
   * - MAC partition
     - whole, with a branch of the tree behind each
     - each gate's registers together within every 48 of the chain
     - free in every repair
   * - top
     - whole, but mesh stage 1's gate split into parts of a load of 24 within 20 um
     - as the MAC partition
     - free in the hold repair after the tree

A split gate's sinks (register and memory clock pins) are cut in two along the longer side of their
bounding box, again and again, until each part holds its count and span. A part over the count is
cut in proportion to it, one that only spans too far at its widest gap, and a part of fewer than 8
sinks joins the nearest part of its gate that stays within both, because its gate's clock pin would
cost more than the part saves while closed. At the top a part's load counts 2.5 um of its half
perimeter as one more register, since its registers lie further apart. The first part keeps the RTL's
gate, and each further part gets a copy named ``<gate>_c<N>``, with the same clock, enable and test
enable (``scan_en``) and a clock net of its own. Each gate and copy is sized by its part (``ICGx3`` up
to 12, ``ICGx4`` up to 20 in a lane and 18 elsewhere, ``ICGx5`` above), so that a larger part never has
the slower gate, and drives it directly within the clock slew limit of 60 ps at TT. Before the tree
is built every gate moves to the centre of its sinks. Where the gates are leaves the tree is built on
each clock's own net only (``-clk_nets``); elsewhere the builder builds a branch behind each whole
gate and balances it against the rest, and leaves a copy that drives its part directly as it is. The
skew bound is 15 ps, half of release 1.1's. A memory's clock pin gets a ``BUFx12f`` of its own at the
pin, between its gate and the pin, which the builder counts into the gate's insertion delay.

Gates are split only where the copies pay for themselves. Every copy's clock pin and latch, and the
tree that reaches it, run in every cycle, where a branch behind a whole gate runs only while the gate
is open. The lane's groups are open 12% to 49% of the cycles, and its copies cost nothing against
release 1.1. Most of the MAC partition's and the top's groups are open under 5% of the cycles, and
copies there cost the MAC partition 1.0 to 2.3 mW in every trial (runs/clock_tree_build.rst). Their
scan hops, which made most of release 1.1's hold buffers, stay within a gate's branch once the chain
keeps the gate's registers together. The window of 48 keeps the chain's course through the spine as
drawn.

A register-to-register path between two copies parts at the last trunk buffer above them, as it did
at a leaf buffer in release 1.0, and its non-common path is the gate and its net. The stage-one and
stage-two registers of a lane's round unit, which pass data to each other, lie side by side and hang
on copies under the same trunk buffers. The mesh bus's stage 1 copies stand at the west edge and the
free-running stage 2 registers at the east edge, on one ``mesh_clk`` tree. Their clocks part at the
``mesh_clk`` root, so the path across the width keeps the whole insertion as non-common path, and the
tree's bound holds stage 1's and stage 2's arrivals together.

Each copy's enable is the gate's enable net, which now has one load for each copy, so the repairs
buffer it like any other net. A copy's clock arrives one gate delay before its registers', later than
a gate near the root did, which gives the enable more time; the port-driven enables above are timed
at their farthest copy. The hold cells ``HB1xp67`` to ``HB4xp67`` pad a path with one delay cell
where it took two or three buffers. At the slice they stay barred for the tree itself, because with
them free the builder chose weaker buffers for the top's trunk and added about 100 ps of insertion.
In the partitions, where they are free, the output port buffers stay ``BUFx2`` and are kept from the
repairs: sized down to ``HB1xp67``, they doubled the outputs' slew and delayed the top's worst paths by
50 to 90 ps. An input port buffer may become a hold cell.
The flow's constraints leave ``scan_en`` free, so hold repair sees the shift hops. The equivalence
run takes each copy back into its gate before the proof, once the copy's pins trace to the gate's,
and the sign-off command's checks prove each netlist with the copies in place.

The builds at 2f07e1b give the hold buffers to expect in a whole run, against release 1.0 and 1.1:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
     - release 1.2 build
     - at most (1.25 times release 1.0)
   * - lane
     - 872
     - 2,945
     - 795
     - 1,090
   * - MAC partition
     - 2,289
     - 5,211
     - 2,239
     - 2,861
   * - stepping B's MAC partition
     - 2,792
     - 5,953
     - 2,810
     - 3,490
   * - slice top
     - 5,586
     - 13,656
     - 6,618
     - 6,982
   * - stepping B's slice top
     - 4,848
     - 15,939
     - 4,945
     - 6,060

Scan
~~~~

Scan chains stay within one clock domain, so no chain needs a lockup latch. In ``shift`` every clock runs
at 100 MHz and ``scan_en`` is 1. The three reset inputs are held high in both modes. The reset
synchronizers then hold 1 after two edges of their clocks, and nothing else depends on them being scanned.
The ``ide_sync`` flops are ordinary flops of their destination domain and are on its chain.

.. list-table::
   :header-rows: 1

   * - scan ports
     - chains
     - flops
   * - ``scan_in[1:0]`` to ``scan_in[7:6]``
     - two per lane, inside ``u_lane0`` to ``u_lane3``
     - the lane's own
   * - ``scan_in[9:8]``
     - two inside ``u_mac``
     - the MAC partition's own
   * - ``scan_in[12:10]``
     - three top chains on ``core_clk``
     - ``u_core``, ``u_regs/u_core_regs``, the core-side synchronizers
   * - ``scan_in[13]``
     - one top chain on ``apb_clk``
     - ``u_regs/u_apb_bridge`` (84 flops)
   * - ``scan_in[15:14]``
     - two top chains on ``mesh_clk``
     - ``u_mesh`` (1,154 flops, 577 each)

Each ``scan_out`` bit is the end of the chain that starts at the same ``scan_in`` bit. The partitions'
scan pins are wired through in the RTL. ``scan_out[15:10]`` is tied to 0 in the RTL, and the flow stitches
the top chains after placement, by location, and connects them to those ports.

Verification
~~~~~~~~~~~~

``make -C tests/regs check`` builds the register and mesh bench and runs it from three random start
states (seeds 1 to 3, every flop and variable random at time 0). The bench wires the five reset
synchronizers as ``ide_slice`` does and stands in for the MAC partition's load and arm ports. It checks:

* every register's reset value, read and write, and ``apb_pslverr`` on all 1,024 word addresses, for
  unmapped words, writes to read-only words and illegal ``CM_EPOCH_LEN`` values;
* the key load (held request, ignored command while busy, ``DONE`` and ``RESULT``), arms on all nine
  streams with ``ARM_STATUS``, and the four counters against counted pulses;
* the core reset, the APB reset, both together and all three together, each 40 ns long, asserted every
  1.9 ns across a write of ``CTRL``, an arm, a ``KEY_CMD`` and a read of ``CTRL``, and the return to zero
  (848 trials). An arm or a load request is counted at the MAC ports. The write must be applied exactly
  once to the state after a core reset and at most once under an APB reset. No access may be lost under
  a core reset, and no access may complete during either reset after it has reached the APB end;
* that each reset clears both ends of the crossing once it has reached them;
* an access in the first APB cycle after each reset ends, and a counter pulse in the first core cycle;
* the mesh bus on every ``mesh_clk`` edge (two-cycle delay, valid cleared by its reset, the first beat
  after release passed) under random traffic, through 41 mesh resets of 10 ns alone and the 212 sweep
  trials in which all three resets fall together.
