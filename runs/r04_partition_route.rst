r04: partition routing, the timing ECO and the first whole sign-off
===================================================================

The partition went from synthesis to GDS and views in about 7 minutes on 8
threads (commit e996b66): 61,256 cells from synthesis, 20,499 scan flops in
four chains of 5,124 and 5,125, a global route with 33 gcell edges over the
25% reserve and none over all tracks, and a detailed route with no router
violation. The flow's report on the extracted wires read:

.. list-table:: Flow report, 12_final, flow constraints, one corner a session
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Clock latency
   * - SS
     - +10.9 ps
     - +11.9 ps
     - 166 to 231 ps
   * - FF
     - +117.0 ps
     - -1.1 ps
     - 109 to 156 ps

Detailed routing took the fast corner's hold below zero, so a timing ECO
stage now follows it (commit 5b8910c). It extracts the routed wires,
repairs hold with 8 ps in hand and then setup, legalizes, and routes again
only the nets of new, resized or moved cells. On the next layout it added
1,896 hold buffers, touched 4,223 nets, and left the router clean and the
fast corner's hold at +9.2 ps (setup +19.4 ps at SS).

The first whole sign-off run on that layout passed size, design,
placement, LVS, grid, crossings, equivalence, RTL match, parasitics,
electrical, coverage, corners, bench, routing, power, IR and DRC. It
failed four checks:

.. code-block:: text

   FAIL  structure  fail drivers: 4 nets with drivers that can fight not listed
                    under [[allow]] what = "drivers": scan_out[0] ... scan_out[3]
   FAIL  slack      fail setup/func/SS: -0.025174 ns (at least 0), scan_in[3] to
                    u_return.in_data[156]$_DFF_P_/SI; 1 of 42877 endpoints miss
   FAIL  gatesim    0 of 24 items passed ... pfe_req_xbar.sv:176: Assertion failed
   FAIL  mutants    fail all: 83.333 % (at least 85), 25 of 30 caught

* Structure: the scan stitch took each scan_out port off its old net but
  left the net, with the four buffers that synthesis had put behind the
  port's tie cell, under the port's own name. The stitch now removes the
  whole unread cone (commit 4433b5e).
* Slack: the flow's constraints gave the scan inputs no outside delay, so
  repair never saw their 400 ps budget in the functional modes. They now
  keep it; only scan_en and test_mode go free in the flow.
* Gate simulation: from a random or all-ones start the top's registers
  behind its reset synchronizer and reset fan-out hold a released reset for
  the first cycles, and the RTL assertions on the bank credits fired before
  any reset had reached them. The bench now holds the design's assertions
  off until eight cycles into the first reset. (An arming flag in the RTL
  did the same, but stood outside synthesis, which the sign-off design
  check refuses; it was taken back.)
* Mutants: seven survivors in the tracker, the write queue, the expander's
  kill logic, the return path and the buffer enable, which need better
  bench checks.

The run took 77 minutes, most of it in DRC (8 minutes), gate simulation
and the mutants. Its timing audit was stopped before the clocks, SDC,
constraint and exception checks had reported, since the layout had moved
on; those checks were not judged in this run.
