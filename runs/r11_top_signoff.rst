r11: the top's sign-off in parts, and the partitions' scan inputs held
=======================================================================

The layouts are those of run r09. No flow, constraint or RTL file changed
between commit e1dcaa4 and commit faca641, and every run below read the
same final DEF (sha256 792c3ce2...), netlists and GDS files, from one
build.

The whole run
-------------

``signoff run signoff/pfe_top.toml -j 8 --record`` started at commit
fba8e87 with ``patience = 4``. It was
stopped after 1 hour 53 minutes, when it had passed lock, size, design,
structure, bench, coverage, gatesim, mutants and placement, and held
equiv and rtl open under their ``tool:`` rows:

.. code-block:: text

   PASS  size         2 of 2 items passed, 233 s
   PASS  structure    7 of 7 items passed, 278 s
   PASS  bench        17 of 17 items passed, 880 s
   PASS  coverage     3 of 3 items passed, 989 s
   OPEN  equiv        5 of 6 items passed, 1285 s
   PASS  gatesim      24 of 24 items passed, 2708 s
   PASS  mutants      2 of 2 items passed, 2850 s
   OPEN  rtl          4 of 6 items passed, 4606 s
   PASS  placement    4 of 4 items passed, 5667 s

No timing session had started by then. The command lets one step at a
time work on the flat database (1.05 GB here): it reckons 60 bytes of its
own memory and 22 bytes for each OpenROAD run per byte of the database,
against 80% of the machine's 47 GB, so every such step waits for the one
before. Extraction of the three corners, the router's rule check, the
grid, power and IR each took the database in turn, and the twelve timing
sessions (about 20 minutes each in run r09) wait behind them. The router's
rule check alone works in strips of 2.5 million shapes; its first strip
took 9 minutes and 12 GB and found 101 markers (57 end-of-line keep-out,
21 metal spacing, 11 corner spacing, 11 end-of-line spacing, 1 width, on
M1 to M4 at the west end), and every strip is then checked again at two
more tile sizes to sort the true markers from the tile-edge ones. The
flow's router reports no violation on the same layout. With 792 windows
of the DRC deck beside it on 8 cores, the whole run needs well over eight
hours on this machine, so it was stopped and the layout checks were run
on their own.

The layout checks
-----------------

``signoff run signoff/pfe_top.toml -j 12 --only
power,ir,drc,lvs,grid,macros`` at commit faca641:

.. code-block:: text

   PASS  grid     7 of 7 items passed, 2107 s
   PASS  macros   7 of 7 items passed, 3083 s
   PASS  power    5 of 5 items passed, 4383 s
           note: the power of pfe_cluster is only what Liberty and power.macro_mw state
   PASS  lvs      7 of 7 items passed, 5068 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   FAIL  ir       0 of 2 items passed, 7332 s
           fail drop/VDD: 5.9423 % (at most 1.8), 41.6 mV at hold44003 (879.741, 217.89)
           fail drop/VSS: 6.2671 % (at most 1.8), 43.9 mV at output25340 (879.741, 203.04)
   FAIL  drc      3 of 4 items passed, 8353 s
           fail rule/V4.S.1-2-3: 39 of 'Min. spacing between V4 : 33nm' at (635.29, 300.28) ...
           note: the deck ran on 792 of the die's 3960 windows
   figures: power_mw=95.537

The top's own power is 95.5 mW on the workload run, without the
partitions. The drop lies at both ends of the spine, where the
dispatcher and the crossbars sit. On VDD the worst point in each 50 um
of x is 36 mV at the west edge, 24 mV from 50 um, 6 to 12 mV from 100 to
600 um, and 20 to 42 mV from 600 um to the east edge. Each net's M9 straps stand
100 um apart in x and its M8 straps 100 um apart in y (VDD at y = 76,
176, 276 and 376 um), so with ideal supplies on the whole M9 straps the
current of the crossbars' rows still comes 40 to 50 um along M7 and M6
straps. M8 straps much closer together than the bumps are the first fix
to try.

The 39 V4 spacing markers lie in two groups, at x = 783 to 789 um across
y = 220 to 225 um, and at x = 632 to 635 um along y = 300.28 um, both
beside a partition's edge. The first group repeats at the rail pitch
(0.54 um), so it is the grid's via stacks from the rails to the M5
straps, standing 33 nm or less apart where two arrays meet. The deck ran
on a fifth of the die's windows, drawn with more wiring first, so other
windows may hold more. The 463,684 markers of the 15 rules that stock
blocks break too are not judged.

The project's layout figures with this run's drop and the partition's of
run r08: ``(1.30 + 6.27)% x 1.25 = 9.45%`` against 3%, a miss. Every
other figure passes as in run r09.

The partitions' power
---------------------

The command counts a hardened block at its own whole run's power only
when the block's GDS is the file that run read. The flow streamed the GDS
with the time of writing, so the partition's GDS of this build (sha256
1d2af897...) was not the one that run r08 read (6344418d...), although
its DEF is the same, and the power check above counted each partition at
its Liberty's power, which is none. Commit 79fe99d gives the top the
partition's 98.8 mW of run r08 under ``power.macro_mw``, and commit
bc7013a streams GDS without time stamps (two streams of one database now
give the same file). ``--only power,ir`` at commit 79fe99d:

The run was killed for memory while the layout checks ran beside it, and
a second one was started once they had ended; it had not reported when
this record was written. The partitions' current can only add to the
drop above.

Equivalence with the partitions' scan inputs held
--------------------------------------------------

At commit fba8e87 the equivalence and RTL checks failed on the 24
partition scan inputs, as in run r09. The ``hold`` of ``[[inserted]]``
takes instance pins as well as ports, so commit 6406788 holds the
partitions' ``scan_in`` pins and the top's ``scan_in`` ports at 0 beside
``scan_en``. They act only with the scan enable high, and the project's
scan shift check covers them. ``--only equiv,rtl`` at that commit:

.. code-block:: text

   PASS  equiv   6 of 6 items passed, 437 s
           note: compared only with scan_en = 0, scan_in* = 0, g_part*.u_cluster/scan_in* = 0
   PASS  rtl     6 of 6 items passed, 520 s

The 20 classifier field mask registers that run r09 left undecided are
decided there too, and the three ``tool:`` rows left the pending list.
The early sign-off of the placed top (constraints and taps, as CI runs
it) passed with the new entry at commit faca641.

Mutants
-------

The whole run, with the bench of commit fba8e87, caught 27 of 30 and 17
of 20, as CI did at commit 9902c0b. The bench of commit faca641 adds three
directed sequences: template lines whose slots an ignored edit notice
held are still fetched, a BIST request from the TAP during the first clk
reset is not carried past it, and a read between two queued writes of one
word returns the newer bytes. With it, ``--only mutants`` runs catch 27 of
30 and 19 of 20 at the top, and 29 of 30 and 19 of 20 in the partition,
where the check set aside one more that acts only through a clock gate's
test pin. The
bench's 12 runs take about 9% longer. The survivors left:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - ``pfe_tracker_thread.sv:93``, generation bit 4 stuck at 1, and
       ``pfe_tracker_bank.sv:166``, a return lookup term stuck at 1
     - Both matter only when a line that is not the slot's live request
       returns with the slot's generation, which needs two fetches of one
       slot out at once; the stale flag and the expander's grant compare
       prevent that. Reasoned, not proved.
   * - ``pfe_spine_port.sv:125``, one bit of the inbound reset hold
     - The reset synchronizer gives every port at least two cycles of
       reset, however short the pulse at the pin
   * - ``pfe_edit_aligner.sv:340``, ``past_first`` not cleared on cancel
     - It is read only while the aligner runs, which it enters through the
       address step that sets it again
   * - Partition: ``pfe_expander.sv:801``, the class register loaded on
       every valid
     - It is read only when a dispatch waits behind a configuration
       access; after a one-cycle wait it holds the right class, and the
       top allows one template access at a time
   * - Partition: ``pfe_sram.sv:32``, the buffer RAM enabled on idle cycles
     - The RAM only reads more often while idle, and the read port samples
       its output only after a read of its own: power alone

Two of the new checks depend on the run's timing or start state: the TAP
check catches its mutant from the all-ones start and passes from zeros,
and the queued-write check missed core 0 in the last sweep. A possible
design fault seen on the way, not tested: the stale flag clears on the
first returning old line, so two old requests of one slot out at once
would let a release be reported with a line still in flight.

Top views
---------

``make views-top`` wrote the top's TT Liberty view from the same final
database as its SS and FF views and its LEF, one corner to a timing
session as for the partition.
