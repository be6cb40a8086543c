r27: four RTL mends, both levels laid out again, and their sign-off
===================================================================

Four faults shown at the block's ports were mended in the RTL (commits
7aa572a, b9e93c0, d298854 and 1d38c00), each with a test that fails on
the RTL of commit 0abc767 and passes on the mended one. Both levels were
then laid out again from the mended RTL with the flow of commit 1e42e38,
which differs from the earlier flow only in the top's crossbar region
density (below). The flow repeats exactly: the flow of commit 0abc767,
run again on its own RTL here, gave the final DEFs of run r23 byte for
byte (top sha256 59c91124..., partition bbe392b9...).

The mends and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On the RTL of 0abc767
     - On the mended RTL
   * - A released thread's line left the expander's second stage after
       the release and was fetched as a slot of the thread's next packet
     - ``make part-test``, release_run: a release in the cycle of the run
       register's load and in a cycle of its passing a line on, behind a
       candidate held by 20 demand misses
     - 8 errors (line 070600 requested for the new packet's 071605, and
       its bytes read back)
     - PASS, 290 requests
   * - A rule's CTRL written under traffic paired the former rule's match
       with the new rule's class
     - ``make top-test``, classifier: CTRL and other fields written at
       every phase of a key stream, each class checked against the table
       before and after the write
     - 38 errors (class 40 where 5 or 0 was legal)
     - PASS, 995 writes under traffic
   * - A template read in test mode returned the macro's last output
     - bench run tap: TEMPLATE[3] read in SCAN_MODE; ``make ctrl-test``,
       testmode
     - 10 errors in the bench
     - PASS
   * - An AHB transfer waiting at a clk reset completed inside the reset,
       and its write was lost
     - bench run reset_clk: rst_n dropped for two cycles at every clk edge
       of a CTRL write and of a CTRL read; ``make ctrl-test``, reset
     - 18 errors in the bench (CTRL read 0x1 after a write of 0 that
       waited when rst_n fell 8 to 14 edges after its address phase);
       13 failed in ctrl_tb
     - PASS, 14 and 15 of the falls while the transfer waited

The first form of the reset_clk step timed its sweep from signals inside
the design, which the sign-off design check refuses (``bench/inside``,
seen in the first start of the partition's run); it now times the sweep
at the ports alone (commit 90470c2).

The top on the new netlist
--------------------------

The mended RTL changes little at the top (a class write path of 64 clock
gates and a reset synchronizer on hclk), but synthesis gave a different
return crossbar (98,108 cells against 98,653, the stores' read muxes
mapped otherwise). With the crossbar region at 0.45, as in run r23, the
layout broke the clock plan and hold:

.. code-block:: text

   flat timing, func            region 0.45      region 0.40
   setup WNS at SS              +6.02 ps         +1.76 ps
   hold WNS at FF               -6.77 ps         +4.73 ps
   insertion at SS              504.9-676.3 ps   506.3-637.4 ps
   skew within an edge at SS    159.9 ps         118.9 ps
   GR edges over the reserve    1,491            1,604
   clock buffers, leaves        2,829, 2,332     2,973, 2,482

The latest register at 0.45 was a return store's
(u_ret_xbar.g_bank[7].u_store.g_entry[5].stored_data[116]); behind its
entry's clock gate the second level of the subtree took 102 ps where run
r23's layout took 47 ps, on a 303 um net to four buffers spread over
about 100 x 66 um, in tiles where the global route had overflowed the
reserve and clock nets were among those crossing them. The hold misses
were core inputs wired straight to partition 5 (core_ed_thread[93] into
u_edit), whose registers the tree reached 46 ps after the ports'
reference.

Two layouts were tried from the same netlist, side by side:

- region density 0.40, which spreads the east region about 360 um along
  the spine: the table's right column. The overflow is not lower, so the
  gain is in where the tree's cells landed, not in routing room.
- region 0.45 with the tree builder's skew bound of 100 ps: flat timing
  passed (setup +3.12 ps, hold +2.94 ps, insertion up to 646.4 ps, skew
  117.6 ps, 749 edges over the reserve), but the sign-off slack check read
  hold 3.3 ps short at FF on the same core inputs, so it was not kept.

A post-route tree repair of the router's own, tried on the 0.45 layout
with the same bound, undid its only round and left the skew at 140.9 ps.

The partition's whole run
-------------------------

``signoff run signoff/pfe_cluster.toml -j 4 --record``, 100 minutes:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.50671 % (at most 0.6), 3.55 mV at clkbuf_5_16__f_clk (134.838, 132.57)
           drop/VSS: 0.40857 % (at most 0.6), 2.86 mV at clkbuf_leaf_185_clk (136.026, 132.3)
   PASS  mutants      2 of 2 items passed
   PASS  clocks       20 of 20 items passed
   SIGNOFF PASS pfe_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +38.7 ps at SS (cfg_valid to u_expander.cfg_data[25]), hold
+9.1 ps at FF, power 102.05 mW (99.32 in run r24), port registers within
15.9 ps of the mean at every corner, clock slew 37.6 ps at TT, 61,170
cells after synthesis. Two mutants survived: the local buffer's chip
enable stuck on outside BIST (rtl/common/pfe_sram.sv line 32), and the
queue's class written to every entry at each dispatch
(rtl/cluster/pfe_expander.sv line 804). A bench step now reaches the
waiting dispatch that reads that class, but neither mutant can change a
value that the interface defines at the ports (below).

The top in parts
----------------

The top's whole run can't end within the eight hours a run may take here
(run r26), so its
checks ran in parts on the final DEF (sha256 ab1bddd7...), each with its
own output folder:

.. code-block:: text

   part 1, -j 4   PASS lock, structure, design, equiv, rtl, placement, bench,
                  crossings, coverage, gatesim, grid, macros; OPEN size
                  (then ended by the machine's memory killer, beside CI)
   part 2, -j 4   PASS power (706.8 mW at TT on the workload), ir, levels
                  drop/VDD: 1.08 % (at most 1.8), 7.56 mV at hold73182 (879.525, 225.99)
                  drop/VSS: 0.92943 % (at most 1.8), 6.51 mV at clkbuf_leaf_85_clock_trunk_7_out (8.154, 227.34)
   lvs, -j 4      PASS lvs 7 of 7
   part 3, -j 4   parasitics: no verdict when the records were written; its
                  last timing session (mbist at FF) was still running
   slack run      PASS slack 84 of 84; OPEN electrical 24 of 25 (port_buffers,
                  under its tool row), on the same DEF from the trial's own
                  build of the 0.40 layout
   CI, 3311f05    PASS mutants 2 of 2 (survivors: tracker generation bit,
                  tracker return check, spine port reset history, aligner
                  past_first)

Setup is +0.9 ps at SS (core_rd_thread[80] into partition 4) and hold
+0.5 ps at FF (core_ed_thread[93] into partition 5), both on core ports
that the top wires straight to a partition; the worst path inside the top
has more. The partition's report that the levels check read is run r27's
SIGNOFF PASS. The routing rule check was started on the final DEF beside
the rest and stopped after its first pass (397 markers at 17 um tiles,
not sorted against the tile edges) and four strips of its second, when
the memory killer had ended part 1; at eight to eleven minutes a strip it
would have needed about six hours.

Flat timing and the project's own checks
----------------------------------------

``make flat-timing`` passes all 8 sessions: setup +1.76 ps at SS
(u_req_xbar.g_output[7].open to u_req_xbar.issue_entry[2][17]), hold
+4.73 ps at FF, clock pin slew at most 47.71 ps at SS and 33.49 ps at FF
over 167,777 pins, ``check_setup`` clean but for rst_n and trst_n.
``make check-floorplan`` (partition 58.6% placed, 4 chains of 5,125;
top channels 10.37 um, 28 chains of 5,912 to 5,977, 1.1% apart),
``make route-check``, ``make check-port-buffers`` (8,784 of 8,784), the
scan shift of both levels (4 and 28 chains), the four-state reset and
BIST on the netlist (clean, and a stuck bit flagged at macro 17, address
37) pass. ``make check-layout-figures``,
given part 2's report, passes all ten figures: SLVT 19.0% of the whole
engine (22.3% of the partition's cells, 10.1% of the top's own), channels
10.37 um, chains 1.1% apart, scan wiring 3.90% and 3.10%, insertion
637.4 ps, skew 118.9 ps, port registers within 22.8 and 15.8 ps, and the
IR sum (0.51 + 1.08)% x 1.25 = 1.98%.

CI (``.ci/run`` with env -i and an empty HOME) passed on a clean clone of
commit 3311f05 in 41 minutes, and its own build gave both final DEFs
byte for byte.

What failed or went unchecked
-----------------------------

- The top's DRC and corners checks were not run on these layouts, and
  its parasitics check had no verdict when the records were written. A
  part with them was started and stopped: the DRC deck had done 27 of
  its 792 windows in eight minutes, some four hours in all beside the
  other runs.
  Run r25 passed both on the layouts of commit 3da8a8f, with the same
  deck, corner set-up and constraints.
- The top's routing rule check has no verdict (above). The flow's router
  and ``make route-check`` report no violation.
- The top's clocks, sdc, constrained and exceptions checks stay under
  their ``tool:`` rows, with their stand-ins passing: the command's early run on the routed top
  (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3), flat timing's
  clock pin slew and ``check_setup``, and the layout figures' port
  registers.
- Six mutants survived the two levels' runs. A bench step on core 32
  (commit after 3311f05) now catches the tracker return check's
  survivor with its mutated copy (21 errors) and passes on the RTL. The
  other five cannot change a value that the interface defines at the
  ports, by reading of the RTL and by mutated copies that pass every run:
  the partition's local buffer chip enable stuck on, the queue's class
  written to every entry (each waiting dispatch reads the class in the
  next cycle, before a second write can land), the tracker's generation
  bit, the spine port's reset history, and the aligner's past_first.
- The margins are thin: +0.9 ps setup and +0.5 ps hold in sign-off, and
  118.9 ps skew against 120 ps.
- The top's own timing and LEF views for chip integration were not built
  on these layouts (``make views-top``).
