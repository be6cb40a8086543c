r19: the constraints read after the wires, and the top's repair constraints
===========================================================================

Two builds of both levels from a clean build area, judged by the flow's
own reports and by flat timing of both levels (``make flat-timing``, each
mode and corner in a session of its own, as sign-off times them).

- Build A, commit 3843efd: the layouts of runs r17 and r18 with the
  partition's BUFx16f tree buffers centred on the M5 strap pairs (615
  moved, 53 pairs).
- Build B, commit d68ae12: build A with the constraints read after the
  wires' parasitics in every stage that times the tree, and the top's
  layout repair constraints without scan_en setup and test_mode paths.

.. code-block:: text

   build A  flat timing: func SS clk: setup WNS -200.55, hold WNS 22.26, skew 100.93 ps within an edge
   build A  flat timing: func FF clk: setup WNS 119.85, hold WNS 4.22
   build B  flat timing: func SS clk: setup WNS -16.80, hold WNS 26.61, insertion 511.43 to 627.14 ps, skew 101.70 ps within an edge
   build B  flat timing: func FF clk: setup WNS 116.03, hold WNS 9.01
   (capture and mbist as func; shift met in both)

What it found:

- The SDC works out each port budget from the mean clock arrival at the
  registers as it is read. Every stage read it before any parasitics, so
  the arrival lacked the tree's wire delay: 174 ps at FF at the top, where
  the registers stand at about 360 ps. The flow's single-corner reports
  then read port hold about 200 ps short and port setup about 300 ps short
  at SS, which sign-off never saw. The partition's own report at its final
  stage went from -11.5 ps setup at SS and -46.5 ps hold at FF (build A)
  to +26.1 and +9.5 (build B), where run r17's sign-off read +26.9 and
  +10.2.
- At the top's timing ECO the scan enable tree, which repair holds, read
  357 ps short at the functional period, and setup repair stopped on its
  endpoints after 9 resizes with 21,036 endpoints failing. Flat timing of
  build A then read -200.6 ps at SS on the return crossbar (the choice
  registers to the output data, behind a chain of four INVx1 that an
  earlier repair had left). Sign-off times scan_en only in shift, against
  the 4 ns cycle, and holds it and test_mode by case analysis in the other
  modes, so the layout repair constraints now leave them out of setup
  repair. In build B the ECO's setup repair resized 11,564 cells over eight passes and the
  flat miss fell to 16.8 ps, on one clock gate enable in the return
  crossbar (u_ret_xbar.pin_valid[1] to g_bank[1] ... u_gate.u_icg, whose
  clock arrives 200 ps before the launching register's).
- The ECO still reads about 60 ps of setup on the core input ports in its
  two-corner session, where the port budgets count from a reference
  register with no reconvergence credit; those ports are plain wires at
  the top, so that reading stays and binds nothing.
- Hold buffers inserted by the top's ECO: 12,243 (A) and 10,581 (B), with
  10 ps kept in hand. Global route: 1,069 (A) and 1,844 (B) gcell edges
  over the 25% reserve at the top, none over all tracks; 51 and 42 in the
  partition. Both routed with no router violation.

Build B is what runs r20 and r21 judge.
