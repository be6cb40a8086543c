r20: the partition's whole sign-off run: SIGNOFF PASS
=====================================================

``signoff run signoff/pfe_cluster.toml -j 6 --record`` at commit 241194e,
on the layouts of run r19's build B (tree buffers on the M5 strap pairs,
constraints read after the wires). It took 66 minutes.

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.48929 % (at most 0.6), 3.42 mV at clkbuf_leaf_119_clk (141.48, 24.57)
           drop/VSS: 0.44857 % (at most 0.6), 3.14 mV at clkbuf_leaf_119_clk (141.48, 24.84)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pfe_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: worst setup slack 27.6 ps (core_rl_thread[15] to
release_select[41]), worst hold slack 9.4 ps, power 99.53 mW at TT on the
workload, port registers within 21.4 ps of the mean arrival at every
corner (0 of 2,371 over 33.3 ps), clock slew 50.8 ps at TT, 61,099 cells
after synthesis (the command's count).

What it decided: the partition is signed off. Moving the tree's BUFx16f
onto the strap pairs took the VSS drop from 0.667% (run r17) to 0.449%,
and the worst point moved from the cluster of three buffers beside the
template memory to another leaf buffer; the pending row went in the
commit before the run.
