r18: the top's whole sign-off run, and flat timing on the same layouts
======================================================================

``signoff run signoff/pfe_top.toml -j 8 --record`` at commit 89819e4 on
layouts built from it: the partition of run r17, the top with the decap
fill, the dense M8 and M9 mesh under a checkerboard of bumps (the IR
check fed at the bumps), V4 obstructions over the partitions, and the top
hold margin of 10 ps.

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        5 of 5 items passed
   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 8784 ports meet logic with no buffer or pad between: core_ds_class[0], ...
   FAIL  slack        77 of 85 items passed
           fail output_hold/func/FF: -0.001363 ns, g_part[1].u_cluster/core_ds_length[76] to core_ds_length[160]; 21 of 7836 endpoints miss
           fail setup/func/SS: -0.073426 ns, u_dispatcher.u_picker.candidate_core[3][2] to candidate_thread[3][2]; 3213 of 93039 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.6894 % (at most 1.8), 18.8 mV at g_part[4].u_cluster (485.508, 77.933)
           fail drop/VSS: 2.561 % (at most 1.8), 17.9 mV at g_part[1].u_cluster (482.778, 362.294)
   FAIL  drc          3 of 4 items passed
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row

What it decided:

- The V4 spacing markers of run r11 are gone (the V4 obstruction over each
  partition), and hold at FF inside the top's own timing is met: both rows
  left signoff/pending.
- The dense mesh took the top's drop from 5.94% and 6.27% (run r11, with
  the partitions at no power) to 2.69% and 2.56% with the partitions'
  98.8 mW each. Both worst points lie inside east partitions, so the way
  from the top's straps into the partitions' M6 pins is where the rest of
  the drop is. The project's own estimate (flow/ir_trial.tcl) read 0.97% and
  1.06% on the same bumps; its analysis warned that the partitions' M6 pins
  were not joined; the difference is not explained yet.
- The top wires the partitions' core-side buses straight to its ports, and
  the sign-off's port buffer rule counts a partition pin as logic: 8,784
  ports. Buffering them at the top's edge is a flow change for the next
  layouts.
- Setup at SS is now bound by register-to-register paths in the top, not
  by port budgets.

Flat timing (``make flat-timing``) on the same routed netlists and
parasitics, each mode and corner in a session of its own:

.. code-block:: text

   flat timing: func SS clk: setup WNS -85.06, hold WNS 21.55, insertion 495.37 to 629.78 ps, skew 123.00 ps within an edge
   flat timing: func FF clk: setup WNS 110.39, hold WNS 2.84, insertion 348.97 to 458.88 ps, skew 101.20 ps within an edge
   flat timing: 5 passed, 3 listed as pending, 0 failed

The worst path (picker, candidate_core[3][2] to candidate_thread[3][2])
launches at 600.4 ps and is captured at 505.9 ps with 94.0 ps of
reconvergence credit, so the two registers stand at the same arrival: the
miss is 12 logic stages after a 146 ps clock-to-output of an SDFHx1. The
top's own flow timing, with SS and FF loaded in one session, reads -276 ps
of setup at SS and -216 ps of hold at FF at its final stage, far from
both sign-off and flat timing, and its timing ECO inserted 13,550 hold
buffers. Skew within an edge is 123 ps at SS against the 120 ps target.
