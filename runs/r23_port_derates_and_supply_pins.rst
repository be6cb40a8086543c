r23: port delays in several-corner sessions, the partition's core input hold, and its supply pins
===============================================================================================

Three builds of both levels on a branch that became commits 2fadd40,
00ce4de and 3da8a8f, each judged by the flow's own reports and by flat
timing (``make flat-timing``), and a trial of the top's IR on the layouts
of run r21.

Port delays in several-corner sessions
--------------------------------------

Sign-off times each corner in a session of its own, and the constraints
there count each port budget from the mean clock arrival as a number. The
flow's repair sessions load SS and FF together, so they count from the
register nearest the mean (``-reference_pin``), whose own clock path takes
the 5% late derate on an input's launch and the early one on an output's
capture. At the timing ECO that asked for hold delay on the bank return
inputs that sign-off does not ask for, and run r21 found those inputs
14.8 ps short at SS behind up to eight hold buffers. In several-corner
sessions each delay now moves back by 5% of the slowest corner's mean
arrival for the late checks and of the fastest corner's for the early
ones. One-corner sessions are unchanged.

The partition's core input hold
-------------------------------

With the bank inputs mended, the worst paths at SS on the top's timing
view were core inputs wired straight to the partitions. The partition
repaired their hold with 50 ps in hand (set in runs r08 and r09 for flat
timing against a reference register), and the top's one-corner report at
FF left them 39 ps of hold to spare while their setup at SS missed by
12.7 ps. The core read address path, for instance, ran through six hold
buffers inside the partition. The margin is now 20 ps, and the partition's
own port delays take the same derate share as the top's.

Moving the margin changed the partition's views, and the top's next
build overflowed all tracks on two global route edges among the return
crossbar's stores (1,986 edges over the reserve). At a region density of
0.45 in place of 0.5 the east region spreads about 320 um along the spine,
and the same build overflowed 801 edges over the reserve and none over all
tracks.

.. code-block:: text

   build                    level  stage   SS WNS   SS TNS   FF hold  overflow  ECO hold buffers
   r19 build B (d68ae12)    part   final    26.06      0.0     9.51       42
   r19 build B (d68ae12)    top    flat    -16.80   -703.8     9.01     1844    11,438
   derate share only        top    flat     -5.87   -251.0     9.51      661    11,034
   derate share only        top    final   -12.68   -741.0    12.01      661
   all three (3da8a8f)      part   final    28.48      0.0     9.18       23
   all three (3da8a8f)      top    final     5.57      0.0     4.47      801    14,093
   all three (3da8a8f)      top    flat      8.76      0.0     6.65      801

Flat timing on the last build passes in every mode at SS and FF, with
clock insertion of 489.6 to 610.2 ps and skew of 108.0 ps within an edge
at SS. Its worst setup path is a core input into a partition register,
and its worst hold path a core input at FF. The build from commit 3da8a8f,
which adds the cut abstract below and reads scene names only in
several-corner sessions, gave the same final DEFs, byte for byte, as the
build before it.

The partition's supply pins and the top's IR
---------------------------------------------

``signoff run signoff/pfe_top.toml --only power,ir`` on the layouts of run
r21 read 686.84 mW and a drop of 2.69% on VDD and 2.56% on VSS, the same
as run r18, with the worst points inside the middle partitions. The
check's current file shows why: the solver draws a hardened block's
current at one point for each of its supply pin shapes, and the abstract
gave each M6 strap as one 286 um shape with two small end pieces. Along a
VDD strap of g_part[4] the current ran to three points, its two ends and
its middle (up to 1.8 mA a segment there, against under 0.2 mA elsewhere
on the strap), and the 676 M6 to M7 joins over the partition carried its
143.7 mA towards them. The partition's rows draw that current all along
the straps.

The check's own solver script, run again on the same database with each
strap also given as 10.8 um pieces, read 1.08% on VDD, with the worst point
among the crossbar's cells at the east end and the partitions at 0.5% to
0.54%. The abstract now cuts the straps into 10.8 um pieces, one pitch of
the top's M7 straps, with the cuts at least 1.4 um clear of those straps at
all three partition columns (``scripts/lef_supply_pieces.py``). The top's
grid joins the cut straps exactly where it joined the whole ones.

The top's whole run
-------------------

A probe of the top's audit session on the layouts of run r21 (one
thread, the SS libraries and parasitics, the func constraints) timed the
search that the audit makes for each port: about 2.7 s for an input
(2.8 s for min and max together, 1.9 s for max alone) and 0 to 0.2 s for
an output. The top has 4,148 inputs and 7,836 outputs, and each audit
traces them twice, so each mode's audit takes about six hours, and the
command's memory estimate for the 338 MB database lets two such sessions
run at once. Audits of four modes therefore need about twelve hours after
the timing sessions, more than the eight hours in which a run here
must end. The checks that need
the audits (clocks, sdc, constrained and exceptions) stay to a whole run
of the top, and the rest run as in run r11.
