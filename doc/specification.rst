Bingley-PFE specification
=========================

Bingley-PFE is the packet prefetch engine of one quadrant of a router NPU.
The quadrant has 36 cores with eight threads each and takes 1.19 Gpps of
64-byte packets. For every packet the engine reads the first 64 bytes of the
header, parses it, picks a template class and a free thread, and fetches the
lines that the class names from packet memory into the core's local buffer
before the core asks for them. A core then reads its packet's first 256
bytes in a few cycles instead of a memory round trip, and tells the engine
when it inserts or removes bytes so that later reads see the edited packet.

The engine takes one header per cycle at 1.5 GHz. This is the packet rate
with a quarter spare for recirculation (1.19 x 1.25 = 1.49 G headers per
second). It is built in ASAP7 as six identical hardened partitions
(``pfe_cluster``, one per six-core cluster, planned at about 46,000
instances each) under a top level (``pfe_top``, about 35,000 instances of its
own), about 310,000 instances in all with 42 SRAM macros. Production test has scan with lockup
latches, memory BIST on every macro and an IEEE 1149.1 TAP.

This document is the plan of the design. What the ports and registers do is
specified in the Bingley-PFE interface document, which you should read
first. Parameters are given by their ``pfe_pkg`` names with the planned
values. Figures that rest on the abstract SRAM model are estimates.

The engine serves ``THREADS`` threads of each core, which you can set from 3
to 8. The plan was 8, but the first partition synthesis gave 74,840 cells at
8 and 57,325 at 3 against the planned 46,000, so ``THREADS`` is 3. The tracker
state, edit records and thread bookkeeping shrink with it, while the local
buffers keep their 64 words (24 in use) and the dispatch rate is unchanged.
Threads at or above ``THREADS`` do not exist at the ports.

Data flow
---------

A header passes through the top's dispatcher, which sends a dispatch message
to the chosen partition. The partition expands the class's template into line
requests, which the top's request crossbar sorts onto the eight bank ports.
Packet memory returns each line on its bank port, and the return crossbar
carries it back to the partition, which writes it into the core's local
buffer. The core reads the buffer through its read port.

::

   hdr_ --> dispatcher --dsp_--> expander --> tracker --req_--> request   --> bank_req_
                                    ^            |               crossbar
                                    |            v
   core_ed_ --> edit unit ----> aligner <--ret_-- return   <-- bank_ret_
                                    |             crossbar
                                    v
   core_rd_ <-- read port <-- local buffer <-- write queue

The top also holds the AHB-Lite slave with the configuration registers, the
TAP and the BIST sequencer. The sections below follow the data through the
design. Where the RTL's exact stage contents and arbitration are settled, they
are added to the section of their unit.

Dispatcher
~~~~~~~~~~

The dispatcher sits at the west end of the spine, next to the header pins.
The header register takes ``hdr_data``, ``hdr_handle`` and ``hdr_length``
within 30 um of the pins. The parser then finds the L2, L3 and L4 offsets and
builds the 40-bit classification key as the interface document describes.
The classifier compares the key with the 64 ternary rules written over AHB,
and the lowest matching rule gives the class (class 0 when none matches).
A rule's class is written a cycle after its other fields, because the class
is read a stage after the match, so each header takes match and class from
one table.

The thread picker rotates over the six partitions, skipping a partition that
has no free thread or no dispatch credit, then over the partition's six cores,
and takes the lowest free thread of the chosen core. A picked thread is masked
from the following picks until its busy bit is written, so two headers never
get one thread. Each partition holds ``DSP_CREDITS`` (6) dispatch credits at
the top and returns one when its expander has room for another header. This
keeps one partition from being sent every header when it alone has free
threads. The dispatch message (core, thread, handle, length, class and the
three offsets, 75 bits) travels east with one register stage per partition
column.

``hdr_ready`` is high while dispatch is enabled, a free thread sits in a
partition that holds a dispatch credit, BIST is not running and the clk
domain is out of reset and out of its quiet window. At the planned load of
four-line templates this gives one header per cycle while threads are free.

Request crossbar
~~~~~~~~~~~~~~~~

Each partition sends at most one line request per cycle, and only with a
request credit for the line's bank. The top sorts each partition's requests
into one queue per bank (``VOQ_DEPTH`` entries each), so that a request to a
busy bank never holds up a request to an idle one. Each cycle a separable
allocator, round-robin at both stages, grants at most one request per
partition and one per bank. A grant also needs a credit of its bank, which
stands for a free entry in that bank's return store. The grants and each
partition's offered entry are registered beside the allocator (the issue
register), since the bank pins lie far from it, and the cycle after, the
granted request goes out on ``bank_req_`` from the bank port register with
the tag ``{partition, request tag}``. The partition gets its request credit
back at the grant.

The bank of a line address is the XOR of all eight 3-bit groups of the 24-bit
address. With an index of line bits [2:0] XOR [5:3] only, packets that start
2 KB apart have equal bits [5:0], so the four lines of their templates only
ever reach banks 0 to 3. XOR of every group spreads packets on any
power-of-two boundary over all eight banks.

Return crossbar
~~~~~~~~~~~~~~~

Each bank has a return store as deep as its credit count (``BANK_CREDITS``),
so a granted request always has a place for its line and memory needs no
ready. The store keeps one queue of entries per destination partition. Each
cycle a second separable allocator moves at most one line out of each bank's
store and one line into each partition's return port, against a credit for the
partition's return buffer (``RET_CREDITS``). The partition returns that credit
when it consumes the line. Returns travel west with one register stage per
partition column.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave runs on ``hclk`` and turns each transfer into a request and
acknowledge handshake into clk. Every configuration and status register sits
in clk. Template writes are broadcast to the six partitions over ``cfg_``, and
a template read goes to the partition that ``TMPL_SEL`` names. The top has one
template access outstanding at a time. The register map is in the interface
document.

TAP and BIST sequencer
~~~~~~~~~~~~~~~~~~~~~~

The TAP runs on ``tck`` with a 4-bit instruction register and the
instructions BYPASS, IDCODE, SCAN_MODE, MBIST_CTRL and MBIST_STATUS.
SCAN_MODE drives ``test_mode``. MBIST_CTRL sends a start request into clk,
and MBIST_STATUS captures the sequencer's status and the 42 per-macro results
(298 bits).

The BIST sequencer runs in clk. It accepts a start from the TAP or from AHB
only while the engine is idle (dispatch disabled, every credit home, no read,
line or edit outstanding), and otherwise sets the refused flag. When it
accepts, it broadcasts ``bist_start`` to the six partitions, waits for every
``bist_done``, and collects each macro's fail flag and first failing address.
After a run every thread is empty and every template is invalid until it is
written again.

Template expander
~~~~~~~~~~~~~~~~~

On a dispatch the expander reads the template memory at the class. The word
holds eight ranges of 32 bits, each a base (window start, ``l2``, ``l3`` or
``l4``), a signed start and a length. The expander turns the enabled ranges
into the set of window lines that they touch and queues those lines as
requests, in slot order. A template of an invalid class fetches nothing. The
expander returns a dispatch credit to the top when its dispatch queue has
room. A release drops the thread's lines from every stage of the expander,
so no line of a released thread leaves it after the release.

Line-state tracker
~~~~~~~~~~~~~~~~~~

The tracker keeps eight slots per thread, one per 32-byte line of the
thread's 256-byte window. Its state is banked by core. Each bank serves that
core's read port, the returns for its threads, its edit notices and its
dispatches.

.. list-table:: Slot state
   :header-rows: 1

   * - Field
     - Meaning
   * - state
     - Empty, in flight (one live request out), rebuild (waiting for the
       aligner) or valid
   * - generation
     - 1 bit, carried in the request tag
   * - stale
     - A request with the other generation is still out

A read of an empty slot sends a demand fetch, and a read of a slot in flight
waits for it. A slot has at most one live request. The request port takes
demand fetches first, then aligner fetches, then template fetches.

The generation follows these rules, which make a 1-bit generation exact:

* The first squash or release that meets a live request flips the
  generation and sets stale. Later squashes and releases leave both alone.
* A return with the slot's generation is the live line. A return with the
  other generation is dropped and clears stale.
* A fetch of a slot with stale set waits until stale clears.

So at most one old line per slot is ever in flight, and its generation
always differs from the slot's. A rule that flipped the generation at every
squash would bring a 1-bit generation back to the old line's value after two
squashes.

Release empties every slot of the thread, clears its edit record and cancels
an edit in progress on it. Lines of the thread still in flight are dropped as
they return. The partition reports the release to the top (``rel_``) only
when no line of the thread is in flight, for a slot or for the aligner, and
the aligner holds nothing of it. The top then marks the thread free.

Edit record and aligner
~~~~~~~~~~~~~~~~~~~~~~~

Each thread has one edit record (B, Z, S). Window byte *i* is memory byte
*i* below B, zero from B to B + Z - 1, and memory byte i - S from B + Z on. A
notice (offset *o*, delta *d*) composes into the record when the thread has no
edit yet, or when *o* lies from B to B + Z. Composing gives the new record:

* B unchanged (B = *o* for a first edit),
* Z' = Z + *d* for an insertion, and Z' = max(Z + *d*, *o* - B) for a removal,
* S' = S + *d*.

A notice at any other offset is accepted and ignored, and so is one that
would take S outside -512 to 511 or Z above 511. This limits edits of one
packet to one place, which covers pushing and popping tags and labels. For
example, two insertions of 4 bytes at offset 12 give (12, 8, 8), so window
byte 100 is memory byte 92.

Every edit is rebuilt through the aligner, with or without a shift. The edit
squashes every slot from the line of *o* to slot 7, whatever its state, and
puts them in rebuild. For each such window line the aligner fetches the memory
lines that the byte mapping names. These are the identity line for bytes below
B, and one or two shifted lines for bytes from B + Z on. A line that lies
wholly in the zero run needs none. A line therefore has up to three sources.
A removal of 40 bytes at offset 14 needs three for line 0 (memory lines 0, 1
and 2) and ten memory lines in all (0 to 9), which is the most any edit
needs. A removal of 32 bytes at offset 14 needs two sources for line 0.

The aligner's staging store holds ``ALIGN_LINES`` (10) lines. Each fetch
reserves its staging entry before it is sent, so its line never waits in the
credited return buffer and the credit loop cannot fill with half-built lines.
A window line is written into the local buffer, through the core's write
queue, once all its sources are present. Because every rebuilt slot ends
valid, a demand fetch never needs the edit mapping.

One edit is in progress per partition, and ``core_ed_ready`` is low on all
six cores of the partition meanwhile. An edit needs up to ten fetches from the
partition's request port plus a bank round trip, so the partition sustains
about one edit per 20 to 30 cycles. This is an estimate. At full dispatch a
partition receives one header per 6 cycles, so about one packet in four can
be edited.

Release cancels an edit in progress on its thread. Staged lines are freed,
and entries whose lines are still in flight are marked to discard them when
they return. A new edit reserves only free entries.

Local buffers and write queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core has a single-port 64 x 256 local buffer, with the line of slot *s*
of thread *t* at word 8t + s. Reads have priority at the memory. A line that
is consumed from the return buffer marks its slot valid at once and waits in
the core's two-entry write queue until the memory has a free cycle. Reads of
a slot whose line is queued take it from the queue. Aligner writes use the
same queue, in order, so a rebuilt line always lands after any older write of
its slot. A line is consumed from the return buffer only while its core's
queue has room, and its return credit goes back at that point.

When the queue is full and no free memory cycle is already on its way, the
read port drops ready for one cycle to make one.

Core read ports
~~~~~~~~~~~~~~~

Each read port has a port register at the partition's outer edge, the tracker
lookup, the memory address stage, the memory read with the 128-bit half
select, and the output register. The lookup compares the line being consumed
in the same cycle, so a read that meets its own return is a hit. Without that
compare the read would wait for a wake-up that has already passed.

A read that misses waits in one of the core's four miss entries. When its line
is consumed the entry is woken, and in the next cycle that may drop ready
(never two in a row) the oldest woken entry takes the port register and runs
through the pipeline as a hit. A miss is therefore answered even while the
core presents a hit in every cycle. Ready also drops while every miss entry
is taken, where a read accepted in the previous cycle counts as taking one,
because that read may miss before the new one does.

Partition BIST engine
~~~~~~~~~~~~~~~~~~~~~

On ``bist_start`` the engine runs March C- on the partition's seven macros in
parallel through the BIST path of each ``pfe_sram`` wrapper, with one
comparator per macro. It reports ``bist_fail`` and the first failing address
of each macro, then raises ``bist_done``.

Pipeline
--------

The hit path has five register stages after acceptance. A hit accepted on
edge 0 is presented on ``core_rd_rvalid`` after edge 4 and taken by the core
on edge 5, so it returns exactly 5 cycles after acceptance. Ready is low for
at most one cycle at a time outside the exceptions of the interface
document, so a hit returns within 6 cycles of its first presentation.

.. list-table:: Hit path
   :header-rows: 1

   * - Stage
     - Loaded on edge
     - Work in the following cycle
   * - Port register
     - 0
     - Tracker lookup and compare with the line being consumed
   * - Lookup
     - 1
     - Write queue check, buffer address (8t + s)
   * - Memory address
     - 2
     - Address to the macro pins (55 ps setup derated), or the queued line
       held for the bypass
   * - Memory read (the macro's own clock)
     - 3
     - Macro clock to data (240 ps derated), 128-bit half select and queue
       bypass
   * - Output register
     - 4
     - Drives ``core_rd_rvalid``, ``core_rd_rdata`` and ``core_rd_rtag``

The macro's clock to data is 218 ps in its typical-only Liberty, taken as
240 ps with the 10% derate. From the 666.7 ps cycle, 20 ps setup uncertainty
and the output register's setup, that leaves about 380 ps for the half
select, the queue bypass and the wire to the output register. The tracker's
multi-ported state read has a cycle of its own for the same reason.

The dispatch path from the header register to the partition and the line
path from a request to its consumption are pipelined one stage per partition
column across the spine. Their stage counts are added here as the RTL fixes
them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
   * - ``clk``
     - 1.5 GHz (666.7 ps), 250 MHz in scan shift
     - Data path, crossbars, registers, BIST, both levels
   * - ``hclk``
     - 500 MHz, 250 MHz in phase with clk in scan shift
     - AHB-Lite slave
   * - ``tck``
     - 50 MHz
     - TAP

``hclk`` and ``tck`` are asynchronous to ``clk``. Each data crossing goes
through ``pfe_sync`` on a request and acknowledge handshake, and a
multi-bit value crosses only while the handshake holds it stable.
``test_mode`` is the exception. It reaches the partitions, their clock gates
and every macro's chip enable straight from the TAP's register on ``tck``,
which is safe only while the engine is idle as it changes, so SCAN_MODE is
loaded and left only then.

``rst_n`` is asserted asynchronously and released synchronously through
``pfe_reset_sync``. The partitions get the synchronized reset from the top.
The AHB slave sees ``rst_n`` through a ``pfe_reset_sync`` of its own on
``hclk``, which asserts at once, so a transfer that waits for its answer
when the clk domain enters reset is withdrawn and issued again after the
reset, even when its answer was already on its way.
``hresetn`` is different: the AHB fabric already releases it on an
``hclk`` edge, as the protocol requires, so it is the synchronous reset of
the hclk logic as it comes, timed like any bus input. A synchronizer there
would keep the slave in reset for two cycles and lose a transfer that starts
in the first cycle after the release. ``trst_n`` clears the TAP
asynchronously, as IEEE 1149.1 asks. A reset of one domain alone does the
following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every transfer in flight on the core, header and bank ports is dropped,
       every thread is free and empty, rules and templates are invalid. Bank
       requests stop within 3 cycles of the assertion. From the assertion
       until at least ``QUIET_CYCLES`` (16) and at most 24 cycles after the
       release, bank returns are discarded and ``hdr_ready`` stays low. The
       reset reaches the partitions through the spine registers, so their
       core ports stop accepting within 8 cycles of the assertion and open
       again in the same 16 to 24 cycles. An AHB transfer waits and
       completes after the reset.
   * - ``hresetn`` alone
     - The AHB slave returns to idle. A transfer already handed to clk is
       completed there or not at all, and its response is lost. The clk
       domain runs on.
   * - ``trst_n`` alone
     - The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and
       test mode ends. A BIST run started from the TAP goes on.

The quiet window covers the bank latency bound. Requests stop within 3
cycles of the assertion and memory returns each within ``BANK_LATENCY_MAX``
(8) cycles, so the last old line arrives no later than 11 cycles after the
assertion, well before the window ends. After the window, credit counts,
return stores and generations restart from empty, and no old line can match
a new request.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Purpose
   * - func
     - 0
     - 0
     - clk 1.5 GHz, hclk 500 MHz, tck 50 MHz
     - Operation
   * - shift
     - 1
     - 1
     - clk and hclk at 250 MHz in phase
     - Scan load and unload
   * - capture
     - 0
     - 1
     - clk 1.5 GHz, hclk 500 MHz
     - At-speed capture
   * - mbist
     - 0
     - 0
     - As func
     - March C- on all macros through the BIST path

``test_mode`` comes from the TAP's SCAN_MODE instruction. It holds every
macro's chip enable inactive, blocks BIST starts and configuration writes,
and answers template reads with 0. Clock gates open on ``scan_en``. The four mode names are used in
every SDC and sign-off configuration.

Memories
--------

All 42 macros are ``fakeram7_64x256``, with 64 words of 256 bits, a single
port and no write mask. Each is 33.25 x 46.8 um, with its pins along one
46.8 um edge on M4.

.. list-table::
   :header-rows: 1

   * - Use
     - Per partition
     - Macro index
     - Word
   * - Local buffer of core 6p + k
     - 6
     - 7p + k, k = 0 to 5
     - 8 x thread + slot
   * - Template memory
     - 1
     - 7p + 6
     - Class

Each macro sits behind ``pfe_sram``, which holds the BIST multiplexer and the
``test_mode`` gating. The kit's Liberty for the macro is typical only (218 ps
clock to data, 50 ps setup and hold), so it is derated by 10% and every
figure that rests on it is an estimate. The project's own model of the macro
can force a stuck bit at a chosen address for the BIST fault test.

Throughput and credit depths
----------------------------

At one header per cycle with four-line templates, the engine sends 4 line
requests per cycle over 8 banks, a load of 0.5 per bank. Each partition gets
one header in six and carries 0.67 lines per cycle on its request and return
ports. The queuing model of a shared memory channel in "Design Tradeoffs for
Embedded Network Processors" (Section 3.3) treats such a channel as M/D/1,
with a mean queue of rho^2 / (2(1 - rho)).

.. list-table::
   :header-rows: 1

   * - Queue
     - Load (rho)
     - M/D/1 mean queue
   * - Bank port (request side)
     - 0.5
     - 0.25
   * - Partition port (request and return side)
     - 0.67
     - 0.67

With one FIFO per input, the 6 to 8 request crossbar and the 8 to 6 return
crossbar saturate at about these very loads, so both use per-destination
queues with separable allocators.

Each credit count covers the load times the credit's round trip, plus an
allowance for the queue. The M/D/1 model gives only the mean, so the
allowance and the chosen depth come from the cycle-level simulation of the
crossbars in the reference model (``model/queue_sim.py``). If you change a
depth or a pipeline stage on the line path, run the simulation again. A depth
is accepted when at least 0.999 headers per cycle are dispatched and no pool
of credits is empty in more than 1% of cycles (10% for bank credits, each of
which costs a 271-bit return store entry in every bank).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Load per pool
     - Round trip (cycles)
     - Depth
     - Pool empty
   * - ``VOQ_DEPTH``
     - 0.083
     - 10
     - 4
     - 1.14% of cycles
   * - ``BANK_CREDITS``
     - 0.5
     - 10
     - 8
     - 28.6% of cycles
   * - ``RET_CREDITS``
     - 0.67
     - 10
     - 10
     - 0.05% of cycles
   * - ``DSP_CREDITS``
     - 0.17
     - 18 to 22
     - 6
     - not simulated

Round trips are for the west column at the mean bank latency, and the
figures come from the simulation on random handles (``make model-queues``,
commit 213f09b). A bank credit taken by a grant comes back 5 + L cycles later, L
being the bank's latency: the issue register, the bank port register, the
latency, the return store's input register, its registered choice and the
release register. Bank credits miss the 10% allowance, and the allowance
alone would choose 10. The design keeps 8, because one header per cycle
holds on random, 2 KB aligned and 256-byte aligned handles, and a request
that finds its bank without a credit waits in its queue. Since the issue
register lengthened the bank credit loop, the request credits behind those
queues are empty in 1.14% of cycles, which misses their 1% allowance; with
9 bank credits they would be empty in 0.60%. A ninth credit would cost
another 2,168 flops at a top that is above its cell estimate, and the miss
costs no dispatch rate, so it stands as a known miss of the depth rule. The
dispatch credit loop runs from the pick
through the parser, classifier and spine to the expander, which frees its
entry when the header starts expanding, and back through the spine: 18, 20
and 22 cycles for the west, middle and east columns. At one header in six
per partition, 4 credits left the east column one cycle of slack, and a
workload run with the earlier, longer loop dispatched only 896 headers per
1000 cycles, so the design carries 6. Mean line latency from request to
consumption is 22.3 cycles, and 51 cycles at the 99.9th percentile. The
testbench checks that no credit count or queue goes below empty or above
full, and the workload run measures sustained dispatch.

Floorplan
---------

The block is a 2:1 rectangle of about 760 x 380 um. The partitions stand in
two rows of three and abut the north and south edges, with plain channels of
10 um between them in a row. The north row is placed R0 and the south row MX,
so core ports face the die edge and spine ports face the spine. The spine runs
the full width between the rows.

.. list-table:: Main sizes
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Buffer pair width
     - Two macros (2 x 33.25 um) facing a pin channel of 15 um
     - 81.5 um
   * - Partition width
     - Three buffer pairs
     - about 245 um
   * - Partition height
     - At least two macro heights (2 x 46.8 um), the 12 um port register band
       and a 10 um gap, then set by area at 62% utilization
     - about 118 um
   * - Die width
     - Three partitions and two 10 um channels
     - about 760 um
   * - Die height
     - Half the width
     - about 380 um
   * - Spine height
     - Die height less two partition heights and the edge margins
     - about 136 to 140 um

Partition area comes from the synthesized area with scan flops, plus about 15%
for repair and the clock tree, at 62% utilization (cells, taps and macros over
the core). The seven macros take 10,890 um2 of the 28,900 um2 partition. At
62% about 7,000 um2 remain for cells and taps, or about 6,100 um2 of
synthesized cells before the 15%. Scan flops add about 0.073 um2 each over
plain flops, so sizing is done after the scan swap. The placed design
confirms the size. If the spine then falls below the
wiring it carries, the partition's aspect ratio changes and the die keeps its
2:1 ratio.

Inside a partition the core port registers run along the outer edge. Behind
them the six local buffers stand in three pairs, each pair with its pin edges
facing a channel of at least 15 um and each under the port groups of its two
cores. A channel of 15 x 46.8 um holds about 700 um2, against about 340 um2
for the read registers and hold buffers of two cores. The template memory and
the expander sit at the spine edge beside the dispatch input, with the
tracker banks between.

.. list-table:: Pins by side
   :header-rows: 1

   * - Side
     - Ports
     - Pins (estimate)
   * - North
     - Core ports 0 to 17
     - 18 x 244
   * - South
     - Core ports 18 to 35
     - 18 x 244
   * - East (spine)
     - Bank ports 0 to 7
     - 8 x 312 = 2,496
   * - West (spine)
     - Header input, AHB, TAP, scan and rst_n
     - about 700
   * - Southwest corner
     - ``clk`` from the quadrant spine
     - 1

Each partition edge carries 6 x 244 = 1,464 core port pins over 245 um, about
29% of the M5 tracks there. The bank pins need horizontal layers on the east
edge. A spine end of 136 um offers 2,833 M4 tracks (48 nm pitch) and 2,125 M6
tracks (64 nm pitch), so the 2,496 pins take about half of them. The
dispatcher, AHB slave, TAP and BIST sequencer sit at the west end of the
spine, the crossbars and return stores at the east end beside the bank pins,
and one register stage at each partition column.

The busiest cut of the spine lies between the middle and east columns. It
carries the returns, requests and credits of the four western partitions
(4 x 315 wires), the dispatch messages to the two eastern ones (2 x 76) and
the configuration and BIST broadcast, about 1,550 wires. That is about 30% of
the M4 and M6 tracks across the spine, with M2 left for local wiring.

Timing budgets
--------------

Port budgets are taken against the clock at the port registers. The
insertion delay is balanced with the core clusters, so it does not count
against the budgets, but the spread of the port registers' arrivals does.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
     - Inside the block
   * - Header input
     - clk
     - 235 ps
     - 411 ps
   * - Bank ports
     - clk
     - 365 ps
     - 281 ps
   * - Core ports
     - clk
     - 300 ps
     - 346 ps
   * - AHB-Lite
     - hclk
     - 800 ps
     - 1,180 ps
   * - TAP inputs
     - tck
     - 10 ns
     - 9.98 ns
   * - Scan pins (shift only)
     - clk at 250 MHz
     - 2 ns
     - 1.98 ns
   * - Partition boundary
     - clk
     - 400 ps
     - 246 ps

The inside figure is the period less the outside budget and the 20 ps setup
uncertainty. Every port signal is registered within 30 um of its pin, so the
inside budget is wire, one register and margin. Every signal between a
partition and the top is registered on both sides. The partition's budget of
400 ps outside its boundary covers the top's register, the spine wire of one
column (about 255 um) and the skew between the levels.

``scan_out`` is driven by a rising-edge flop. A lockup latch there would open
at 2 ns of the 4 ns shift cycle and miss the 2 ns budget.

Clock tree
----------

``clk`` enters at the southwest corner. The top's tree runs a trunk to the
middle of the spine and then a balanced tree to the six partition clock pins,
in the middle of each partition's spine edge, and to the top's register
groups. The partitions are identical, so each adds the same insertion delay,
and the top balances its own registers to the partition pin arrival plus that
delay.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Top tree, clk pin to partition clock pins
     - 380 ps
   * - Partition tree, clock pin to register or macro
     - 220 ps
   * - In hand
     - 50 ps
   * - Insertion, clk pin to any register or macro
     - 650 ps at most
   * - Skew over both levels together
     - 120 ps at most
   * - Port registers from their level's mean arrival
     - 30 ps at most

The 30 ps bound keeps the port budgets above, and the sign-off command checks
it at every corner. The ``hclk`` and ``tck`` trees are local to the west end
of the spine.

Power grid and IR drop
----------------------

Partitions route signals on M1 to M6 and carry their grid up to M6 straps,
which are their supply pins. The top routes signals up to M7. Its M7 straps
join the partitions' M6 straps, and M8 and M9 form a mesh under bumps at a
50 um pitch over the whole block, VDD and VSS alternating.

The sign-off IR check of the top draws each partition's current at one point
for each of its supply pin shapes. The partition's abstract therefore gives
each M6 strap in 10.8 um pieces, one for each M7 strap of the top, so that the
current is drawn along the strap as the partition's rows draw it. With
whole straps the top read 2.69% (runs r18 and r23); with the cut straps it
reads 1.04% (run r25).

The static limit is 3% per rail at 1.25 times full-dispatch power, with every
core reading, every bank port returning and each macro at 4 mW. Drop is
linear in current, so the limit is 3% / 1.25 = 2.4% at the workload's own
power, which is what the sign-off command measures with the workload's
activity. The drops of the two levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop at workload power
   * - Partition (to its M6 straps)
     - 0.6%
   * - Top (bumps to the partition straps)
     - 1.8%
   * - Total
     - 2.4%

The top's 1.8% is tight against 50 um bumps and is checked on the first
routed top.

Scan
----

There are 28 chains, each with its own ``scan_in`` and ``scan_out`` pin on
the west edge. Chains 4p to 4p + 3 run through partition *p*, and chains 24
to 27 through the top's clk and hclk registers. TAP registers are not
scanned.

* Chains are stitched by placement after the first global placement, and the
  four chains of a partition are equal in length.
* A lockup latch sits wherever a chain goes on from one clock domain or
  level into a register of another.
* The last element before every ``scan_out`` pin is a rising-edge flop.
* Every chain is within 5% of the longest. Where the top has more registers
  than four partition chains, segments of top registers go ahead of partition
  chains through a lockup latch. Where it has fewer, the boundary registers,
  which can sit on either side, are moved.
* Scan wiring stays under 4% of routed signal wirelength.

Each partition chain crosses the top three times: from its ``scan_in`` pin
to its segment at the east end, from there to the partition, and from the
partition's ``scan_out`` pin back to the west edge. In the functional modes
a hop that starts at a pin or a lockup latch has half a cycle or less, so
each of these ways runs through top flops no more than 250 um apart, and
the partition's ``scan_out`` reaches them through a second lockup latch
beside the pin. The top's own chains take their hclk flops first and their
clk flops last, so that a clk flop drives ``scan_out``. The hclk tree is
about 500 ps shorter than the clk tree, and in shift, where the tester
drives both clocks in phase, the lockup latch between them covers that
skew.

With 20,499 flops in a partition at 3 threads and 44,065 at the top, the
28 chains come out at about 5,900 to 6,000 flops each, and a load takes
about 24 us at 250 MHz. The chain definitions (order, inversion, lockup
latches) are written from the stitched database for the hand-off.


Memory BIST
-----------

BIST runs March C- (10 operations per word) on all 42 macros in parallel, one
operation per cycle, so the test itself takes 10 x 64 = 640 cycles. With
start, collection and status the run takes about 700 cycles. Each macro gets
a pass or fail flag and the first failing address (6 bits), readable on AHB
and on the TAP. A start is accepted only while the engine is idle, as
described under the BIST sequencer, because a run during traffic would
overwrite templates and buffers that the tracker still trusts.

Protocol models
---------------

Two Murphi models in ``formal/`` check the tracker's protocol with Rumur.
You run both with the shipped rules by ``make model``, which fails on any
error or on a run past five minutes. ``make model-faults`` runs each rejected
rule and passes only when the checker reports its counterexample. Each
counterexample is written up as a scenario in ``tests/cases/model_*.txt`` for
the testbench's directed runs to follow.

Slot protocol model
~~~~~~~~~~~~~~~~~~~

``formal/slot_protocol.m`` models one thread and the messages between its
slots and packet memory: dispatch with a template, template fetch, demand
miss, live and stale return, edit notice with and without a shift, aligner
fetch, return and write, release and release report. A slot fetch is granted
with the slot's generation and reaches the tracker one step later, where it is
taken, or superseded if an edit or a release took the slot meanwhile. A slot
has one grant at a time, which stands for the candidate checks and the
request arbiter's mask of the last two grants. Memory returns every
request once, in any order and after any delay. The line data is reduced to
the packet and the edit version that the line was fetched under. A message
that its receiver does not expect in its current state is an error.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A slot has a live request in flight exactly while it is in flight, and
       an old one exactly while stale is set, so a slot that is not stale has
       no old line out. No tag is sent twice. A free thread has no slot line
       in flight. An aligner line is in flight only for a reserved or
       discarded entry.
   * - Data
     - A valid slot holds the current packet's line under the current
       mapping. Staged lines belong to the edit in progress.
   * - Order
     - A read is answered with bytes no older than its notice.
   * - Deadlock
     - From every state, a state with nothing in flight and the thread free
       can be reached (every request returns and every release is reported),
       and no state other than the final one is stuck.

Tracker pipeline model
~~~~~~~~~~~~~~~~~~~~~~

``formal/tracker_pipeline.m`` models one core's read pipeline cycle by cycle:
port register, lookup, memory address, memory read and output register, with
the slot state table, the two-entry write queue, the miss entries and the
single-port buffer. In each cycle the core may present a read (and must hold
it until accepted), one line may be consumed from the return buffer if the
queue has room, and the expander may fetch an empty line. Only the stalls and
bypasses of the plan are modelled: the compare with the line being consumed,
the queue bypass, the ready drop for a full queue, the ready drop for a woken
miss and the ready drop for full miss entries.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A waiting read on a present line has been woken. A queued line is
       marked present and not yet written. A miss always finds a free entry.
   * - Data
     - Every read is answered with its line from the queue or from a buffer
       word that has been written.
   * - Order and timing
     - Ready is never low two cycles in a row, except while the miss entries
       are full. A hit is answered within 6 cycles of its first
       presentation, except a read held by full miss entries. A woken miss
       is answered within ``MISS_BOUND`` cycles of its line's arrival.
   * - Deadlock
     - Covered by the bounds above, since a read that is never answered
       exceeds them.

Results
~~~~~~~

.. list-table:: Shipped rules
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
     - Result
   * - Slot protocol
     - 1 thread, 2 slots, 4 staging entries, 3 packets, 2 edits each
     - 353,146
     - 21 s (2 threads)
     - No error
   * - Tracker pipeline
     - 4 lines, 3 miss entries, ``MISS_BOUND`` 9
     - 922,744
     - 35 to 40 s
     - No error
   * - Slot protocol, larger
     - 3 slots, 5 staging entries, 2 packets
     - 1,928,515
     - 47 s
     - No error
   * - Tracker pipeline, four entries
     - 4 lines, 4 miss entries, ``MISS_BOUND`` 11
     - 4,551,338
     - 192 s
     - No error

The two larger runs were made once by hand with the sizes changed and are
not part of ``make model``, which must stay under five minutes. The larger
slot protocol run predates the grant step and the second request entry.

.. list-table:: Rejected rules
   :header-rows: 1

   * - Setting
     - Rule
     - Checker report
     - Scenario
   * - ``GEN_BUMP_EVERY_SQUASH``
     - Every squash and release flips the generation (SR-6)
     - One live request per slot, only while in flight
     - model_gen_wrap.txt
   * - ``RELEASE_KEEPS_EDIT``
     - Release leaves the edit running and waits only for slot fetches (SR-1)
     - Aligner writes into a thread that no longer holds its packet
     - model_release_during_edit.txt
   * - ``RELEASE_KEEPS_LINES``
     - Release flips generations but leaves valid slots (DR-05)
     - A valid slot holds the current packet's mapping
     - model_release_keeps_lines.txt
   * - ``NO_FORWARD``
     - The lookup ignores the line consumed in its cycle (DR-04)
     - A waiting read on a present line has been woken
     - model_same_cycle_return.txt
   * - ``NO_QUEUE_FORWARD``
     - A hit always reads the buffer memory
     - Read answered with a line that was not in the buffer
     - model_queue_forward.txt
   * - ``WRITE_PRIORITY``
     - Queued writes win the buffer and reads stall (DR-09)
     - Read port not ready two cycles in a row
     - model_write_priority.txt
   * - ``NO_MISS_SLOT``
     - A woken miss waits for a cycle without a read (SR-5)
     - A woken miss leaves its entry in time
     - model_miss_starved.txt
   * - ``NO_MISS_RESERVE``
     - Ready drops only when every miss entry is taken
     - Miss with every entry taken
     - model_miss_entries.txt
   * - ``LOWEST_WOKEN_FIRST`` (4 entries)
     - The woken entry with the lowest index leaves first
     - Miss answered late after its line arrived
     - model_oldest_woken.txt

What the models found
~~~~~~~~~~~~~~~~~~~~~

Besides the review's faults, the models found two points in the plan as
written, for which the plan was changed, and gave one bound.

* Ready must count the read in the port register as taking a miss entry.
  With ready dropping only when all entries were taken, a read in the port
  register and the read accepted behind it could both miss with one entry
  free. The interface document's ready exception now says so, and the 6-cycle
  hit bound does not hold while ready is held low for it.
* Woken misses must leave oldest first. With four entries, a woken entry
  could be overtaken by entries woken later and wait 12 cycles after its line
  arrived. Oldest first bounds the wait at 11 cycles.
* A woken miss is answered within 2E + 3 cycles of its line's arrival with E
  miss entries (7, 9 and 11 cycles for 2, 3 and 4 entries in the runs above).
  The bound counts from the line's consumption into the write queue, which
  the testbench cannot see, so it is a design figure and not a port rule.

What the models' writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The aligner rebuilds every slot from the edit's first line to slot 7,
  empty ones included, so a demand fetch always uses the identity mapping.
* Aligner fetches carry no live generation. A staging entry whose line is
  still in flight after a cancel is marked to discard it and is not reserved
  again until the line returns, which makes the tag exact.
* The wake-up of a miss entry is an event at the line's consumption, as the
  plan describes, which is what makes the same-cycle compare necessary.
* A woken miss takes the port register in any cycle that accepts no read,
  whether ready dropped for it or the core presented nothing.
* The queue-full drop is made only when no free memory cycle is already on
  its way (an empty stage or a read served from the queue).
* A line is consumed from the return buffer only while the write queue has
  room. The line then waits with its return credit held.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Byte mapping and composition arithmetic. Data is reduced to the packet and
  edit version, and the number of sources per line is fixed by the edit's
  shape (identity line or not, shifted or not). The arithmetic, the ten-line
  worst case and the two-insertion case are checked by the reference model's
  self-checks and the testbench's edit run.
* Ignored notices, all-zero window lines and notices below the record's edit
  point.
* More than one thread in the slot model. The aligner is shared by the six
  cores of a partition, and cross-thread use of the staging store is left to
  the testbench.
* Edits, releases and generations in the pipeline model, which the slot model
  covers, and the hand-over of aligner writes through the write queue.
* Credits, the crossbars, bank latency bounds, clk reset and the quiet
  window, and BIST.
* The real sizes. The slot model has two slots and four staging entries, and
  the pipeline model has four lines and three miss entries (four in one run
  by hand).

References
----------

* "Design Tradeoffs for Embedded Network Processors", Section 3.3 (shared
  memory channel as an M/D/1 queue, equation 10).
* Bingley-PFE interface.
* Bingley-PFE design review.
