Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and
read a second time later against the same two documents. Each finding below is a failing case worked
through the plan, with the fix that the plan or this specification took and the test or run that covers
it. Run names are the testbench's plusargs (see Verification) or the flow's stages (see runs/).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One accumulator folds a stream every two cycles, 86.4 Gb/s against the link's 128 Gb/s, so a
       128-beat epoch leaves a backlog of about 85 blocks.
     - serious
     - Two accumulators per stream (even and odd blocks, each times H squared), joined by one multiply by
       H that also folds the length block.
     - bench ``test=linkrate``; model test of the two-accumulator fold against plain GHASH
   * - R2
     - Keystream read in issue order deadlocks when ct_out_ready is low and io blocks fill the buffer
       ahead of cache-mem refills, or when a J0 falls behind the next window.
     - serious
     - Each lane buffer has a cache-mem and an io region read by address; io issue against credits; J0 in
       counter order inside the cache-mem window; egress sends io when cache-mem has nothing ready.
     - bench ``test=backpressure``; Murphi pipeline model (deadlock)
   * - R3
     - A tag at the end of an epoch needs the last fold, the length fold and an XOR, so the next epoch's
       first beat waits 6 to 7 cycles.
     - serious
     - The tag trails its epoch (after its last data beat, before the next epoch's 16th), the length block
       rides on the join multiply, and cm_in_ready drops for a cycle where a tag needs the slot.
     - bench ``test=latency`` prints ``cm_latency_cycles``
   * - R4
     - A core reset alone clears counters while keys and IVs in SRAM survive, so counters are reused.
     - serious
     - Loaded and used bits per context in flops, cleared by every core reset; a context is active at most
       once per load; STATUS.CORE_RESET reports the reset.
     - bench ``test=resets``; four-state run after reset
   * - R5
     - A core reset during an APB-to-core handshake makes the core apply a write twice or lose it.
     - serious
     - Four-phase handshake with held data; each reset synchronized into the other domain and clearing both
       ends; the outstanding access restarts after the core leaves reset; minimum reset 40 ns.
     - bench ``test=crossing``; unit bench of the register file
   * - R6
     - A key written while keystream is buffered switches keys at a point set by backpressure; after a
       rekey the window is empty and the first beat waits.
     - serious
     - Active and pending slots per stream; switch at the next epoch boundary in issue order; forced rekey
       drains, closes the epoch and flushes; cm_in_ready low until the window is full.
     - bench ``test=rekey``
   * - R7
     - A ready flop with a synchronous reset stays high for a cycle after the reset falls.
     - moderate
     - Every ready output is ANDed with the synchronized reset, which asserts asynchronously.
     - bench ``test=resets`` (reset between edges with valid high)
   * - R8
     - The single-port subkey store is asked for H, IVs and a second engine's reads in one cycle.
     - serious
     - Active streams' H, H squared, IV, counters and accumulators in flops; macros read on a switch only,
       in a fixed port schedule; H squared in the two-port regfiles.
     - assertions in the SRAM wrappers; bench ``test=workload`` in stepping B
   * - R9
     - A ring write that loses to a top read stalls the whole ring and costs about 6% of the bank rate.
     - moderate
     - The ring write always wins; the top's read waits a cycle.
     - bench ``test=workload`` prints ``keystream_per_kcycle``; lane unit bench
   * - R10
     - One west-east band carried the mesh bus and all lane traffic, about 52 um of tracks where the
       plan had sized it by the mesh pins.
     - serious
     - Mesh bus in a south corridor, top logic in a north-south spine, partitions on both sides.
     - slice global route overflow; the floorplan check
   * - R11
     - All north input pins above one 12 um channel need 85 to 93% of its vertical tracks.
     - serious
     - Input pins spread over the spine's width.
     - floorplan check (pin pitch per edge); placed timing of io_in_ and cm_in_ paths
   * - R12
     - A second schoolbook engine makes stepping B's MAC partition 64% full in an outline sized for 57%.
     - serious
     - Engine B is a one-level Karatsuba multiplier of about 25,000 cells, sized by a trial synthesis
       before the MAC outline is frozen.
     - trial synthesis of stepping B's MAC partition (runs/); run mac_b 2 at 57.0% final in the frozen
       outline, SIGNOFF PASS at 26be63e
   * - R13
     - Mesh stages placed from budgets that leave out clock insertion, clock-to-output, setup and OCV.
     - moderate
     - Stage 2 near the east edge, mesh_clk entering at the corridor's middle.
     - placed and routed timing of the mesh ports at SS and FF
   * - R14
     - A grid on M8 breaks the top's layers, and the IR split had no reason.
     - moderate
     - Grid within M1 to M7, fed at stated points on the top's M7 straps; 2.0% top, 1.0% each partition.
     - sign-off ir at every level with the stated sources
   * - R15
     - io headers leaving as their own beats would use no keystream, so the beat rate would not measure
       the bank.
     - moderate
     - ct_out_ carries a header sideband on the TLP's first output beat.
     - bench ``test=io``; ``keystream_per_kcycle`` counts every output beat

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An io TLP with no payload has no data beat to carry its header, so it can never leave.
     - serious
     - The header of a TLP without payload rides on its MAC beat, which consumes the J0 keystream block;
       the header is folded as additional data like any other.
     - bench ``test=io`` (length 0 on every sub-stream)
   * - S2
     - The MAC memories cannot hold H squared, nor two 128-bit accumulators per switched-out stream.
     - serious
     - An io epoch is one TLP and the cache-mem stream is never switched out, so no GHASH state is ever
       saved. The two state regfiles hold H squared per context; the third holds invocation counters.
     - MAC unit bench; bench ``test=io`` (sub-stream changes at every TLP)
   * - S3
     - A forced rekey under traffic lets old-key blocks still in the rings fill the new window.
     - serious
     - Each issued block carries a generation bit that a forced rekey toggles; stale results are discarded
       at the lane exit and H follows the epoch's context through a FIFO at the fold side.
     - bench ``test=rekey``; Murphi stream model
   * - S4
     - Reloading the same key and IV after a core reset repeats keystream.
     - serious
     - The load refuses a key equal to the one the context holds; the interface specification requires a
       never-used key after a core reset. A key reloaded into another context is not detected.
     - bench ``test=registers`` (refusal); the residual case is listed in signoff/pending
   * - S5
     - The top's IR-drop analysis counts only its own SRAMs and cells, not the partitions' current.
     - moderate
     - The sign-off command adds each hardened partition's power from its own run; the top's grid is
       analysed with those currents on its M7 straps.
     - sign-off ir at the slice (whole run at b0e6ed1: 3.66%, open, since the command puts a partition's
       whole current on one node); ``make slice-ir`` with the current spread over the partitions' pins,
       1.80%
   * - S6
     - The fold budget omits header and join multiplies, so stepping A falls under 950 beats per 1000
       cycles with short TLPs.
     - serious
     - The length block rides on the join, so an epoch of n blocks costs n + 1 folds. On the stated
       workload stepping A needs 0.747 folds per cycle for cache-mem and has room for 0.211 io beats per
       cycle, at most 958 beats per 1000 cycles; stepping B's second engine removes the limit.
     - bench ``test=workload`` in both steppings

Clock gating review
-------------------

The clock gating plan of release 1.1 (Clock gating in the specification) was reviewed by a reviewer who
had no part in it, with only the requirements and the plan, working concrete cases: enable timing at the
gate, scan shift, resets of one domain, gated groups at port registers and the five-cycle bound. The
cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 956 beats per 1000 cycles each lane takes about 0.24 blocks a cycle, so its round unit stages
       should be open 72% to 96% of cycles; the plan's 37% to 49% fits half that rate, so the lanes'
       saving is overstated for the sustained link rate.
     - moderate
     - The plan states that the shares and the power are over the whole ``workload`` run (ramp and idle
       ends included), as the sign-off power counts it and as release 1.0 did, that the lane figure is
       ``u_lane0``'s, and gives the sustained-window estimate. The power targets stay on that run.
     - runs/clock_gating_activity.rst (whole run); sign-off power of each level in the whole run; listed
       as a weakness in the release notes
   * - G2
     - The gates deepen the partitions' trees (the MAC partition's insertion grew from about 200 to 250
       ps), and a top balanced to the later registers moves its output ports that much later.
     - moderate
     - The slice's tree balances each partition's clock pin earlier by its view's insertion, as before;
       the slice is rebuilt on the gated views, and port budgets count from the top's mean arrival.
     - sign-off clocks and slack of the slice; flat timing of both steppings
   * - G3
     - More enables start at ports than the plan listed (``cm_in_valid``, ``io_in_valid``,
       ``ct_out_ready``, the fold valids, ``apb_psel``), and two statements of the top and MAC sections
       became untrue.
     - minor
     - The plan lists every port-driven enable with its budget; the two statements are corrected.
     - clock-gating setup and hold of the sign-off timing at every level, SS and FF
   * - G4
     - An APB reset alone, or a core reset alone, could leave a gated register uncleared if its gate
       named only its load (the crossing's command and answer, the counters).
     - moderate
     - Every clear of a gated register is in its gate's enable; the counters' gates open on the core
       reset; the crossing's held words have no clear and its flags are not gated.
     - ``make -C tests/regs check``: reset sweep of 848 trials and the counters after each reset; bench
       ``test=resets``
   * - G5
     - A wider enable that misses one load condition would lose that load silently (the current
       context at a swap).
     - moderate
     - The plan states why each wider enable holds every load; assertions stand where it is not
       structural (``engine_busy`` over every issue, ``stage_pop`` with ``stage_valid``, stream state
       changes with its gate open, the egress output register for every beat).
     - the bench and the unit benches with the assertions; sign-off mutants
   * - G6
     - The gated ``ct_out_`` output register without a reset leaves ``ct_out_kind`` and
       ``ct_out_hdr_valid`` unknown after reset.
     - moderate
     - Those 11 bits have a synchronous clear, and the reset is in the egress output gate's enable.
     - four-state check (``make xcheck``), which also checks every gate's enable and output
   * - G7
     - Port registers now hang on gated and ungated branches, and the skew between them may differ
       at FF.
     - moderate
     - No change in the plan; the tree is bounded at 30 ps and the gates stand at their registers.
     - sign-off clocks (skew at port registers) at every level
   * - G8
     - The lanes' S-box paths and the fold engine's loop now cross two gates' subtrees, so OCV takes a
       few picoseconds more.
     - minor
     - No change; slack is compared with release 1.0.
     - sign-off slack of lane and MAC partition against release 1.0
   * - G9
     - The shift runs predate the gates, and gated and ungated flops alternate on a chain.
     - minor
     - The scan shift runs again on the gated netlists of every level of both steppings; the flow
       repairs hold with ``scan_en`` free, so shift paths are repaired.
     - ``make LEVEL-scan``; a lane netlist with one gate's test enable tied to 0 fails it (two chains,
       1,112 and 1,061 wrong bits); sign-off shift hold at FF
   * - G10
     - In shift the memory gates open, so memories are written from scan bits; a gate on the access
       alone might clock a macro at a reset's first edge.
     - question
     - The memory gates keep ``scan_en`` as test enable, as the memories were clocked in shift in
       release 1.0; a gate opens only with the memory's enable pin high, so it adds no access.
     - MAC unit bench; bench ``test=resets``
   * - G11
     - The mesh bus has a qualifier (``mesh_in_valid``), so the plan's reason for leaving the mesh
       stages ungated was wrong.
     - minor
     - Stage 1's data is gated by ``mesh_in_valid`` from the port; stage 2 stays free-running, since
       its enable would cross the slice's width ahead of the gate's early clock.
     - ``make -C tests/regs check`` (mesh bus on every edge, data with its valid); bench
       ``test=mesh``

Cases that held: enable setup from flops (about 700 ps less the gate's lead), the lane's entry gate
from ``entry_valid``, capture with ``scan_en`` low, a core reset alone and a mesh reset alone, the
five-cycle bound (no enable is a registered copy, so no gate adds a cycle; bench ``test=latency``), the
register crossing's held data, and the chain ends.

Clock tree review
-----------------

The plan for release 1.2's clock trees (Clock trees through the gates in the specification) was reviewed
by a reviewer who had no part in it, with only the requirements, the gating rules and the plan as first
written (parts of at most 16 sinks within 24 um, chains stitched by place alone, no minimum part). The
reviewer worked each case with the kit's Liberty tables at SS and FF and assumed wire loads; no layout or
run was read. Each finding below led to the change or the check that its row names.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - id
     - case
     - result
     - fix
     - covered by
   * - R1
     - A round unit's stage-one register feeds a stage-two register behind another gate's copy, both
       copies under one trunk buffer. The derate on the non-common path costs 4.7 ps of setup at SS and
       2.6 to 4.0 ps of hold at FF, against about 20 and 11 ps with release 1.1's gates near the root.
     - holds
     - None. The gain needs both copies under one trunk buffer, which the split by place gives but no
       step enforces.
     - the hold endpoints of each level's unrepaired tree (``make LEVEL-tree-hold``), with their branch
       points; sign-off slack at SS and FF
   * - R2
     - Sized by count, a 4-sink ``ICGx1`` (49 to 52 ps at SS) is slower than a 16-sink ``ICGx5``, and a
       2-sink against a 16-sink copy differs by 16 to 20 ps, which with the 15 ps bound reaches the port
       skew limit (37.0 ps for ``core_clk``, 33.3 ps for ``mesh_clk``).
     - fails as written
     - Parts of at least 8 sinks, sizes from ``ICGx3`` (up to 12 sinks) through ``ICGx4`` (20) to
       ``ICGx5``, so a larger part never has a slower gate; the builder takes each gate's delay at its
       own load.
     - sign-off clocks (port skew at every corner) of each level
   * - R3
     - Enables from registers after cloning: about 386 ps of clock-gating setup slack at SS and 63 ps
       of hold at FF. The gates' enable checks apply with ``scan_en`` low, so they are timed in
       ``func`` only.
     - holds
     - None.
     - sign-off slack (clock-gating setup and hold) of each level
   * - R4
     - A port-driven enable (148 to 370 ps outside) now reaches up to 30 copies; at 370 ps outside the
       port-to-copy path may take 225 ps at SS.
     - holds within the budget
     - The plan times the port-driven enables at their farthest copy; the list of port-driven enables
       stays in the gating rules.
     - sign-off slack (clock-gating setup at SS) of each level
   * - R5
     - A shift hop from a register under one copy to one under another copy: 9.3 ps of hold at FF with
       equal copies, -3.5 ps from a 2-sink ``ICGx1`` copy to a 16-sink ``ICGx5`` copy, before repair.
     - fails before repair
     - The chains are stitched after the split with each part's registers together, so a hop leaves a
       part once; the flow's constraints leave ``scan_en`` free, so hold repair sees the hops; no part
       under 8 sinks and no ``ICGx1``.
     - sign-off slack in ``shift`` at FF; hold cells on scan inputs (``make clock-hold-buffers``)
   * - R6
     - Mesh stage 1 (copies at the west edge) to stage 2 (east edge): the clocks part at the
       ``mesh_clk`` root, not at a trunk buffer, so about 180 ps of insertion is non-common path;
       523 ps stay for the wire at SS and hold holds at FF. ``mesh_in_valid`` reaches at least 18
       copies.
     - holds; the plan's reasoning corrected
     - The plan states that the mesh path parts at the root and that the bound holds the two stages'
       arrivals together.
     - sign-off slack of the slices (``mesh_clk``); stage 1 and stage 2 arrivals from the clock report
       of the slice
   * - R7
     - If only the gate's delay is counted, a memory clock pin behind its gate and ``BUFx12f`` comes
       about 31 ps late at SS and 18 ps at FF, twice the bound.
     - fails if the buffer is not counted
     - The buffer is placed before the tree is built, so the builder counts it into the gate's
       insertion delay like any cell between the gate and a sink.
     - sign-off clocks (macros against the registers' mean) and slack on memory paths of the lane and
       the MAC partition
   * - R8
     - Every copy's clock pin and latch run in every cycle (at least 1.3 fJ a cycle against 0.87 fJ for a
       register's clock), so a 2-sink part breaks even at 37% open, and 250 to 500 copies a partition
       draw 0.44 to 0.88 mW before the longer tree is counted.
     - fails for small parts
     - Parts of at least 8 sinks (a smaller part joins the nearest part of its gate). The trials bore
       it out: copies cost the MAC partition 1.0 to 2.3 mW, so the MAC partition and the top keep their
       low-activity gates whole and group their chains by gate instead; the lane's copies, with parts
       of up to 32 sinks, stay under release 1.1's power.
     - sign-off power of each level against its release 1.1 figure; parts by size in the split's log
   * - R9
     - The plan gives no method for proving the copies: a run that matches gates by name could leave a
       copy unmatched and pass. A copy on a neighbouring gate's enable, or with its test enable tied
       low, must fail.
     - plan silent
     - Equivalence first takes each copy back into its gate, but only where the copy's clock, enable
       and test enable trace through buffers and inverter pairs to its gate's nets, and stops on any
       other copy; the proof then runs as in release 1.1. The lane's trial netlist with 252 copies is
       proved equal to the RTL, and the same netlist with one copy's enable moved to another gate's
       enable stops the run. A test enable tied low is a ``func`` no-op and is caught by the scan shift
       check.
     - the equivalence run and the sign-off command's equiv and rtl checks of each level; the scan
       shift check's bad-netlist test
   * - R10
     - The four-state run is on the RTL, which has one gate per group; a copy left with its enable
       unconnected would not show there.
     - holds
     - Copies take their gate's enable net, which the split connects from the gate itself.
     - equivalence of each level (an unconnected enable is not equivalent); gate-level bench runs of
       the sign-off command from random and all-ones starts
   * - R11
     - A 16-sink ``ICGx5`` gives 52 ps of slew at SS; the copies' nets are not built by the tree, so no
       step repairs them if a sink moves.
     - holds
     - None; parts of up to 32 sinks are held to the sign-off clock slew limit (60 ps at TT).
     - sign-off clocks (clock slew) of each level
