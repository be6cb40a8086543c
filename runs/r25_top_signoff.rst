r25: the top's sign-off in parts on the layouts of commit 3da8a8f
=================================================================

The top's whole run cannot reach a verdict within eight hours
(run r23), so its checks ran in parts, as in run r11, on the layouts that
run r23 built and run r24 signed off at the partition level. Every part
read the same final DEF (sha256 59c91124...), netlists and GDS.

``signoff run signoff/pfe_top.toml -j 8 --record --only ...`` with every
check but the timing audits' four (clocks, sdc, constrained, exceptions)
and the RTL checks that run r21 passed on the same RTL (bench, coverage,
mutants). Its first start was stopped by the machine's memory killer after
lock, size, structure, design, equiv and rtl had passed, when CI and the
partition's run r24 were running beside it; the second start ran the rest.

.. code-block:: text

   PASS  lock, size, structure, design      (first start)
   PASS  equiv        6 of 6 items passed   (first start)
   PASS  rtl          6 of 6 items passed   (first start)
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   24 of 25 items passed
           fail port_buffers: 8784 ports meet logic with no buffer or pad between: core_ds_class[0], ... [open: tool: ...]
   FAIL  slack        84 of 85 items passed
           fail pending/setup/*/SS: nothing fails under the pending row pfe_top:slack:setup/*/SS: remove the row
   PASS  corners      17 of 17 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row pfe_top:ir: remove the row
   PASS  drc          3 of 3 items passed
           note: the deck ran on 792 of the die's 3960 windows; --seed draws others
   PASS  lvs          7 of 7 items passed

``signoff run signoff/pfe_top.toml --only levels`` passed on its own: the
partition's run r24 passed on this GDS and RTL.

What it decided:

- Every timing item passes in every mode at SS, TT and FF. The worst
  setup path at SS is a core input into a partition (core_rd_thread[77]
  into g_part[4], +6.2 ps), and the worst hold path at FF one too
  (core_ed_offset[254] into g_part[5], +4.2 ps). Both rows that held the
  old misses are removed from ``signoff/pending``, the only failures of
  these two checks.
- The IR drop is 1.04% on VDD (7.25 mV) and 0.99% on VSS (6.92 mV) against
  the top's 1.8%, with the worst points among the top's own cells, with
  the partitions at 98.8 mW each as the configuration then gave them (run
  r24 read 99.32 mW). A part of its own with the configuration at
  99.3 mW (``--only power,ir``) read 1.0356% and 0.98871% (687.37 mW in
  all). The ``pfe_top:ir`` row goes.
- ``make check-layout-figures``, given that part's report, passes all ten
  figures: SLVT 18.8% of the whole engine, channels 10.37 um, chains 1.1%
  apart, scan wiring 3.60% and 3.14%, insertion 610.2 ps, skew 108.0 ps,
  port registers within 14.3 and 15.3 ps, and the IR sum
  (0.44 + 1.04)% x 1.25 = 1.85%. The ``layout_figures:ir_sum`` row goes.
- The port buffer rule, tried again with the command unchanged, fails as
  in run r18; its ``tool:`` row stays, and ``make check-port-buffers``
  passes on these netlists.

Not reported when the records were written: routing. The router's rule
check works in strips, one at a time. Its first pass, at 17 um tiles, found
355 markers in 13 strips (75, 19, 4, 12, 0, 3, 1, 52, 76, 15, 17, 47 and
34, west to east), on a layout where the flow's router reports none. The
command keeps only a marker that shows again at 21.3 and 13.1 um tiles,
since a tile's edge makes false ones; the second pass had read 14, 11, 5
and 0 markers in its first four strips at 03:20, and the third had not
started. The check was still running when the records were written.
