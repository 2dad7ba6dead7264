Utilization measured alike
==========================

The lane, both MAC partitions and both slice tops are measured here from their final DEFs by one
definition, so that release 1.0 and release 1.1 can be compared. ``flow/utilization.py`` reads the
DEF, the kit's two cell LEFs (asap7sc7p5t_28_L_1x_220121a.lef and asap7sc7p5t_28_SL_1x_220121a.lef,
for each cell's SIZE and the row site) and the LEF of every macro and partition that the DEF places.

Definition
----------

The cells counted are:

* logic: every standard cell not named below, flops, inverters and tie cells included;
* buffers: BUF and HB cells that drive no clock net (input, output, hold and repair buffers);
* clock cells: every cell with an output on a net that the DEF marks ``USE CLOCK``, which are the
  tree buffers and the clock gates;
* taps (class ``CORE WELLTAP``).

Fill (``FILLER``, ``FILLERxp5``) and decap (``DECAPx*``) cells, both of class ``CORE SPACER``, are left
out and listed apart in the script's output.

The denominator is the area of the DEF's row sites. The floorplan cuts the rows back around every
macro and partition and its 2 um halo, so the sites are the part of the core where a standard cell
can be placed. The script also works the free area out from the boxes (core less each macro grown
by 2 um and clipped to the core). That figure is under 0.1% larger at the lane and the MAC partitions and
0.3% larger at the slice tops, because the rows end at whole sites and whole rows past each halo.
The specification's Floorplan section (Utilization) says "the core area that the level's macros and
partitions leave free" and does not say whether a halo is free. ``flow/check_layout.py`` counts the
halos as free, and this script does not, which gives 1.2 to 1.8 points more at the partitions.

Runs
----

* Release 1.0: d86cb45 rebuilt from a clean checkout (``make lane-final mac-final slice-final
  mac_b-final slice_b-final``), stepping B in its b/mac and b/slice.
* Release 1.1: the build folder of the third whole run at 31650d9 (design aeb7712), stepping B in
  its b/mac and b/slice.
* Release 1.2: the build folder of the whole run at 72a7174 (runs/signoff_whole_1_2.rst), measured
  with ``make utilization`` on CPU 14 while the slices were signed off. Its final DEFs equal those of the first whole run of release
  1.1 byte for byte (Third whole sign-off of release 1.1).

Each level was measured with ``flow/utilization.py`` from this record, on CPUs 4 and 5::

  taskset -c 4-5 python3 flow/utilization.py --name mac --def FOLDER/mac/final.def \
      --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef

The lane takes fakeram7_128x64.lef, mac_b takes FOLDER/b/mac/final.def with the MAC's LEFs, and the
slice takes fakeregfile_128x64.lef with FOLDER/slice/abstract/ide_lane.lef and ide_mac.lef (stepping
B: FOLDER/b/slice). The slice's cell area is that of the top alone, since the partitions are blocks
in its DEF. The sign-off column holds ``cell_area_um2`` from runs/signoff.csv. Release 1.0's values
are those recorded at f27f5cc from the whole run at d86cb45, and release 1.1's are the rows in the
file now, recorded at 178b33f from the whole run at aeb7712. Release 1.1's values also equal those
in that run's report.json of each level.

.. list-table::
   :header-rows: 1

   * - level
     - release
     - cells counted (um2)
     - row sites (um2)
     - utilization
     - README figure
     - sign-off cell area (um2)
   * - lane
     - 1.0
     - 3,715.4
     - 6,133.6
     - 60.6%
     - 59.0%
     - 3,686.12
   * - lane
     - 1.1
     - 3,847.3
     - 6,133.6
     - 62.7%
     - 65.1%
     - 3,818.08
   * - MAC
     - 1.0
     - 8,094.5
     - 19,795.4
     - 40.9%
     - 39.6%
     - 8,000.66
   * - MAC
     - 1.1
     - 7,863.8
     - 19,795.4
     - 39.7%
     - 48.2%
     - 7,770.00
   * - MAC, stepping B
     - 1.0
     - 11,618.4
     - 19,795.4
     - 58.7%
     - 56.9%
     - 11,524.5
   * - MAC, stepping B
     - 1.1
     - 11,104.3
     - 19,795.4
     - 56.1%
     - 61.5%
     - 11,010.5
   * - slice top
     - 1.0
     - 11,020.1
     - 61,237.6
     - 18.0%
     - none
     - 10,677.9
   * - slice top
     - 1.1
     - 11,074.1
     - 61,237.6
     - 18.1%
     - none
     - 10,731.9
   * - slice top, stepping B
     - 1.0
     - 10,994.8
     - 61,237.6
     - 18.0%
     - none
     - 10,652.6
   * - slice top, stepping B
     - 1.1
     - 11,274.6
     - 61,237.6
     - 18.4%
     - none
     - 10,932.4
   * - lane
     - 1.2
     - 3,681.1
     - 6,133.6
     - 60.0%
     - none
     - 3,651.8
   * - MAC
     - 1.2
     - 7,595.4
     - 19,795.4
     - 38.4%
     - none
     - 7,501.6
   * - MAC, stepping B
     - 1.2
     - 10,816.6
     - 19,795.4
     - 54.6%
     - none
     - 10,722.7
   * - slice top
     - 1.2
     - 10,342.7
     - 61,237.6
     - 16.9%
     - none
     - 10,000.5
   * - slice top, stepping B
     - 1.2
     - 10,373.6
     - 61,237.6
     - 16.9%
     - none
     - 10,031.4

All three releases have the same core, macro area and rows at every level (the MAC partition's core is
165.402 x 146.610 um in 749 rows), so only the cells move the figures.

The README's figures
--------------------

The README of release 1.0 (cb140e2) gives lane 59.0%, MAC 39.6% and stepping B 56.9%, citing
``flow/check_layout.py`` on the final DEFs. That script counts standard cells with taps, fill and
decap left out, over the row bounding box less the macros' own area, with no halo taken off. Run on
the rebuilt 1.0 DEFs it prints exactly these figures, for example
``utilization 39.6% (cells 8094 um2 over 20435 um2 free)`` for the MAC partition. The 39.6% first
came in with the README at a1603a8, taken from the MAC final DEF at 0211b95.

The README of release 1.1 (e47fe3d, unchanged since) gives lane 65.1%, MAC 48.2% and stepping B 61.5%
with the same citation, but these are the sign-off command's ``utilisation_pct`` from each level's
report.json (65.057, 48.159 and 61.522). At all five levels that figure equals
(``cell_area_um2`` + tap area + ``macro_area_um2``) / ``core_area_um2`` to 0.01 points. It counts the
macros as used area and divides by the whole core. ``flow/check_layout.py`` on the same DEFs prints
61.1%, 38.5% and 54.3%. The record Global-route overflow of the partitions quotes 61.5% against 48.2%
from the README.

The run records used check_layout.py's definition too. Lane placement divides 3,617 um2 of cells
and taps by the 6,298 um2 that the SRAMs leave free, and MAC partition, stepping B divides by the
19,936 um2 that the memories leave free in the 170.214 um outline of that time. The 35.2% in MAC io
fold queue is the floorplan's estimate from ``flow/outline.tcl`` (the log's ``outline: frozen die
width`` line), which counts the synthesized flops at the size of their scan twins and no taps, before
placement. ``flow/slice/report_slice.tcl`` uses check_layout.py's definition.

Why 1.0's and 1.1's MAC figures differ
--------------------------------------

The change of definition accounts for more than the 8.6 points between 39.6% and 48.2%. Adding the
3,814.4 um2 of memories to both sides lifts release 1.1's MAC partition from 38.5% to 48.2%, and the
layout itself went down by 1.1 points by check_layout.py's measure. Measured alike here, the partition
went from 40.9% to 39.7%. It has 230.7 um2 less cell area, which the sign-off command also shows
(8,000.66 to 7,770.00 um2). Logic fell by 465.9 um2 while buffers and clock cells grew by
235.2 um2. This fits release 1.1's clock-gated RTL, whose registers have no recirculating
multiplexers (Clock gating builds, Lane outline). By the sign-off command's measure, 1.0's MAC would
read 49.1%.

Sign-off cell area
------------------

At every level and in both releases the sign-off command's ``cell_area_um2`` equals our logic, buffer
and clock area to 0.1 um2. It leaves out the taps, which are the only difference: 1,003 taps
(29.2 um2) in the lane, 3,218 (93.8 um2) in each MAC partition and 11,736 (342.2 um2) at each slice
top, the same in both releases. The rebuilt 1.0 layouts therefore match the recorded 1.0 run's cell
area at all five levels.

Bad input
---------

The script exits 1 and names the file on an input that it cannot read in full. The bad inputs were
made from release 1.1's lane DEF and the kit's LEFs: the DEF cut at 12 MB, cut inside its nets, and
with a wrong component count, the lane measured without its SRAM's LEF, that LEF without its last five
lines, and the L cell LEF without its 0.108 um cells' SIZE lines::

  utilization: bad/cut.def: no END DESIGN, the file is cut short
  utilization: bad/cut_nets.def: NETS holds 4195 statements, its header says 26640
  utilization: bad/count.def: COMPONENTS holds 48074 statements, its header says 99
  utilization: lane/final.def: component u_buffer_high.u_macro is a fakeram7_128x64, which no LEF given defines
  utilization: bad/cut_ram.lef: no END LIBRARY, the file is cut short
  utilization: bad/nosize.lef: macro FILLER_ASAP7_75t_L has no SIZE

Not checked
-----------

* The 1.0 DEFs are a rebuild of d86cb45, not the recorded run's files, which are not kept. Only
  their cell areas were compared with that run.
* The reading of ``utilisation_pct`` comes from the report's own figures, not from the command.
* ``flow/check_layout.py --level mac_b`` fails its utilization line on release 1.1's final stepping B
  DEF, at 54.3% against the band of 55 to 67%. ``make mac_b-check`` reads the placed DEF, which was
  not measured here.
* The README's utilization row is left as it stands.
