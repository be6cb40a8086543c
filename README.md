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

The routed top (M5 to M7) of commit 3da8a8f, which run r25 judges, as `make route-top` draws
it with `flow/picture.tcl`: six partitions in two rows of three around the
spine, the dispatcher and control at the west end and the crossbars at the
east end beside the bank pins.

## Targets and results

| Target | Limit | Partition (`pfe_cluster`) | Top (`pfe_top`) | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 666.6 ps in func, capture, mbist; 4 ns in shift | Met in every mode at SS and FF: setup +31.1 ps, hold +9.0 ps (sign-off) | Flat over both levels, every mode: setup +8.8 ps at SS, hold +6.7 ps at FF. Sign-off, every mode: setup +6.2 ps at SS, hold +4.2 ps at FF | r24, 3da8a8f; r23, 3da8a8f; r25, 3da8a8f |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% derate | In every mode's constraints | In every mode's constraints | constraints/ |
| Port budgets | header 235, bank 365, core 300, AHB 800 ps, TAP 10 ns, scan 2 ns in shift | Spine ports 400 ps, core 300 ps | As the limits give | constraints/ |
| Clock insertion through both levels | at most 650 ps | 158 to 221 ps (SS, the flow's final report) | 490 to 610 ps (SS), flat | r23, 3da8a8f |
| Clock skew through both levels | at most 120 ps | 34.2 ps (sign-off) | 108.0 ps within an edge (SS), flat | r24, 3da8a8f; r23, 3da8a8f |
| Port registers near the mean arrival (DR-14) | within 30 ps | 16.4 ps from the mean at every corner (sign-off clocks check, 0 of 2,371 over) | 14.3 ps from the top's mean, flat | r24, 3da8a8f; r23, 3da8a8f |
| SLVT share | at most 35% of cells | 21.8% of each partition's cells | 18.8% of the whole engine; the top's own cells 10.5% | r23, 3da8a8f (make check-layout-figures); r26 |
| Utilization | 62% in partitions | 61% routed, 58.5% placed | 69% of the spine rows | r23, 3da8a8f |
| Plain channels at the top | at most 12 um | | 10.37 um | r09 |
| Static IR drop at 1.25 x full-dispatch power | 3% per rail, shared 0.6% partition and 1.8% top | 0.441% on VDD, 0.424% on VSS (sign-off) | 1.04% on VDD, 0.99% on VSS, fed at the bumps (sign-off). Sum (0.44 + 1.04)% x 1.25 = 1.85% (make check-layout-figures) | r24, 3da8a8f; r25, 3da8a8f |
| Scan chains | 28, within 5% of the longest | 4 of 5,124 to 5,125 | 28 of 5,912 to 5,976 (1.1% under) | r23, 3da8a8f (make check-floorplan) |
| Scan wiring | under 4% of routed signal wiring | 3.60% routed | 3.14% routed | r23, 3da8a8f (make check-layout-figures) |
| Router violations | 0 | 0 | 0; the sign-off routing check passes | r23, 3da8a8f; r26 |
| DRC and LVS (sign-off) | no class of error beyond a stock block's | Both passed | Both passed, DRC in the 792 of 3,960 windows that the deck ran on | r24, 3da8a8f; r25, 3da8a8f |
| Global route overflow | none | 23 edges over the 25% reserve, none over all tracks | 801 over the reserve, none over all tracks | r23, 3da8a8f |
| Sustained dispatch | 1000 headers per 1000 cycles | | 1000 (bench, workload run) | bench, 213f09b |
| Hit latency | at most 6 cycles | 5 cycles (bench) | | bench, 213f09b |
| Size (sign-off size check) | about 46,000 instances a partition and 35,000 at the top, about 310,000 in all; the check allows 1.5 times each (69,000 and 52,500) | 61,170 after synthesis: passes | 98,108 after synthesis (98,031 without buffers and ties): **misses** the check's 52,500, listed in `signoff/pending` | r27, 1d38c00 |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches, both levels together | | make coverage-check, d3ab9e3 |

## Status

The partition is signed off. The top is not: its whole sign-off run
cannot end within the eight hours that a run may take here, and the
checks that wait on its timing audit (clocks, sdc, constrained and
exceptions) are open under `tool:` rows, as is the port buffer rule. The
top meets every target that its sign-off checks have measured, and the
stand-ins named in those rows pass.
Both levels are routed at full size with no router violation and have GDS,
on the layouts that commit 3da8a8f builds (run r23).

- Partition: the whole run r24 (commit 3da8a8f) is **SIGNOFF PASS**, every
  mode at SS and FF: setup +31.1 ps, hold +9.0 ps, IR 0.441% on VDD and
  0.424% on VSS against the 0.6% share, power 99.32 mW.
- Top: run r25 on the same layouts ran every check but the timing audits
  and the function checks on the RTL, in parts, as run r11 did. Lock,
  size, design, structure, equiv, rtl, gatesim, grid, parasitics, macros,
  corners, placement, crossings, power, DRC and levels pass. Setup passes
  in every mode at SS and FF (+6.2 ps at SS, on core inputs into the
  partitions) and so does hold (+4.2 ps at FF). IR is 1.04% on VDD and
  0.99% on VSS against the 1.8% share, with the partitions at run r24's
  99.3 mW. The port buffer rule fails on the
  8,784 core ports, as before, under its `tool:` row (below). The router's rule check
  (routing) passes, run on its own in run r26 (4.5 hours): no violation,
  open, short or net outside the die. The 520 markers of its first two
  passes, at 17 and 21.3 um tiles, all sat at their tiles' edges.
- The top's whole run has no verdict. Its timing audit, which the
  clocks, sdc, constrained and exceptions checks wait on, searches from
  each of the top's 4,148 inputs alone, twice a mode, and each search
  takes 2.7 to 5.3 s: the top's timing holds 18.1 million path arrivals
  against the partition's 2.6 million (0.47 s a search). Each mode's
  audit takes six hours or more, and two run at once by the command's
  memory estimate, so the four modes need twelve hours or more after the
  timing sessions (runs r23 and r26). The four checks are open under
  `tool:` rows, and what stands in passes: the command's early run on the
  routed top (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, run
  r26), flat timing's clock pin slew (at most 59.86 ps at SS against 60)
  and `check_setup` in every mode, and the layout figures' port
  registers. Bench, coverage and mutants passed at the top in run r21 on
  the same RTL.
- Flat timing of both levels (`make flat-timing`, run r23, commit
  3da8a8f) passes in every mode at SS and FF: setup +8.8 ps at SS, hold
  +6.7 ps at FF, insertion 490 to 610 ps and skew within an edge 108.0 ps
  at SS. With the clock pin slew and `check_setup` added (run r26, same
  layouts), it still passes every session: slew at most 59.86 ps at SS and
  44.20 ps at FF, `check_setup` clean but for rst_n and trst_n, which
  set_max_delay bounds.
- The project's own checks on the same layouts: scan shift through the
  partition's 4 chains and all 28 chains, the four-state reset
  simulation, BIST on the netlist (clean, and a stuck bit flagged at its
  macro and address), the floorplan and scan check, the routing check and
  the core port buffer check all pass. So does the layout figures
  script (SLVT share, channels, scan balance and wiring, insertion, skew,
  port registers and the IR sum of 1.85%), on the report of run r25's
  power and IR part.
- CI (`.ci/run` with an empty HOME, on a clean clone of commit ae80aa2)
  passed in 39 minutes, with the flat timing cases and the new flat
  timing parts; the later commits change records and the README.
- The top's IR was 2.69% in run r18, and again on the layouts of run r21
  (run r23), because the IR check draws a
  hardened block's current at one point for each supply pin shape, and the
  partition's abstract gave each M6 strap as one shape. The abstract now
  cuts the straps into 10.8 um pieces (run r23).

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
- The partition's sign-off (run r24).

RTL freeze: the RTL is frozen at commit e7ba817, whose RTL is that of
commit 213f09b (the request issue register); an assertion change made in
between was taken back. A later RTL change needs a reason from a report,
a review or a failing test.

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
