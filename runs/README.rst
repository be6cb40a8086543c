Runs
====

``runs.csv`` holds one row for every run that reached a stage worth
recording: the stage reached, worst setup slack (WNS) and total negative
slack (TNS) at the slow corner, worst hold slack, global-route overflow,
router DRC count and core area. Empty fields were not measured in that run.
Each run that decided something has a short record beside it.
``signoff.csv`` is written by the sign-off command (``signoff run ...
--record``) with the main figures of the last whole run at each level.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``r01_first_synthesis.rst``
     - THREADS set to 3 from the first cell counts
   * - ``r02_first_placement.rst``
     - Partition outline, top placement guides, scan_en buffering, and the
       long RTL paths handed back for repair
   * - ``r03_partition_repipeline.rst``
     - Partition paths re-pipelined, and a setup margin kept by synthesis
   * - ``r04_partition_route.rst``
     - The timing ECO stage, the scan stitch's tie cones, the scan inputs'
       budget in the repair constraints, and the assertions' arming, from
       the first whole sign-off of the partition
   * - ``r05_top_placement.rst``
     - The request issue register and stepping scan flops across the top
   * - ``r06_top_route.rst``
     - Side pins off the straps, an exact partition edge in the abstract,
       and 12 um port bands, which took the top to a clean route
   * - ``r07_flat_timing.rst``
     - The partition's core input hold margin, the top chains' order and
       shift constraints, and the bank input setup miss left open
   * - ``r08_signoff.rst``
     - The final layouts from a clean build, and the partition's whole
       sign-off run with its slack and IR misses
   * - ``r09_top_signoff.rst``
     - Flat timing read anew, the port register measure, the final
       stage's port net names and the top's whole sign-off run
   * - ``r10_trial_repairs.rst``
     - A trial, on a branch, of the partition's open items and of a larger
       hold margin at the top
   * - ``r11_top_signoff.rst``
     - The top's sign-off in parts (its whole run needs well over eight
       hours), its IR and DRC misses, the partitions' scan inputs held
       in its functional comparison, and GDS without time stamps
   * - ``r12_slvt_hold_trial.rst``
     - Where the input port paths lose their cycle, and a trial, on a
       branch, of SLVT hold buffers
   * - ``r13_r16_stopped_runs.rst``
     - Four whole runs stopped before their verdicts; the decap fill's
       smaller sign-off database
   * - ``r17_partition_signoff.rst``
     - The partition's whole run: every check but IR passes
   * - ``r18_top_signoff.rst``
     - The top's whole run and flat timing on the dense-grid layouts: the
       misses that stand in signoff/pending
   * - ``r19_constraint_read_order.rst``
     - The constraints read after the wires' parasitics, and scan_en and
       test_mode out of the top's setup repair: flat timing at SS from
       -200.6 to -16.8 ps
   * - ``r20_partition_signoff.rst``
     - The partition's whole run: SIGNOFF PASS
   * - ``r21_top_signoff.rst``
     - The top's whole run on the same layouts: setup at SS down to 14.8 ps
       on 936 input paths, hold met; the run's port audits outlast a
       working session
   * - ``r22_port_budget_trial.rst``
     - A trial of late and early port budgets in the flow's two-corner
       sessions, not taken: flat timing at SS went from -16.8 to -32.4 ps
   * - ``r23_port_derates_and_supply_pins.rst``
     - Port delays of the flow's several-corner sessions moved back by the
       derate share, the partition's core input hold margin at 20 ps, the
       crossbar region at 0.45, and the partition's supply pins cut into
       pieces: flat timing passes, and the top's IR figure is explained
   * - ``r24_partition_signoff.rst``
     - The partition's whole run on those layouts: SIGNOFF PASS
   * - ``r25_top_signoff.rst``
     - The top's sign-off in parts on the same layouts: slack, IR, DRC, LVS
       and levels pass; the port buffer rule stays under its tool row
   * - ``r26_top_audit_and_routing.rst``
     - Why the top's audit outlasts a run (18.1 million path arrivals, a
       search of seconds from each input), the four audit checks under
       tool rows with their stand-ins, and the top's routing rule check,
       which passes
   * - ``r27_rtl_mends_and_relayout.rst``
     - Four RTL mends with their tests, the top's crossbar region at 0.40
       for the new netlist's clock tree, the partition's whole run (SIGNOFF
       PASS) and the top's sign-off in parts
