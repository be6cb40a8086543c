r22: late and early port budgets in the flow's two-corner sessions (not taken)
=============================================================================

A trial on the layouts of run r19's build B, built on a branch that was
not kept: in the top's constraints, a session with several corners loaded
gave each port its late delays (-max) from the slowest corner's mean clock
arrival and its early delays (-min) from the fastest corner's, with -clock
clk, in place of a reference register near the mean. The aim was to stop
the timing ECO from padding the bank return inputs with hold buffers that
run r21 found 14.8 ps short at SS.

.. code-block:: text

   build B  flat timing: func SS clk: setup WNS -16.80, hold WNS 26.61
   build B  flat timing: func FF clk: setup WNS 116.03, hold WNS 9.01
   trial    flat timing: func SS clk: setup WNS -32.36, hold WNS 26.61, skew 101.76 ps within an edge
   trial    flat timing: func FF clk: setup WNS 122.32, hold WNS 9.51

The ECO's hold repair inserted 14,949 buffers (10,581 in build B), and the
worst setup paths at SS became the scan inputs into the dispatcher's
registers in the functional modes (scan_in[13] to
u_dispatcher.u_parser.a_side[34], -32.36 ps). Not taken: the flow keeps
the reference register, and the bank input misses stay in
signoff/pending.
