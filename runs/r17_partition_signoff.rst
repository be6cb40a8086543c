r17: the partition's whole sign-off run
=======================================

``signoff run signoff/pfe_cluster.toml -j 6 --record`` at commit
89819e4, on layouts built from that commit (decap fill, port buffers and
nets held through every repair, clock cells kept within 2 um of an M5
strap, SLVT hold buffers). It took 67 minutes.

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 0.66714 % (at most 0.6), 4.67 mV at clkbuf_leaf_174_clk (45.306, 13.5)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN pfe_cluster (not signed off): 26 passed; open: ir

Figures: worst setup slack 26.9 ps, worst hold slack 10.2 ps, power
99.5 mW, 61,099 cells after synthesis. Every check but IR passes; the
earlier misses on the port buffer of core_ed_valid[5] and on 23 core input
paths are gone.

The IR miss lies 10 um east of the template memory, where three BUFx16f
clock buffers of the tree (clkbuf_5_0_0_clk, clkbuf_6_0__f_clk and
clkbuf_leaf_174_clk) and a BUFx12f stand in adjacent rows between x = 44.5
and 47.1 um, halfway between the M5 strap pairs at 43.5 and 48.9 um. Their
current reaches the straps along up to 2.7 um of M1 and M2 rails. Not
changed in this run's layouts: moving the tree's largest buffers onto the
strap pairs, or spreading them apart, is the next thing to try.
