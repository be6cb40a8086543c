r03: partition re-pipelining and the synthesis margin
=====================================================

The partition's long paths from r01 and r02 were re-pipelined in the RTL
(commit ef0a5b5): the arbiter's grant and release checks moved to where each
candidate is registered, credits are counted from a registered flag, the
miss-entry address is formed in two halves, registers fed by the read lookup
are computed both ways and chosen last, the return head has its own decoded
copy per core, and the aligner and the edit composition got more stages.

.. list-table:: Synthesis estimate at the slow corner, 666.6 ps
   :header-rows: 1

   * - RTL and setting
     - Cells
     - WNS
     - TNS
   * - Before re-pipelining
     - 57,325
     - -112.6 ps
     - -39.5 ns
   * - After, no margin
     - 61,887
     - -41.3 ps
     - -3.06 ns
   * - After, 60 ps margin
     - 62,401
     - +61.6 ps
     - 0

Without a margin the worst path wandered between blocks from run to run
(-41 to -143 ps on near-identical RTL), because synthesis spends every
picosecond it sees on area and then leaves long, lightly buffered nets at
the edge. The synthesis script now adds a margin per level to the main
clock's setup uncertainty (60 ps for the partition, 30 ps for the top).
The last row is slack against the real clock: the run met the tightened
clock by 1.6 ps. Not checked in this run: placement.

The behaviour at the ports is unchanged. Inside, a shifted edit now keeps the
edit port busy 38 cycles instead of 31, a demand miss fetches one cycle later,
and 32 template lines take 34 cycles instead of 33.
