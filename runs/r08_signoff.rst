r08: the final layouts and the partition's whole sign-off
=========================================================

The layouts of this run come from a clean build of commit e49baac, as CI
makes them, and equal those of the working build at commit 4eeaae4 (the
flow repeats exactly at its pinned thread counts: the top's global route
gave 722 edges over the reserve and none over all tracks in both). The
partition's final DEF has one hash, sha256 b7c9ba70..., in the working
build of commit 12177aa, in the working build after the later flow
commits, and in the clean CI build, so the partition's whole sign-off run
below judged the final partition.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cells after synthesis
     - 61,256
     - 97,901
   * - Global route, edges over the 25% reserve / over all tracks
     - 47 / 0
     - 722 / 0
   * - Router violations after the ECO stage
     - 0
     - 0
   * - Hold buffers and resized cells of the ECO stage
     - 1,912 new, 571 changed
     - 5,532 new, 1,422 changed
   * - Utilization
     - 61% of the core
     - 69% of the spine rows

Whole sign-off of the partition (``signoff run signoff/pfe_cluster.toml
--record``, 2 h 29 min at 6 cores on a loaded machine), with its figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  size, structure, placement, grid, design, equiv, lvs, crossings,
         macros, rtl, bench, coverage, corners, routing, gatesim, drc, mutants,
         exceptions, clocks, constrained, sdc, parasitics, power, lock
   FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad
                     between: core_ed_valid[5]
   FAIL  slack  setup/func/SS: -0.003877 ns, core_rl_thread[15] to
                release_select[42]$_DFF_P_/D; 23 of 42877 endpoints miss,
                by 0.02795 ns in all (also capture and mbist at SS)
   FAIL  ir     drop/VDD: 1.2951 % (at most 0.6), 9.07 mV at clkbuf_leaf_5_clk
                drop/VSS: 1.0004 % (at most 0.6), 7 mV at clkbuf_leaf_5_clk

* The setup misses are core inputs into the release logic. Since commit
  12177aa the partition repairs the core inputs' hold with 60 ps in hand,
  for the top's late clock at the east partitions, and those buffers cost
  a few ps of setup at SS on the inputs that have logic before their
  register.
* The drop sits at the west end of a row piece beside the macro of core 2,
  where the tree builder placed two large clock buffers (BUFx16f). The
  average drop is 0.33 mV; the run on the layout of r04 read 0.54%, with
  the same total power (98 mW), so the cause is the buffers' place and not
  the grid. Keeping clock buffers off the row ends beside the macros is
  the cure, and is not done yet.
* The ECO stage resized or removed the port buffer of one core input; the
  stage should hold the port buffers as it holds the scan enable tree.
* The clocks check passed, so the partition's port registers sit within
  the bound of the mean arrival (DR-14 at the partition).
* The gate simulation passed in all 24 runs, from three random starts and
  all ones, with the bench holding the assertions off until the first
  reset (commit 84b5ff4). The mutants check passed with the directed
  sequences of commit d05f1ee.

The project's own checks on the routed netlists of the working build
passed: the scan shift of the partition's 4 chains and the top's 28 (the
top's with 2 lockup latches in each partition chain and 1 in chain 27), the
four-state reset run (4,823 samples, no unknown control output), and BIST
on the whole netlist (every macro passes, and a stuck bit at address 37 of
macro 17 is flagged from the TAP). The flat timing of the final layouts is
in the pending list: setup at SS 87 ps short on ``hdr_valid`` into the
thread picker and hold at FF 4.4 ps short on the bank inputs.

Not run: the top's whole sign-off, whose timing sessions take about
16 minutes for each mode and corner, and so the sum of both levels' IR
drops; the layout figures script, which needs both levels' sign-off
reports.
