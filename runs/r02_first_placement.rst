r02: first placement of both levels
===================================

Both levels went through floorplan, power grid, taps, scan swap, global
placement, scan stitching, repair and detailed placement, from netlists
synthesized at THREADS = 3. The run took 3 minutes 36 seconds on 8 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Utilization
     - WNS
     - TNS
     - Chains
   * - pfe_cluster
     - 277.3 x 133.9 um
     - 58.6%
     - -187 ps
     - -502 ns
     - 4 of 4,366
   * - pfe_top
     - 852.8 x 427.7 um
     -
     - -911 ps
     - -22.2 us
     - 28 of 5,299 to 5,301, 25 lockup latches

The partition is larger than the plan's 245 x 118 um because the synthesized
area is larger. Its outline comes from the scan-swapped area plus 15% at
62%, keeping the plan's aspect ratio, and its buffers stand in three facing
pairs with pin channels of 25.95 um. The top keeps the 2:1 die, with 10.37 um
channels and a 155.5 um spine.

Most of the top's negative slack came from the scan paths, which the flow
SDC times at 666 ps because it leaves scan_en free. Without them the top
stood at -288 ps (74 endpoints) and the partition at -187 ps (56 endpoints).
Three changes came from reading the placement:

* Global placement buffered scan_en with 9,553 cells. Its buffering is now
  kept off scan_en and the tree is built in repair (1,453 buffers at the top,
  480 in the partition).
* At the top, placement regions for each partition's port registers, the
  dispatcher and control, the crossbars and the bank-port registers guide
  global placement and are removed before repair. Non-scan WNS went from
  -514 to -288 ps.
* The scan band was narrowed to 2 um, taking scan wiring from 4.5% to 2.3%
  of signal wiring (half-perimeter estimate).

The remaining paths are in the RTL and went back to it: in the partition the
edit unit's squash record (20 levels), the expander's core select into the
arbiter, the arbiter's credit check, the aligner's fetch bank and the read
port's ready; at the top the request queues' counts into the bank request
registers (16 levels), the bank request valid into a flag 619 um away, the
bank request ports driven through an inverter 360 um away, the rule read-back
and the unregistered test_mode. Not checked in this run: clock tree, hold,
congestion and IR drop.
