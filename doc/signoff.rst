Sign-off
========

The design is signed off by the installed ``signoff`` command, configured in signoff/ with one file a
level: ``lane``, ``mac`` and ``slice`` for stepping A, and ``mac_b`` and ``slice_b`` for stepping B,
which keep stepping A's limits and outline through their ``[frozen]`` tables. The command runs the
testbench, coverage and mutants, equivalence, crossings, timing in every mode and corner, the layout,
the power grid, IR drop, DRC and LVS. Every configuration names the slow corner (SS, 0.63 V, 100 C) for
power and IR drop, the corner of the specification's targets. It writes its report to build/signoff/LEVEL/report.json, and only
SIGNOFF PASS signs a level off. Items that fail for a reason we have recorded stand in signoff/pending,
and a level with nothing else failing reads SIGNOFF OPEN.

The project's own scripts cover what the command does not judge. Each of them was seen to fail once on
a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what it holds
   * - flat timing
     - ``make flat-timing``
     - the slice with the partitions' netlists and the sign-off runs' parasitics in place of their views,
       both modes, SS and FF, one session a corner, with skew and insertion delay at every sink
   * - the top's IR drop
     - ``make slice-ir``, ``make slice_b-ir``
     - the top's grid from the sign-off run's database, powers and feed points, with each partition's
       current spread over columns of its pins, at 0.63 V (runs/slice_ir.rst)
   * - feed points
     - ``make slice-sources``, ``make slice_b-sources``
     - the configured feed points lie on the grid's M7 straps
   * - frozen outline
     - ``make LEVEL-frozen``
     - outline, pins and macro places equal those of flow/frozen at RTL freeze
   * - routed layout
     - ``make LEVEL-check-route``
     - router violations, opens, supply pins, unconstrained endpoints and slack
   * - floorplan
     - ``make LEVEL-check``
     - utilization, macro orientation and keep-outs, pin edges and layers, channels, the mesh corridor
       and its stages, scan chains, and routing layers
   * - threshold share
     - ``make LEVEL-vt``
     - SLVT cells at most 32% of each level's cells
   * - equivalence
     - ``make LEVEL-equiv``
     - the final netlist against the RTL, with each clock gate copy taken back into its gate once its
       clock, enable and test enable trace through buffers to its gate's nets; a copy that traces
       elsewhere stops the run
   * - scan shift
     - ``make LEVEL-scan``
     - random bits shifted through every chain of the final netlist, the partitions' netlists inside
       the slice's, and compared at ``scan_out``
   * - four-state reset
     - ``make xcheck``, ``make xcheck-b``
     - no control output, and no clock gate's enable or output, unknown after reset in a short
       four-state simulation of the slice, and at least one gate checked, on each stepping's tree
   * - MAC unit bench
     - ``make mac-unit``, ``make mac_b-unit``
     - the MAC partition at its own pins on six seeds, a wrong H that must fail, and four runs at
       full-rate cache-mem: epochs across context changes, and key loads within 200 cycles
       (runs/fold_rekey_tests.rst)
   * - standard-cell power
     - ``make power-logic``, ``make power-logic-b``
     - the power of four lanes, the MAC partition and the top less their memories and partitions, from
       each level's sign-off run, at most the specification's 159.5 mW (stepping A) and 167.3 mW
       (stepping B); memory power is printed apart
   * - hand-off views
     - ``make handoff-check``
     - the slice's LEF and Liberty against its DEF and one port arc against the flat timing, and each
       written SDC read back with the same slack as the flow's (doc/integration.rst)

The SDC sets no clock-path transition limit, so no clock slew script of our own is needed.

Whole run
---------

``make signoff`` (mk/signoff.mk) builds both steppings to their final layouts from a clean checkout,
then runs the command at each level with ``--record``, one run at a time, and each level's own checks
beside the next level's run. Stepping B's scan shift, threshold, four-state and MAC unit checks run
right after its build, since its targets copy the patched tree again. It lists every step with its status and time in
build/signoff/summary.txt. runs/signoff_whole.rst records the whole run of release 1.0, and
runs/signoff_whole_1_1_third.rst the last whole run of release 1.1, and runs/signoff_whole_1_2.rst the
whole run of release 1.2, with their figures.
