r09: flat timing read anew and the top's whole sign-off
========================================================

The layouts are those of run r08. The partition's final DEF is unchanged
(sha256 b7c9ba70...), and the top's database before the final stage is
the same to the byte as in the clean build of run r08 (``12_eco.def``,
sha256 bd42290f...). Since commit ee914c8 the final stage names each port's
net after its port: hold repair at the top's partition scan outputs had
given 14 ports new nets and left the old nets, still named after the
ports, on the partitions' side. A reader that joins pins and nets by name
found those scan outputs driven twice, and the flat parasitics summed two
nets under one name.
A clean build of commit 9902c0b in CI gives the same final DEFs at both
levels, byte for byte.

Flat timing
-----------

``make flat-timing`` on the routed levels, every mode at SS and FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at FF
     - clk insertion at SS
     - Skew within an edge at SS
   * - func, capture, mbist
     - -86.8 ps
     - -4.4 ps
     - 485 to 608 ps
     - 108.2 ps
   * - shift
     - +1617 ps
     - -4.4 ps
     - 485 to 608 ps
     - 108.1 ps

The check now also writes each mode and corner's port registers against
their level's mean arrival (DR-14): the top's lie within 10.5 ps of the
top's mean, and each partition copy's within 20.7 ps of the copy's mean.
Run r07 had read the bank port registers 81 ps from the mean on an older
layout; they are not the cause of the misses. The skew was formerly taken
from the earliest rising to the latest falling arrival (122.6 ps); within
one edge it is 108.2 ps.

The setup misses at SS are 6,052 endpoints. Of these, 5,983 lie on input
port paths: the return crossbar's port registers (2,176, down to
-74.7 ps), the partitions' core input registers (3,554, down to -75.0 ps)
and the dispatcher's picker and parser (253, down to -86.8 ps, 227 of them
from ``hdr_valid``). The other 69 run from the return stores' choice
registers to the return crossbar's output registers (down to -16.2 ps).
A core input path shows the cause of the first kind:

.. code-block:: text

   577.4   clock network delay of the reference register (late)
   300.0   input external delay
   ...     two hold buffers, the port buffer, three gates, three hold buffers
   1162.0  data arrival time
   1140.8  capturing register's clock (early), less 20 uncertainty and 34 setup
   -75.0   slack

Each port budget counts from the register nearest the mean clock arrival
(530 ps at SS). The 5% derates make that register's clock 48 ps late and
the capturing register's 46 ps early, and the timer gives no credit for
the trunk that both share, so about 100 ps of each path's cycle is lost
at SS and about 70 ps of hold margin is needed at FF. The hold buffers
take twice their FF delay at SS. A bank input path with a 365 ps budget
has about 157 ps for its wire and buffers at SS while needing about 75 ps
at FF, which a buffer chain cannot give at a delay ratio of 2.2 between
the corners. Margins cannot close these paths (run r10 trades 30 ps of
setup for the last 4.4 ps of hold). A shorter tree or a budget that
counts from the capturing register's own clock would.

Layout figures
--------------

``make check-layout-figures``:

.. code-block:: text

   pass SLVT share: 74235 of 648597 cells of the whole engine, 11.4% (at most 35%)
   report utilization: 61.7% of a 286.4 x 138.2 um core (target 62%, not judged here)
   pass plain channels: 10.37, 10.37, 10.37, 10.37 um between the partitions of each row
   pass scan chain balance: 28 chains of 5912 to 5976 flops, shortest 1.1% under the longest
   pass scan wiring share, partition: 25835 um of 697972 um of signal wiring (routed), 3.70%
   pass scan wiring share, top: 69584 um of 2068693 um of signal wiring (routed), 3.36%
   pass clock insertion: 607.8 ps at most, in capture at SS (at most 650 ps, over 8 flat runs)
   pass clock skew: 108.2 ps at most, in capture at SS (at most 120 ps)
   pass port registers, top: -10.4 ps from the mean of top
   pass port registers, partition: +20.6 ps from the mean of g_part_0_u_cluster

The IR sum waits for the top's sign-off report, which was not complete
at the time of this record.

The top's whole sign-off
------------------------

``signoff run signoff/pfe_top.toml -j 8 --record`` at commit e1dcaa4,
started at 20:09 with ``patience = 4``. Its timing sessions run one at a
time (the first took 21 minutes), and the checks that need them wait, so
the run was not complete when this record was written:

.. code-block:: text

   PASS  lock, size, structure (181 unread inputs, 49 latches listed), design,
         bench (17 of 17), coverage, placement, gatesim (24 of 24),
         mutants (26 of 30 and 14 of 20, the bars are 85% and 70%)
   FAIL  equiv  fail macros: 24 of 3756 macro inputs differ from the
                synthesised netlist: g_part[5].u_cluster/scan_in[0] ...
   FAIL  rtl    error registers: 20 of 44723 registers' next states are
                undecided, with differences elsewhere:
                u_dispatcher.u_classifier.field_mask_lo[11] ...
                fail macros: 24 of 3756 macro inputs differ from the RTL

Five of its twelve timing sessions had ended, each after about 20
minutes (slack from ``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup slack
     - Worst hold slack
   * - func and capture at SS
     - -97.7 ps, 3,891 endpoints (``hdr_valid`` into the thread picker)
     - +22.1 ps
   * - capture at TT
     - +24.3 ps
     - +12.1 ps
   * - capture at FF
     - +78.0 ps
     - -2.5 ps, one endpoint (``bank_ret_data[854]``)
   * - shift at FF
     - +1781 ps
     - -2.5 ps, the same endpoint

The setup misses at SS lie where flat timing puts them: 2,168 at the bank
return port registers, 1,340 at the partitions' core input pins, 381 in
the dispatcher and 2 at the return crossbar's output registers.

The RTL wires each partition's four scan inputs straight to ``scan_in``
ports, and the scan stitch feeds them from the top's stepping flops and
lockup latches. The configuration can list only ports of the final
netlist under ``[[inserted]]`` (a pattern naming the partitions' pins
stopped both checks with an error), so the 24 pins stay a ``tool:`` row
in ``signoff/pending``. ``make equiv-final-top`` stands in: it joins those
pins back to the ``scan_in`` ports, as the synthesized netlist has them,
and proves the routed top equal to the RTL (CI, commit 9902c0b). The 20
undecided registers are proved there too.

Mutants
-------

The bench of commit 9902c0b adds checks for four of the run's ten top
survivors (the rule read-back in the ahb run, and a released thread's
waiting edit notice, an edit beside a held thread and ready under hits
alone in the edits run). The top's mutant check then catches 27 of 30 and
17 of 20 (CI). Left:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is not caught
   * - ``pfe_tracker_thread.sv:93``, generation bit 4 stuck at 1
     - The generation matters only when a slot is fetched again while an
       older line for it is out, which the stale flag prevents; otherwise
       both lines are the same memory line. Reasoned, not proved.
   * - ``pfe_tracker_bank.sv:166``, a return lookup term stuck at 1
     - Not tried yet
   * - ``pfe_spine_port.sv:125``, one bit of the inbound reset hold
     - The reset synchronizer and the column shift give every port at
       least two cycles of reset, so the shortened hold changes nothing
   * - ``pfe_edit_aligner.sv:340``, ``past_first`` not cleared on cancel
     - The address state always sets it before the run state reads it
   * - ``pfe_expander.sv:702``, a stage wait term inverted
     - Four directed sequences with cores reading ahead of the template
       did not show it
   * - ``pfe_sync.sv:18``, reset value of one stage of the TAP start
       synchronizer
     - At most it delays a TAP start by about 40 ns. A check that a start
       asked for during a clk reset is dropped catches the mutant with both
       stages inverted, not this one

The partition's three survivors of run r08 (a same-word write queue
match, a buffer RAM enable held high, and the expander's class register)
were not tried again; the second changes only power.

Two whole runs were stopped before this one, and each found a fault of the
project's: the first at the structure check (the 14 doubly named scan
output nets, and 181 unread inputs not yet listed with their reasons,
commits ee914c8 and dcbcf22), the second when every timing session stopped
at the SDC's second input delay on ``scan_in[27]``, which the sign-off
timer refuses where the first counts from a reference register (commit
e1dcaa4). The project's own flat timing had shown that line only as a
warning.
