r07: flat timing of the routed levels
=====================================

The project's flat timing (``make flat-timing``) reads the routed top with
the six partitions' netlists and parasitics and times every mode at SS and
FF. Its first run on the clean routed top of r06 (commit cb4c15c) showed
three kinds of miss; the second (commit 2ee630c) cleared all hold misses.

.. list-table:: Worst slack by mode and corner, ps
   :header-rows: 1

   * - Run
     - func SS setup / hold
     - func FF setup / hold
     - shift SS hold
     - Skew of clk through both levels, SS
   * - First
     - -173.6 / -22.2
     - +38.7 / -36.0
     - -424.3
     - 119.5 (insertion 483.8 to 603.3)
   * - Second
     - -300.9 / +22.4
     - -118.2 / +1.8
     - +22.4
     - 128.9 (insertion 489.8 to 618.7)

* Core inputs missed hold at the east partitions. They run from the top's
  pins straight to the partition ports with no cell between, and the
  top's clock reaches the east partitions up to about 90 ps after the
  top's mean arrival. The partition now repairs their hold with 60 ps in
  hand (commit 12177aa).
* In shift, an hclk flop drove ``scan_out[27]``, and AHB crossings reached
  the D inputs of clk scan flops. The hclk tree is about 500 ps shorter
  than the clk tree. The top chains now end on clk flops, and the shift
  constraints drop the hold check from hclk to scan flops' D inputs, where
  scan_en selects the scan input (commit 2ee630c).
* The second run's worst setup path was ``scan_in[27]``, which now starts
  on an hclk flop, timed against clk. It is timed against hclk since
  commit 2c69295.

What is left is setup from the bank return inputs into the return
crossbar's port registers at SS:

.. code-block:: text

   Startpoint: bank_ret_data[1269] (input port clocked by clk)
    575.99  575.99   clock network delay (propagated)
    365.00  940.99 v input external delay
    ... the port buffer and 11 hold buffers ...
           1294.80   data arrival time
    494.81 1161.41   clock network delay (propagated)
           -173.61   slack (VIOLATED)

The port registers at the east edge are clocked through the long wires of
the trunk's east half, which change little between corners, while the
mean arrival is set by the cell-heavy tree of the spine. Against the mean
they come 81 ps early at SS and 76 ps late at FF. Hold at FF then needs
about 140 ps of buffers, which take about 300 ps at SS. A later clock at
these registers gains setup at SS and loses as much to hold buffering at
FF, so the cure is a tree whose east branch scales with the corners as
the rest does, and that is not built yet. The same skew puts the port
registers outside the 30 ps of the mean arrival that the clock plan asks
(DR-14), and takes the skew through both levels to 129 ps at SS, over
the 120 ps target.

On the top alone, as sign-off reads it with the partitions by their timing
views, the second run's layout had these bank inputs 122 ps short at SS
and every hold check met at SS and FF. The three functional modes at SS
stand in ``signoff/pending``. Not judged here: the sign-off command's own
slack check at the top, which takes about 16 minutes for each mode and
corner.
