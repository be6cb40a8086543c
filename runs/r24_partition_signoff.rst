r24: the partition's whole sign-off run on the layouts of commit 3da8a8f: SIGNOFF PASS
=====================================================================================

``signoff run signoff/pfe_cluster.toml -j 6 --record`` at commit 3da8a8f,
on the partition that run r23 built with the core inputs' hold repaired
with 20 ps in hand. It took 81 minutes, beside the top's run r25.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.44114 % (at most 0.6), 3.09 mV at clkbuf_leaf_26_clk (48.276, 40.77)
           drop/VSS: 0.42386 % (at most 0.6), 2.97 mV at clkbuf_leaf_150_clk (157.194, 132.84)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       20 of 20 items passed
   SIGNOFF PASS pfe_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: worst setup slack 31.1 ps at SS (cfg_valid to
u_expander.cfg_word[1]), worst hold slack 9.0 ps at FF, power 99.32 mW at
TT on the workload, port registers within 16.4 ps of the mean arrival at
every corner (0 of 2,371 over 33.3 ps), clock slew 48.8 ps at TT, 61,099
cells after synthesis (the command's count).

Against run r20, setup at SS rose from 27.6 to 31.1 ps and the core
input paths left the worst list, hold at FF went from 9.4 to 9.0 ps, and
the drop from 0.489% to 0.441%. A first start of this run stopped in the
crossing check, whose one-corner session has no scene objects: the
constraints read scene names only in several-corner sessions since commit
3da8a8f.
