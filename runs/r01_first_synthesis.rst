r01: first synthesis and the thread count
=========================================

The partition and the top were synthesized at the slow corner with the
project's synthesis script, flops limited to those with a scan twin, and the
clock at 666.6 ps. THREADS was then set from the cell counts, as the
specification asks, to come nearest 46,000 cells a partition.

.. list-table::
   :header-rows: 1

   * - Level
     - THREADS
     - Cells
     - Registers
   * - pfe_cluster
     - 8
     - 74,840
     - 20,059
   * - pfe_cluster
     - 3
     - 57,325
     -
   * - pfe_top
     - 3
     - 97,839
     - 44,273

THREADS = 3 comes nearest the estimate, so the package carries 3. The drop
from 8 to 3 threads is 23%, not the third that the requirements expect,
because most of the partition's storage does not scale with threads: the
return buffer, the aligner's ten staging lines, twelve write-queue lines and
the six read pipelines are all 256 or 128 bits wide. The synthesis estimate
of the partition at 8 threads missed the clock by 229 ps (TNS -87.5 ns), on
the request arbiter's credit and template checks, the miss-entry address
capture, the lookup feeding ready, and the return head feeding the forward
compare. These went back to the RTL.

The top is nearly three times its estimate of 35,000. Its storage follows
from the plan's sizes: eight return stores of 8 lines (17,152 flops), 48
request queues of 4 entries (6,912), the 64-rule table (5,568), and the
spine stages. Nearly every register also brings an inverter, because the
flops that have a scan twin have only an inverted output. The top stays
under the sign-off size bar of 105,000 cells, with little room.

Later counts at THREADS = 3 (commit 5d64613, after the first timing edits
of the partition) were 62,143 cells for the partition and 97,839 for the
top. Not checked here: any layout, and the counts at 4 to 7 threads.
