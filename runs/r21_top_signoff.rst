r21: the top's whole sign-off run on the layouts of run r19 (build B)
====================================================================

``signoff run signoff/pfe_top.toml -j 8 --record`` at commit 241194e,
started at 17:58 beside the partition's run r20, on the layouts of run
r19's build B. At 20:20 it had reported:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench, coverage, rtl,
         gatesim, mutants, grid, parasitics, macros, corners, placement,
         crossings
   OPEN  electrical   24 of 25 items passed
           fail port_buffers: 8784 ports meet logic with no buffer or pad between: core_ds_class[0], ...
   OPEN  slack        81 of 84 items passed
           fail setup/func/SS: -0.01483 ns (at least 0), bank_ret_data[1603] to u_ret_xbar.pin_data[1603]$_DFF_P_/D; 936 of 93039 endpoints miss, by 3.524 ns in all
           (capture and mbist at SS the same)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 792 of the die's 3960 windows; --seed draws others

What it decided:

- Setup at SS went from 73.4 ps short on 3,213 endpoints (run r18) to
  14.8 ps short on 936. The worst paths are now input ports: bank return
  data and tags into the return crossbar's pin registers, behind chains of
  up to eight hold buffers that the timing ECO added, and core_rd_addr
  bits wired straight to the partitions (14.7 ps). The ECO repairs hold in
  a two-corner session, where each port budget counts from a reference
  register whose clock path takes the early and late derates with no
  common part to credit; at FF that asks for more hold delay on the port
  paths than sign-off does, and at SS the same buffers cost about 200 ps.
- Hold passes in every mode at SS and FF, the outputs' hold at FF
  included (the 21 feed-through misses of run r18 are gone).
- The port buffer rule still counts the 8,784 core ports; the pending row
  now gives its tool reason, and make check-port-buffers stands in.
- DRC passes in the windows the deck ran on.

Not reported when the records were written: power, ir, lvs, routing,
exceptions, clocks, constrained, sdc and levels. The timing audit sessions
(one a mode, each on one thread) had started at 19:21 and 19:23 for
capture and func; each traces the paths of every one of the top's 11,986
ports, before and after the exceptions. The func session had traced
about 1,400 ports by 20:19 and 5,487 by 21:20, in its first pass; carried on at that pace, the
second pass, and with it the run's verdict, ends after the eight hours of
a working session. The partition's
audits, on about a quarter of the ports and a ninth of the instances,
took 35 minutes in run r20.
