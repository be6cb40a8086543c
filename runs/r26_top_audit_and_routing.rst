r26: the top's timing audit measured, its stand-ins, and the top's routing rule check
=====================================================================================

All parts of this run read the layouts of commit 3da8a8f (the top's final
DEF sha256 59c91124..., the partition's bbe392b9...), which runs r23 to
r25 judged. The sign-off command is version 1.6d, the same as in run r25.

Why the top's whole run has no verdict
--------------------------------------

The command's clocks, sdc, constrained and exceptions checks wait on its
timing audit: one session a mode, which searches for the paths from each
port alone, once with the path exceptions held back and once with them
read. A probe session of the same kind (the top's final database, SS
libraries and parasitics, the func constraints, one thread) timed those
searches and counted what the timer holds after a full update:

.. code-block:: text

   level        path arrivals  tags     clock infos  search from one input
   pfe_top      18,099,319     195,708  89,561       3.4 to 5.3 s (9 inputs)
   pfe_cluster   2,609,636      84,536  41,016       0.45 to 0.51 s (10 inputs)

Each search asks for min and max paths, as the audit does. Run r23's
probe read 2.7 s at the top; this one ran beside other runs.

A search takes about as long from a core input, which meets one partition
pin, as from a header input, which fans out through the dispatcher, and
the ratio of the two levels' times follows that of their path arrivals;
searches towards an output take 0 to 0.03 s. The clock infos number about
two for every register, as the timer keeps the clock path of each
launching register for its pessimism removal in on-chip variation. At the
top's 4,148 inputs, searched twice at 2.7 s or more, each mode's audit
takes six hours or more, and four modes, two at a time by the command's
memory estimate, twelve or more: more than the eight hours that a run may take
here.

Where the top's arrivals sit was read from a sample of every 25th pin
(26,008 pins, ``report_tag_arrivals`` on each, in a session of the same
kind):

.. code-block:: text

   return crossbar, allocation and output logic   45.5%
   return crossbar, bank stores                   21.1%
   request crossbar                               16.4%
   top-level buffers and other cells               8.1%
   dispatcher                                      6.4%
   control, TAP and BIST                           1.3%
   partition ports and stages                      1.0%

Two thirds are in the return crossbar. Its outputs choose among many
store entries, each launched by a register of its own, which would keep
many arrivals apart at each output; that is a reading of its structure,
not a measurement. A shorter audit at the top would have to come from
there. Nothing was changed.

So the four checks are now open under ``tool:`` rows in
``signoff/pending``, and what stands in is named there:

- The command's early run on the routed top (``signoff run
  signoff/pfe_top.toml --early build/pfe_top/final/pfe_top.def``), which
  groups the bits of a bus that the constraints treat alike, ideal clocks
  and no parasitics:

  .. code-block:: text

     PASS  lock         2 of 2 items passed, 0 s
     PASS  placement    2 of 2 items passed, 64 s
     PASS  exceptions   3 of 3 items passed, 941 s
     PASS  constrained  33 of 33 items passed, 946 s
             note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
     PASS  sdc          40 of 40 items passed, 962 s
     figures: timed_endpoints=4.0611e+05 exceptions=15 excepted_endpoints=8443 max_delays_ns=24.667

- ``make flat-timing`` (commit 689d149) now also takes the largest clock
  pin slew over every register of both levels against the 60 ps that
  sign-off holds at the typical corner, and requires ``check_setup`` to
  be clean. All eight mode and corner sessions pass, with slack as in run
  r23 (+8.76 ps setup at SS, +6.65 ps hold at FF):

  .. code-block:: text

     flat timing: func SS clock pin slew at most 59.86 ps (g_part_0_u_cluster/u_mbist.mem_wdata[197]$_DFF_P_/CLK), 167756 pins, limit 60 ps
     flat timing: func SS check_setup: 1 warnings, 2 inputs bounded by set_max_delay alone
     flat timing: func FF clock pin slew at most 44.20 ps (g_part_0_u_cluster/g_core[0].u_port.core_rd_rdata[89]$_DFF_P_/CLK), 167756 pins, limit 60 ps
     flat timing: 8 passed, 0 listed as pending, 0 failed

  The one warning is the two reset inputs without an input delay, which
  set_max_delay bounds. The slew at SS is 0.14 ps under the typical
  corner's bar; sign-off reads it at TT, where it is smaller: the
  partition's whole run r24 read at most 48.8 ps there over its own
  registers.

The SLVT share
--------------

The whole engine's SLVT share (18.8%, run r25) was counted again stage by
stage from the layouts' DEFs, without taps, fill and decaps:

.. code-block:: text

   stage              partition cells  SLVT          top cells  SLVT
   floorplan           61,106           1,007  1.6%    98,653    4,061  4.1%
   global placement    66,665           7,334 11.0%   116,259    6,681  5.7%
   placement repair    68,663           6,625  9.6%   121,995   11,027  9.0%
   clock tree          75,148          13,574 18.1%   145,575   15,015 10.3%
   global route        76,656          15,229 19.9%   157,108   17,993 11.5%
   timing ECO          78,504          17,077 21.8%   171,201   17,990 10.5%

Most of it is the partition's, added in the clock tree stage's repair and
after; six copies of 21.8% and the top's 10.5% make 18.8%. This was not
looked into further.

The top's routing rule check
----------------------------

``signoff run signoff/pfe_top.toml -j 2 --only routing`` on the same
layouts, started before the other parts of this run, passes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 16219 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=2.3279e+06

   inside            0 signal nets have a wire or pin wholly outside the die
   opens             0 of 183645 signal nets open
   rules             0 violations
   shorts            0 shorts
   top_layer         0 nets above M7
   top_supply_layer  0 nets above M9

The check works in strips, one at a time, and each strip starts a session
that reads the whole database again (687,965 instances, 516,764 of them
decap, filler and tap cells): 8 to 11 minutes a strip, 13 strips a pass,
4.5 hours in all. Its first pass at 17 um tiles and its second at
21.3 um found these markers a strip, west to east:

.. code-block:: text

   17 um tiles     75 19  4 12  0  3  1 52 76 15 17 47 34   355   (as in run r25)
   21.3 um tiles   14 11  5  0  0  0  5 16  9 11 28 46 20   165

and it reports none (rules: 0 violations); the command leaves out the
false markers that a tile's edge makes. Each of the 520 lies within
0.06 um of its own pass's tile edge or of a line 2 um inside one, and no
marker of the second pass overlaps one of the first. The flow's router
reports no violation on this layout either (run r23).

The port buffer row
-------------------

The command is unchanged since run r25 (version 1.6d, the same
installation), in which the port buffer rule was tried again and failed as
before on the same netlists, so it was not run again; ``make
check-port-buffers`` still stands in.
