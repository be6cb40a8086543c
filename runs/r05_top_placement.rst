r05: top placement with the issue register and stepping scan flops
===================================================================

Two top placements on the same partition views, read in the functional
mode at SS with ideal clocks, 5% OCV and 20 ps of uncertainty (the flow's
own report at placement times the scan pins at the functional period and
is not used here).

The first (commit 213f09b) carried the request allocator's issue register,
which took the allocator to bank port path off the list: r02's worst path,
-354 ps, no longer appears. What remained were the scan hops. A partition
chain ran from its scan_in pin on the west edge straight to its segment of
top flops at the east end, then back west to a lockup latch and the
partition, and from the partition's scan_out pin straight to the west edge.
Those hops start at a pin or a latch and have half a cycle or less:

.. code-block:: text

   scan_in[11] (in)                                      334.64
   ... 14 inverters and buffers over about 800 um ...
   u_ret_xbar.pin_data[1780]$_DFF_P_/SI                 1089.72
   slack (VIOLATED)                                     -497.35

The second (commit 83f1a38) takes stepping flops from the top chains' share,
no more than 250 um apart, so that each chain reaches its segment and then
its partition at speed, and leaves the partition through a second lockup
latch and steps back to the west edge. The worst paths are now functional.

.. list-table:: Functional mode, SS, placement
   :header-rows: 1

   * - Placement
     - WNS
     - TNS
     - Worst path ending at a D pin
   * - Issue register only
     - -497 ps (scan hop)
     - -20.0 ns
     - -60 ps, return crossbar output register
   * - With stepping flops
     - -24 ps (107 endpoints below zero)
     - -0.80 ns
     - -24 ps, request issue register

The remaining paths end at the request issue registers, the return
crossbar's output registers and the classifier's field registers, all
within the -33 ps that the placement target allows. The 28 chains came out
at 5,911 to 5,976 flops (1.1% under the longest), and scan hops grew from
2.2% to 3.8% of the estimated signal wiring, since every partition chain
now crosses the top three times.

Not checked here: the clock tree and routing, which r06 takes up.
