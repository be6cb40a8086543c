r06: routing the top
====================

Six runs took the top from its first detailed route with 781 router
violations to a clean one. Each started from the floorplan or from global
placement with the changes that the one before called for; the partition
under them was the routed partition of r04.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, edges over the reserve / over all tracks
     - Router violations after the ECO stage
   * - 1
     - Stepping scan flops (r05)
     - 5,513 / 0
     - 781 after detailed route; the ECO stage stopped, since extraction
       refused 146 shorts
   * - 2
     - Side pins kept off the M6 straps; the partition's abstract keeps its
       own shapes within 2 um of the edge
     - 9,071 / 10
     - not routed
   * - 3
     - Crossbar region at 0.5 density instead of 0.65
     - 5,156 / 3
     - not routed
   * - 4
     - Target density 0.55 instead of 0.65
     - 4,286 / 0
     - 52
   * - 5
     - Strap positions taken from their centre lines; obstructions over the
       partition's pins dropped from its abstract
     - 5,893 / 6
     - not routed
   * - 6
     - Port bands of 12 um instead of 30 um
     - 738 / 0
     - 0

Run 1's violations came in three groups. 146 shorts and 99 end-of-line
faults joined header and bank pins on M6 to the power straps, which run out
to the die's west and east edges: the pin placer did not know where the
straps would be. About 400 spacing faults on M5 sat at the partitions'
pins, where the abstract's obstructions had been grown until they merged
over the strips between the pins. 51 cut faults on V6 were in the grid over
the partitions.

.. code-block:: text

   violation type: Short
       srcs: net:hdr_data[71] net:VSS
       bbox = (0.0000, 142.9290) - ... on Layer M6
   violation type: Metal Spacing
       srcs: net:core_rl_valid[18] inst:g_part\[3\].u_cluster
       bbox = (20.3280, 2.1600) - (20.3520, 2.2440) on Layer M5

The congestion that stopped runs 2, 3 and 5 lay in the return stores, in a
block of about 100 x 80 um at the east end of the spine, on the horizontal
layers. A wider region for the crossbars did not move it, since their
wiring runs east and west and needs height, not length. The port bands
above and below the middle of the spine held each partition's 839 port and
stage cells in about 4% of their area. At 12 um they give the crossbars a
middle band of 134 um instead of 98 um, and the overflow fell to 738 edges
over the reserve and none over all tracks:

.. code-block:: text

   global route overflow: 738 gcell edges over the reserve, 0 over all tracks
   router violations: 0
   eco: 3577 new cells, 944 changed or moved, 8533 nets to route again
   router violations: 0

The strap rule of run 2 had taken each strap's offset as its lower edge,
where the grid takes it as the centre line, and left 21 pins 0.06 um from a
strap; run 5 corrected that. The end-of-line faults at the partition pins
came from each pin's own wire, which the abstract writer keeps as an
obstruction over the pin; the views step now drops those (2,002 shapes).

Run 6's timing is taken up by the sign-off runs. Not checked here: GDS and
DRC of the top.
