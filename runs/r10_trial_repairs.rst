r10: a trial of the partition's open items and the top's hold margin
=====================================================================

This trial is commit 121becb on the branch ``exp``, on top of commit
dcbcf22. It is not on the main line: the top's whole sign-off run of this
session (run r09) judges the layouts of the main line, and the trial's
layouts have had no sign-off run. The figures below are the flow's own
reports and the project's flat timing, in a build of the branch.

Changes
-------

* The repair stage, the tree's repair and the timing ECO hold every port's
  own buffer (``port_buffers`` in ``flow/common.tcl``). In run r08 the
  partition input ``core_ed_valid[5]`` had lost its buffer already in the
  repair stage, before the tree, to setup repair.
* After the tree is built, clock buffers and clock gates that stand at the
  end of a row piece more than 2 um from the first M5 strap are moved onto
  the strap-covered part of the row (``strap_reach``). Such an end lies
  beside a macro's halo: the strap over the halo does not reach the rails,
  so the rails feed the end from the next strap, 4.7 um away beside the
  macro of core 2. That is where run r08 read its 9 mV drop.
* The partition's core inputs keep 50 ps of hold margin in place of 60:
  flat timing (run r09) left 16.9 ps of hold slack at them at FF.
* The top's grid keeps its M5 and M6 straps off the partitions. With the
  trial's partition abstract, straps laid into the gaps of its edge
  obstructions got overlapping via arrays, and the router reported 8 V6
  cut spacing violations on VSS at one partition's edge. With the straps
  kept off, the grid stage gave no warning (the main line's gives 39)
  and the router no violation.
* The top's timing ECO repairs hold with 10 ps in hand in place of 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line (run r09)
     - Trial
   * - Partition, flow's final report, setup WNS at SS / hold WNS at FF
     - -2.3 / +8.8 ps
     - +3.5 / +7.7 ps
   * - Partition, ``core_ed_valid[5]``
     - drives an AND gate
     - drives its own buffer (BUFx3)
   * - Partition, clock cells moved off strap-free row ends
     -
     - 21
   * - Partition, global route edges over the reserve / over all tracks
     - 47 / 0
     - 59 / 0
   * - Top, global route edges over the reserve / over all tracks
     - 722 / 0
     - 988 / 0
   * - Top, hold buffers and resized cells of the ECO stage
     - 5,532 new, 1,422 changed
     - 12,400 new, 2,710 changed
   * - Router violations, partition / top
     - 0 / 0
     - 0 / 0
   * - Flat setup WNS at SS (func, capture, mbist)
     - -86.8 ps
     - -116.3 ps
   * - Flat hold WNS at FF (every mode)
     - -4.4 ps
     - +0.5 ps
   * - Flat skew within an edge at SS
     - 108.2 ps
     - 95.7 ps
   * - Port registers from their level's mean, top / partition
     - 10.5 / 20.7 ps
     - 13.9 / 14.3 ps

What it decided
---------------

* Holding the port buffers is not enough. The sign-off command's
  electrical check on the trial's partition (``--only ir,electrical``)
  found ``core_ed_offset[6]`` meeting logic with no buffer: the ECO's setup
  repair had moved one load from behind the held buffer onto the port's
  own net. The port nets must be held as well. The partition's drop had
  not been read when this record was written.
* The clock cells' move is ready for the main line.
* Ten ps of hold margin at the top close flat hold at FF, and cost 30 ps
  of flat setup at SS on the same input port paths, which miss either way.
  Flat setup of these paths cannot be closed by margins: their window is
  narrower than the spread that the derates put between the two clock
  paths (run r09).
* The top's straps must stay off the partitions whatever the partition's
  abstract holds.
