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

The routed top (M5 to M7) that runs r09 and r11 judge, as `make route-top` draws
it with `flow/picture.tcl`: six partitions in two rows of three around the
spine, the dispatcher and control at the west end and the crossbars at the
east end beside the bank pins.

## Targets and results

| Target | Limit | Partition (`pfe_cluster`) | Top (`pfe_top`) | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 666.6 ps in func, capture, mbist; 4 ns in shift | Met in every mode at SS and FF: setup +26.9 ps, hold +10.2 ps (sign-off) | Sign-off: setup 73.4 ps short at SS on 3,213 of 93,039 endpoints (register paths in the thread picker and the crossbars); output hold 1.4 ps short at FF on 21 feed-through ports: **missed**. Flat over both levels: setup 85.1 ps short at SS on the same register paths, hold met at FF (+2.8 ps): **missed** | r17; r18, 89819e4 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% derate | In every mode's constraints | In every mode's constraints | constraints/ |
| Port budgets | header 235, bank 365, core 300, AHB 800 ps, TAP 10 ns, scan 2 ns in shift | Spine ports 400 ps, core 300 ps | As the limits give | constraints/ |
| Clock insertion through both levels | at most 650 ps | 164 to 237 ps (SS, r08) | 495 to 630 ps (SS), flat | r18, 89819e4 |
| Clock skew through both levels | at most 120 ps | 73 ps (SS, r08) | 123 ps within an edge (SS), flat: **missed** | r18, 89819e4 |
| Port registers near the mean arrival (DR-14) | within 30 ps | 20.7 ps from each copy's mean, flat; the sign-off clocks check passed (r08) | 10.5 ps from the top's mean, flat | r09, e1dcaa4 |
| SLVT share | at most 35% of cells | 11.5% | 11.2% (11.4% of the whole engine) | r09, e1dcaa4 |
| Utilization | 62% in partitions | 61.7% routed, 58% placed | 69% of the spine rows | r09, r04 |
| Plain channels at the top | at most 12 um | | 10.37 um | r09 |
| Static IR drop at 1.25 x full-dispatch power | 3% per rail, shared 0.6% partition and 1.8% top | VDD met; 0.667% on VSS at a clock leaf buffer between straps (sign-off): **missed** | 2.69% on VDD, 2.56% on VSS, fed at the bumps, worst inside the east partitions (sign-off): **missed**. Sum (0.667 + 2.69)% x 1.25 = 4.20%: **missed** | r17; r18, 89819e4 |
| Scan chains | 28, within 5% of the longest | 4 of 5,124 to 5,125 | 28 of 5,912 to 5,976 (1.1% under) | r09, e1dcaa4 |
| Scan wiring | under 4% of routed signal wiring | 3.70% routed | 3.36% routed | r09, e1dcaa4 |
| Router violations | 0 | 0 | 0 | r08, r09 |
| DRC and LVS (sign-off) | no class of error beyond a stock block's | Both passed | DRC passed in the 792 of 3,960 windows that the deck ran on; LVS: see run r18's record | r17; r18, 89819e4 |
| Global route overflow | none | 47 edges over the 25% reserve, none over all tracks | 722 over the reserve, none over all tracks | r08, e49baac |
| Sustained dispatch | 1000 headers per 1000 cycles | | 1000 (bench, workload run) | bench, 213f09b |
| Hit latency | at most 6 cycles | 5 cycles (bench) | | bench, 213f09b |
| Size | about 46,000 instances a partition and 35,000 at the top, about 310,000 in all | 61,256 after synthesis, 84,990 routed | 97,901 after synthesis, 173,564 routed; 683,504 in all | r04, r07 |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches, both levels together | | make coverage-check, d3ab9e3 |

## Status

Not signed off. Both levels are routed at full size with no router
violation and have GDS, and both have been through a whole sign-off run on
the layouts that commit 89819e4 builds. The partition's run (r17) is OPEN
with IR alone: 0.667% on VSS against its 0.6% share, at a cluster of clock
buffers between M5 straps; every other check passes, timing in every mode
at SS and FF included. The top's run (r18) fails on the items that
`signoff/pending` lists: setup at SS on register paths in the thread
picker and the crossbars (73.4 ps), output hold at FF on 21 feed-through
ports (1.4 ps), 8,784 ports wired to the partitions' pins with no buffer,
and IR (2.69% against 1.8%); lock, size, structure, design, bench,
coverage, equiv, rtl, placement, gatesim, mutants, crossings, grid, power,
macros, parasitics and corners pass, and DRC finds nothing beyond the
stock classes in the windows it ran on. The state of the top run's later
checks is in run r18's record. Flat timing over both levels misses setup
at SS by 85.1 ps on the same register paths, and meets hold at FF. CI
passed on a clean clone of commit cd12c46 in 33 minutes (the commits
after it change only records, the README and the layout picture).

Closed:

- The whole RTL and the 12-run testbench, with dispatch at one header per
  cycle and every review case (DR-01 to DR-15, SR-1 to SR-6) covered by a
  test or run, as `doc/design_review.rst` gives.
- Floorplan, power grid, placement-ordered scan with lockup latches,
  clock trees, routing with a timing ECO stage, GDS at both levels, the
  partition's views, and equivalence of the routed netlists with the RTL.
- Clock insertion (608 ps), skew within an edge (108 ps) and the port
  registers' distance from their level's mean (10.5 ps at the top, 20.7 ps
  in the partitions) through both levels, and every layout figure of the
  project's own script but the IR sum (run r09).
- The project's own scan shift, four-state and BIST netlist checks on the
  routed netlists (run r08).

Open:

- Flat timing of both levels: 6,052 endpoints miss setup at SS by up to
  87 ps, and 12 miss hold at FF by up to 4.4 ps, almost all on input port
  paths. A register's early and late clock arrivals differ by about 18% of
  its insertion at SS (the 5% derates and the Liberty's range of input
  capacitance), and a port budget gets no reconvergence credit, so about
  95 ps of the cycle is lost at SS, and the hold buffers that the same
  spread asks for at FF take twice their delay at SS (run r12). A tree of
  about 350 ps at SS would leave room; margins only trade one corner
  against the other (runs r10, r12).
- The top's IR drop: each net's M8 straps stand 100 um apart, so the
  crossbars and the dispatcher at the spine's ends are fed along 40 to
  50 um of M7 and M6 straps (run r11). The drop with the partitions' own
  power has not been read yet.
- The top's DRC (V4 spacing beside partition edges), the router's rule
  check, and the timing sessions and checks that have not run (run r11).
- The top's levels check: the partition's whole run read a GDS streamed
  with a time stamp. GDS is now streamed without one, and the partition
  needs a whole run on such a GDS.
- Mutants: the top's check catches 27 of 30 and 19 of 20, and the
  partition's 29 of 30 and 19 of 20, with the bench of commit faca641. The
  survivors left are argued to be invisible at the ports in run r11's
  record.
- Partition: setup 3.9 ps short at SS on 23 core input paths, a static
  drop of 1.30% against its 0.6% share at two clock buffers beside a macro,
  and one core input left without its port buffer by setup repair
  (run r08). Its other 24 sign-off checks passed. A branch (run r12) holds
  port nets with their buffers through every repair, moves clock cells off
  strap-free row ends and takes SLVT hold buffers; its flow reports +14.3
  ps of setup at SS and +6.2 ps of hold at FF, and its sign-off checks have
  not run yet.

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
