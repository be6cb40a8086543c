# Bingley-PFE

Bingley-PFE is the packet prefetch engine of one quadrant of a 3.2 Tb/s
router NPU, in ASAP7 at 1.5 GHz. Every cycle it takes one 64-byte header
window with its packet handle, parses Ethernet, VLAN, MPLS, IPv4/IPv6 and L4,
classifies the packet into one of 64 template classes, picks a free thread of
one of the quadrant's 36 cores, and fetches the 32-byte lines that the class
template names from eight packet-memory banks into that core's local buffer.
Core reads that hit return within 6 cycles. Six identical hardened
partitions (`pfe_cluster`, one per six-core cluster, seven 64x256 SRAM macros
each) sit under a top (`pfe_top`) that holds the dispatcher, the request and
return crossbars, an AHB-Lite slave, a JTAG TAP and the BIST sequencer, with
28 scan chains and March C- on all 42 macros.

![Routed top level](doc/images/pfe_top.png)

The routed top (M5 to M7) of commit 1e42e38, which run r27 judges, as `make route-top` draws
it with `flow/picture.tcl`: six partitions in two rows of three around the
spine, the dispatcher and control at the west end and the crossbars at the
east end beside the bank pins.

## Targets and results

| Target | Limit | Partition (`pfe_cluster`) | Top (`pfe_top`) | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 666.6 ps in func, capture, mbist; 4 ns in shift | Met in every mode at SS and FF: setup +38.7 ps, hold +9.1 ps (sign-off) | Flat over both levels, every mode: setup +1.8 ps at SS, hold +4.7 ps at FF. Sign-off, every mode: setup +0.9 ps at SS, hold +0.5 ps at FF | r27, 1e42e38 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% derate | In every mode's constraints | In every mode's constraints | constraints/ |
| Port budgets | header 235, bank 365, core 300, AHB 800 ps, TAP 10 ns, scan 2 ns in shift | Spine ports 400 ps, core 300 ps | As the limits give | constraints/ |
| Clock insertion through both levels | at most 650 ps | 170 to 231 ps (SS, the flow's final report) | 506 to 637 ps (SS), flat | r27, 1e42e38 |
| Clock skew through both levels | at most 120 ps | 30.0 ps (sign-off) | 118.9 ps within an edge (SS), flat | r27, 1e42e38 |
| Port registers near the mean arrival (DR-14) | within 30 ps | 15.9 ps from the mean at every corner (sign-off clocks check, 0 of 2,370 over) | 22.8 ps from the top's mean, flat | r27, 1e42e38 |
| SLVT share | at most 35% of cells | 22.3% of each partition's cells | 19.0% of the whole engine; the top's own cells 10.1% | r27, 1e42e38 (make check-layout-figures) |
| Utilization | 62% in partitions | 61% routed, 58.6% placed | 69% of the spine rows | r27, 1e42e38 |
| Plain channels at the top | at most 12 um | | 10.37 um | r27, 1e42e38 (make check-floorplan) |
| Static IR drop at 1.25 x full-dispatch power | 3% per rail, shared 0.6% partition and 1.8% top | 0.507% on VDD, 0.409% on VSS (sign-off) | 1.08% on VDD, 0.93% on VSS, fed at the bumps (sign-off). Sum (0.51 + 1.08)% x 1.25 = 1.98% (make check-layout-figures) | r27, 1e42e38 |
| Scan chains | 28, within 5% of the longest | 4 of 5,125 | 28 of 5,912 to 5,977 (1.1% under) | r27, 1e42e38 (make check-floorplan) |
| Scan wiring | under 4% of routed signal wiring | 3.90% routed | 3.10% routed | r27, 1e42e38 (make check-layout-figures) |
| Router violations | 0 | 0; the sign-off routing check passes | 0 (the flow's router and make route-check); the sign-off routing check was stopped before its verdict | r27, 1e42e38 |
| DRC and LVS (sign-off) | no class of error beyond a stock block's | Both passed | LVS passed; DRC not run on these layouts (run r25 passed it on the earlier ones) | r27, 1e42e38 |
| Global route overflow | none | 23 edges over the 25% reserve, none over all tracks | 1,604 over the reserve, none over all tracks | r27, 1e42e38 |
| Sustained dispatch | 1000 headers per 1000 cycles | | 1000 (bench, workload run) | r27, 1d38c00 (sign-off bench) |
| Hit latency | at most 6 cycles | 5 cycles (bench) | | r27, 1d38c00 (sign-off bench) |
| Size (sign-off size check) | about 46,000 instances a partition and 35,000 at the top, about 310,000 in all; the check allows 1.5 times each (69,000 and 52,500) | 61,170 after synthesis: passes; 79,049 routed | 98,108 after synthesis (98,031 without buffers and ties): **misses** the check's 52,500, listed in `signoff/pending`; 173,259 routed, 647,553 in all | r27, 1e42e38 (routed: cells without taps, fill and decaps) |
| RTL coverage | 90% of lines and branches | 99.9% of lines, 99.9% of branches, both levels together | | make coverage-check, 3311f05 |

## Status

The partition is signed off. The top is not: its whole sign-off run
cannot end within the eight hours that a run may take here, its
synthesized logic misses the size check, and the checks that wait on its
timing audit (clocks, sdc, constrained and exceptions) are open under
`tool:` rows, as is the port buffer rule. Both levels were laid out again
from the RTL of commit 1d38c00, which mends four faults (below), with the
flow of commit 1e42e38 (run r27). A clean build reproduces both final
DEFs byte for byte.

- Partition: the whole run r27 is **SIGNOFF PASS**, every mode at SS and
  FF: setup +38.7 ps, hold +9.1 ps, IR 0.507% on VDD and 0.409% on VSS
  against the 0.6% share, power 102.05 mW.
- Top, in parts on the same layouts (run r27): lock, design, structure,
  equiv, rtl, placement, bench, crossings, coverage, gatesim, grid,
  macros, power, IR (1.08% on VDD and 0.93% on VSS against the 1.8%
  share), levels and LVS pass, and mutants passes in CI on the same RTL.
  DRC and corners were not run on these layouts, and parasitics had no
  verdict when this was written (run r25 passed all three on the earlier
  ones). Slack passes every item in every mode at SS, TT and FF, setup +0.9 ps at SS
  on core_rd_thread[80] into partition 4 and hold +0.5 ps at FF on
  core_ed_thread[93] into partition 5. Size is open (98,031 cells against
  52,500), and electrical passes but for the port buffer rule. The
  routing rule check was started and stopped before its verdict; it
  takes four to six hours here. The flow's router and `make route-check`
  report no violation. The stand-ins of the `tool:` rows pass: the
  command's early run on the routed top (sdc 40 of 40, constrained 33 of
  33, exceptions 3 of 3), flat timing's slew and `check_setup`, the
  layout figures' port registers and `make check-port-buffers`.
- Flat timing of both levels (`make flat-timing`, run r27) passes every
  mode at SS and FF: setup +1.76 ps at SS, hold +4.73 ps at FF, insertion
  506 to 637 ps and skew within an edge 118.9 ps at SS, clock pin slew at
  most 47.71 ps, `check_setup` clean but for rst_n and trst_n, which
  set_max_delay bounds.
- The project's own checks on the same layouts: scan shift through the
  partition's 4 chains and all 28 chains, the four-state reset
  simulation, BIST on the netlist (clean, and a stuck bit flagged at
  macro 17 and address 37), the floorplan and scan check, the routing
  check and the core port buffer check all pass. So does the layout
  figures script (SLVT share, channels, scan balance and wiring, insertion, skew, port
  registers and the IR sum of 1.98%), on the report of run r27's power
  and IR part.
- CI (`.ci/run` with an empty HOME, on a clean clone of commit 3311f05)
  passed in 41 minutes, with its own build of both levels. The later
  commits add a bench step, with which the top's design and bench checks
  pass (17 of 17), and change records and the README.
- The top's margins are thin: setup +0.9 ps and hold +0.5 ps in
  sign-off, skew 118.9 ps against 120 ps. With the crossbar region at
  0.45, as before, the new netlist broke the clock plan (run r27).

The sign-off command's port buffer rule can't serve the top's core ports:
the floorplan has the partitions abut the die edge, so the top wires each
core port straight to a partition pin, and the command, which reads a
partition by its abstract and timing view, takes the pin for logic. The
partition puts a buffer at every such pin, which its own whole run passes.
`signoff/pending` keeps the item open with a `tool:` reason, and `make
check-port-buffers` stands in for it (`scripts/checks/README.rst`): on the
routed netlists, each of the 8,784 ports reaches one partition pin and
nothing else, and one buffer behind it.

Closed:

- The whole RTL and the 12-run testbench, with dispatch at one header per
  cycle and every review case (DR-01 to DR-15, SR-1 to SR-6) covered by a
  test or run, as `doc/design_review.rst` gives.
- Floorplan, power grid, placement-ordered scan with lockup latches,
  clock trees, routing with a timing ECO stage, GDS at both levels, the
  partition's views, and equivalence of the routed netlists with the RTL.
- The partition's sign-off (run r27).

RTL freeze: the RTL was frozen at commit e7ba817. Four faults shown at
the block's ports were mended after it, each with a test that fails on
the frozen RTL and passes on the mended one:

| Fault | Mend | Test |
|---|---|---|
| A released thread's line left the expander after the release and was fetched into the thread's next packet | 7aa572a | `make part-test`, release_run |
| A rule's CTRL written under traffic paired its former match with its new class | b9e93c0 | `make top-test`, classifier rule writes under traffic |
| A template read in test mode returned the macro's last output | d298854 | bench run tap; `make ctrl-test`, testmode |
| An AHB transfer waiting at a clk reset completed inside the reset, and its write was lost | 1d38c00 | bench run reset_clk; `make ctrl-test`, reset |

The RTL of commit 1d38c00 is the frozen RTL now. A later RTL change needs
a reason from a report, a review or a failing test.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's checks and the project checks' own cases,
RTL coverage, the sign-off command's function checks (lock, design and
bench at both levels, mutants at the top), synthesis, placement and
routing of both levels at full size, the floorplan and scan check, the
routing check, the flat timing of both levels in every mode at SS and FF
against `signoff/pending`, equivalence of the routed netlists with the
RTL, and the early sign-off run on each placed database. It fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply (early sign-off), and on a router
violation or negative slack that `signoff/pending` does not list.
Other targets:

| Target | What it does |
|---|---|
| `make bench-run` | Every run of the top-level testbench (Verilator) |
| `make part-test`, `make top-test` | Unit benches of the partition and the top |
| `make coverage-check` | Line and branch coverage of the RTL, at least 90% |
| `make model-test`, `make model-queues` | Reference model self-checks and the crossbar queue simulation |
| `make model` | The two protocol models (needs the Murphi compiler `rumur`; outside CI) |
| `make synth-cluster`, `make synth-top` | Synthesis of each level |
| `make place-cluster`, `make place-top` | Floorplan, power grid, scan, placement |
| `make route-cluster`, `make route-top` | Clock tree, routing, timing ECO, final database and reports |
| `make gds-cluster`, `make gds-top`, `make views-cluster`, `make views-top` | GDS, LEF and Liberty views for the hand-off |
| `make check-floorplan`, `make route-check` | The placed design against the floorplan and scan targets; router violations against the pending list |
| `make checks`, `make check-cases` | The project's own sign-off scripts (scan shift, four-state reset, BIST on the netlist, flat timing, layout figures), and each on a bad input |
| `make equiv` | Equivalence of the synthesized and routed netlists with the RTL |

Keep `build/` outside the repository by making it a link to a scratch disk
before the first build. The chain definitions for the test program are
`build/pfe_cluster/layout/scan_chains.tsv` and
`build/pfe_top/layout/scan_chains.tsv`, and the BIST sequence is the one
that the BIST section of the interface specification gives.

## Tools

The sign-off command `signoff` is a required tool: a level is signed off
only by its verdict SIGNOFF PASS, and `signoff/pending` lists what is not met
yet. Synthesis, layout, simulation and equivalence use the team's tools,
whose versions and commands are in [tools/](tools/README.rst). The open
tools used besides them are Verilator (bench, lint and coverage), Yosys
(lint), OpenROAD (pictures), KLayout (GDS merge), Python 3 with NumPy, and
the Murphi compiler `rumur` for the protocol models.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking,
  floorplan, power, clock tree, scan and BIST, with the main sizes derived
- [doc/interface.rst](doc/interface.rst): every port and register, enough to
  verify from
- [doc/design_review.rst](doc/design_review.rst): the review findings, their
  fixes and the runs that cover them
- [doc/coverage.rst](doc/coverage.rst): what the coverage figure counts
- [runs/](runs/README.rst): the run table and the records of the runs that
  decided something
