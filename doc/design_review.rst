Bingley-PFE design review
=========================

The plan had two reviews, each working concrete cases through it. The first
gave DR-01 to DR-15 and the second SR-1 to SR-6. Every finding was held, and the
plan in the specification carries the fix given here. A run marked pending
has not been made yet.

Bench runs are named by their test plusarg (for example ``test=edits``) and
run in turn by ``make bench-run``. The reference model's self-checks run with
``make model-test``, its queue simulation with ``make model-queues``, and the
Murphi models in ``formal/`` with ``make model``. The models' counterexamples
are written up in ``tests/cases/model_*.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With one FIFO per input, the request crossbar saturates at 0.50 per
       bank and the return crossbar at 0.67 per partition, the planned loads,
       so queues grow until credits run out.
     - Serious
     - Per-destination queues on both sides with separable allocators, and
       credits derived for that structure.
     - Queue simulation (FIFO against per-destination queues),
       ``test=workload``
   * - DR-02
     - An edit at offset 40 with delta +5 parks half-lines in the credited
       return buffer while their partners wait in the bank stores, so no
       credit comes back.
     - Serious
     - Shifted lines go to the aligner's own staging store, outside the
       credit loop, one edit per partition at a time.
     - ``test=edits``, slot protocol model (deadlock check)
   * - DR-03
     - Packets on 256-byte boundaries with lines 0 to 3 load banks 0 to 3 at
       1.0 and leave banks 4 to 7 idle.
     - Serious
     - The bank index is an XOR of address groups (widened by SR-4).
     - Queue simulation (256-byte aligned handles), reference model
       self-check
   * - DR-04
     - A read looks up slot 3 in the cycle its line is consumed, joins the
       wait list after the wake-up and is never answered.
     - Serious
     - The line being consumed is compared with the lookup and forwarded.
     - Pipeline model (``NO_FORWARD``), ``test=misses``
   * - DR-05
     - After a release, slot 5 of the previous packet stays valid and the
       next packet on the thread reads its bytes.
     - Serious
     - Release empties every slot, clears the edit record and cancels the
       edit, and no fetch follows a release.
     - Slot protocol model (``RELEASE_KEEPS_LINES``), ``test=workload``
   * - DR-06
     - A clk reset with 6 of 8 bank credits out lets the old lines land in
       fresh return stores and match new requests.
     - Serious
     - A quiet window of ``QUIET_CYCLES`` (16) after the reset discards
       returns, grants nothing and holds ready low.
     - ``test=reset_clk``
   * - DR-07
     - Partition chains ending in a falling-edge lockup latch reach
       ``scan_out`` 0.1 to 0.75 ns late against the 2 ns budget.
     - Serious
     - Lockup latches only between domains or levels, and a rising-edge flop
       last before every ``scan_out``.
     - Scan stitch and shift timing runs (pending), shift simulation on the
       netlist (pending)
   * - DR-08
     - An AHB BIST start during traffic overwrites buffers and templates that
       the tracker still trusts.
     - Serious
     - A start is accepted only while the engine is idle, otherwise refused
       with a status bit. After BIST every slot is empty and every template
       invalid.
     - ``test=bist``, ``test=bist_fault``
   * - DR-09
     - Four returned lines take four write cycles of the buffer, so a hit
       presented in the first is answered after 10 cycles.
     - Serious
     - Reads win the buffer, lines wait in a two-entry write queue with
       forwarding, and ready drops for at most one cycle in a row.
     - Pipeline model (``WRITE_PRIORITY``, ``NO_QUEUE_FORWARD``),
       ``test=workload``
   * - DR-10
     - Six buffers in a 220 um partition leave 6.8 um pin channels, too
       narrow for the registers and hold buffers of two cores.
     - Serious
     - Port registers along the outer edge, buffer pairs facing 15 um
       channels, partitions of about 245 x 118 um.
     - Run r27 (commit 1d38c00's RTL): the partition's global route has
       23 edges over the 25% reserve and none over all tracks, and routes
       with no violation (runs r04 and r19 read 36 and 42 edges); its
       whole sign-off run passes routing, DRC and LVS
   * - DR-11
     - The 2,500 bank pins take 85% of the M4 and M6 tracks of an 80 um
       spine end.
     - Serious
     - The wider die gives a spine of about 136 um, where the pins take about
       half the tracks.
     - Run r06: the 2,496 east pins sit on M4 and M6 clear of the M6
       straps, and the top routes with no violation; so it does again in
       run r27 (commit 1e42e38), with 1,604 gcell edges over the 25%
       reserve, all at the crossbars' east end, and none over all tracks
       (801 in run r23, 1,844 in run r19)
   * - DR-12
     - Sizing at 62% on plain flops reaches about 66% after the scan swap and
       hold buffers.
     - Minor
     - Size on the scan-swapped area plus about 15%, and confirm on the
       placed design.
     - Run r27 (commit 1e42e38): 58.6% placed (``make check-floorplan``)
       and 61% routed (run r04 read 58% and 61%); the floorplan check in CI
       holds the placed utilization
   * - DR-13
     - When only one partition has free threads it is sent one header per
       cycle, four lines per cycle into a one-line request port.
     - Minor
     - Per-partition dispatch credits returned when the expander has room.
     - Reference model self-check (picker), ``test=workload``
   * - DR-14
     - Port registers must sit within 30 ps of their level's mean clock
       arrival, far inside the 120 ps skew budget.
     - Minor
     - The clock plan states the 30 ps bound as well.
     - Run r09: met. In flat timing of both routed levels, every mode at
       SS and FF, the top's port registers lie within 10.5 ps of the top's
       mean arrival and each partition copy's within 20.7 ps of the copy's
       mean (``make flat-timing``, judged by ``make
       check-layout-figures``). Run r07 had read the bank port registers
       81 ps from the mean on the layout of commit 2ee630c. Run r27 (commit
       1e42e38): the top's port registers lie within 22.8 ps of the top's
       mean and each copy's within 15.8 ps, in flat timing of every mode at
       SS and FF
   * - DR-15
     - M/D/1 gives a mean queue, not the chance of exceeding a depth.
     - Minor
     - Depths come from a cycle-level simulation of the crossbar queues.
     - Queue simulation
   * - SR-1
     - A release during a shifted edit lets the aligner write the old
       packet's lines into the thread, or leaves it waiting for lines that
       were dropped.
     - Serious
     - Release cancels the edit. Lines still in flight to the aligner are
       discarded as they return, and the release is reported only when none
       is in flight and the aligner holds nothing of the thread.
     - Slot protocol model (``RELEASE_KEEPS_EDIT``), ``test=edits``
   * - SR-2
     - A removal of 40 bytes at offset 14 needs three memory lines for window
       line 0 and ten in all, more than two sources per line and a
       nine-line store allow. A removal of 32 at 14 needs two for line 0.
     - Serious
     - Each window line takes up to three sources (the identity line and one
       or two shifted lines). The staging store holds ten lines, reserved
       before each fetch.
     - Reference model self-check, ``test=edits``
   * - SR-3
     - A second edit on a thread loses the first one's shift. After two
       insertions of 4 bytes at offset 12, byte 100 must be memory byte 92.
     - Serious
     - One edit record (B, Z, S) per thread, composed by the rule of the
       interface document. A notice at another offset is ignored.
     - Reference model self-check, ``test=edits``
   * - SR-4
     - With bank = bits [2:0] XOR [5:3], packets 2 KB apart have equal bits
       [5:0] and their templates reach only four banks.
     - Serious
     - The bank is the XOR of all eight 3-bit groups of the line address.
     - Reference model self-check, queue simulation (2 KB aligned handles),
       ``test=aligned_2k``
   * - SR-5
     - A waiting read whose line has arrived never gets the output cycle
       while other threads of its core hit every cycle.
     - Serious
     - When a waiting read's line arrives, ready drops for one cycle (never
       two in a row) and the read takes the port register.
     - Pipeline model (``NO_MISS_SLOT``), ``test=misses``
   * - SR-6
     - Two squashes of a slot while one fetch is in flight bring a 1-bit
       generation back to the old value, and the stale line is accepted.
     - Serious
     - The generation moves at most once per request in flight and sets a
       stale flag. A fetch of a stale slot waits until the old line returns.
     - Slot protocol model (``GEN_BUMP_EVERY_SQUASH``), ``test=edits``
