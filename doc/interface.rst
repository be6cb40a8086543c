Bingley-PFE interface
=====================

Bingley-PFE takes one packet header per cycle, assigns it to a free thread of
one of the quadrant's 36 cores, and fetches the lines that the packet's
template class names into that core's local buffer. This document describes
everything that is visible at the block's ports and registers. Parameters are
given by their package names (``pfe_pkg``) with the planned values.

Conventions
-----------

All ports are active high unless the name ends in ``_n``. A valid/ready
transfer takes place on a rising edge of its clock at which both are high.
Once valid is high it stays high, with its data unchanged, until the transfer
takes place.

Byte *k* of any byte vector (header window, line, read data) occupies bits
``[8k+7:8k]``. Multi-byte packet fields are in network order, so the
EtherType is ``{byte 12, byte 13}``.

Packet memory is addressed in 32-byte lines (24-bit line address, wrapping
at the top). A packet
starts on a line boundary, and its handle is the line address of its byte 0.
Each thread owns a 256-byte *window* of its packet, eight lines (slots 0 to 7),
which is held in the core's local buffer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 666.6 ps (1.5 GHz). Data path, crossbars, configuration
       registers and BIST.
   * - ``rst_n``
     - in
     - Reset of the clk domain, asserted asynchronously, released
       synchronously inside the block.
   * - ``hclk``
     - in
     - AHB clock, 2 ns, asynchronous to clk.
   * - ``hresetn``
     - in
     - Reset of the AHB interface.
   * - ``tck``
     - in
     - TAP clock, 20 ns, asynchronous to clk.
   * - ``trst_n``
     - in
     - TAP reset, asynchronous.

A reset of one domain clears only that domain. Its effect on the others:

* ``rst_n`` alone: every transfer in flight on the core, header and bank ports
  is dropped, every thread becomes free and empty, and configuration
  registers return to their reset values (rule table invalid, templates
  invalid). From the assertion of ``rst_n`` until at least ``QUIET_CYCLES``
  (16) and at most 24 clk cycles after its release, ``hdr_ready`` stays low
  and every bank return is discarded. The reset reaches each partition
  through the spine registers, so its core ports stop accepting within 8
  cycles of the assertion, and whatever they accepted meanwhile is dropped.
  Read data and dispatch notices that leave a partition in those cycles
  belong to transfers from before the reset, and the core must ignore them.
  Cycles are counted in clk edges, edge 0 being the first edge that sees
  ``rst_n`` low, or high for the release.
  They accept again within the same 16 to 24 cycles after the release. Bank
  requests stop within 3 cycles of the assertion, and the first request
  after the reset comes after the window. An AHB transfer
  that meets a clk reset waits (``ahb_hreadyout`` low) and completes once the
  clk domain has left reset. A write that was waiting is then performed, and
  a read returns the reset value.
* ``hresetn`` alone: ``hresetn`` is released on an ``hclk`` edge, as the AMBA
  AHB protocol requires, and a transfer may start in the first cycle after
  the release. The AHB interface returns to idle with
  ``ahb_hreadyout`` high. A transfer that had already been handed to the clk
  domain is completed there or not at all, never in part, and its response
  is lost. The clk domain keeps running.
* ``trst_n`` alone: the TAP enters Test-Logic-Reset, the instruction becomes
  IDCODE and test mode ends. A BIST run that the TAP started goes on, and its
  result stays readable on AHB.

No port accepts a transfer while the logic behind it is in reset.

Header input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hdr_valid``
     - in
     - 1
     - Header window valid
   * - ``hdr_ready``
     - out
     - 1
     - Header accepted on this edge when valid is high
   * - ``hdr_data``
     - in
     - 512
     - First 64 bytes of the packet (byte 0 at bits [7:0])
   * - ``hdr_handle``
     - in
     - 24
     - Line address of packet byte 0
   * - ``hdr_length``
     - in
     - 14
     - Packet length in bytes, 1 to 16383

``hdr_ready`` is high while dispatch is enabled and a free thread sits in a
partition that holds a dispatch credit. It is low in reset, in the quiet
window after a clk reset, while ``CTRL.dispatch_enable`` is 0 and while BIST
runs. At the planned load of four-line templates the engine sustains one
header per cycle while threads are free. Reads of slots outside the
template take request cycles from the expanders, so they can hold the
credits out and drop ``hdr_ready`` with threads free.

Parse
~~~~~

The parser reads the window as follows.

#. Up to two VLAN tags (TPID 0x8100 or 0x88A8) follow the source address.
   ``l2`` is ``14 + 4 * vlan_count``, the first byte after the Ethernet header
   and its tags, and the EtherType is at ``l2 - 2``.
#. EtherType 0x8847 or 0x8848 starts an MPLS stack at ``l2``. Labels are read
   until the one whose bottom-of-stack bit (bit 0 of the label's byte 2) is
   set, at most four. ``l3`` is ``l2 + 4 * mpls_count``. After the bottom label,
   the IP version nibble at ``l3`` (high nibble) gives IPv4 (4) or IPv6 (6),
   and any other version gives kind *other*. Four labels without a bottom give
   kind *other*.
#. Without MPLS, EtherType 0x0800 is IPv4 and 0x86DD is IPv6 at ``l3 = l2``.
   Any other EtherType gives kind *other*.
#. IPv4 with IHL of 5 or more: ``l4 = l3 + 4 * IHL``, protocol at ``l3 + 9``,
   DSCP in bits [7:2] of byte ``l3 + 1``, fragment when MF (bit 5 of byte
   ``l3 + 6``) or the fragment offset is not zero. IHL below 5 gives kind
   *other*.
#. IPv6: ``l4 = l3 + 40``, next header at ``l3 + 6`` is the protocol, DSCP is
   the top six bits of the traffic class. Fragment is 0.
#. Kind *other*: ``l4 = l3``, protocol, DSCP and fragment 0.
#. For protocol 6 (TCP) or 17 (UDP) with ``l4 + 3`` inside the window, the
   destination port ``{byte l4+2, byte l4+3}`` is valid. Otherwise it is 0
   and not valid.

Bytes that the parser would read beyond byte 63 count as zero.

The 40-bit classification key:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [39:38]
     - L3 kind: 0 other, 1 IPv4, 2 IPv6
   * - [37:36]
     - VLAN tag count
   * - [35:33]
     - MPLS label count
   * - [32]
     - IPv4 options present (IHL above 5)
   * - [31]
     - Fragment
   * - [30]
     - Destination port valid
   * - [29:24]
     - DSCP
   * - [23:16]
     - Protocol
   * - [15:0]
     - Destination port

Classification and thread selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule *r* matches when it is valid and ``((key ^ value) & mask) == 0``. The
lowest matching rule gives the class, and no match gives class 0.

A thread is free when its enable bit is set and it is not busy. Dispatch
makes it busy, and the partition's release report makes it free again. The
picker rotates over the six partitions, starting after the last one picked and
skipping a partition with no free thread or no dispatch credit. Within the
partition it rotates over the six cores in the same way, with a pointer of
its own for each partition, and takes the lowest-numbered free thread of that
core. After reset the first pick is partition 0, core 0. Each accepted header gives exactly
one dispatch notice, on the core port of the chosen core. Headers are
dispatched in the order in which they were accepted. Notices to the cores of
one partition leave in that order. The dispatch travels east one partition
column per cycle, so a notice to a west partition can leave before that of
an earlier header to an east one.

Core ports
----------

There are 36 core ports. Core *c* belongs to partition ``c / 6`` and is
served by the partition's local buffer ``c % 6``. Every core port signal is a
vector with one field per core, core 0 in the least significant field (for
example ``core_rd_rdata[128c+127:128c]``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width per core
     - Description
   * - ``core_rd_valid``
     - in
     - 1
     - Read request
   * - ``core_rd_ready``
     - out
     - 1
     - Read request accepted
   * - ``core_rd_thread``
     - in
     - 3
     - Thread of the read
   * - ``core_rd_addr``
     - in
     - 4
     - 16-byte word of the window: slot in [3:1], half in [0]
   * - ``core_rd_tag``
     - in
     - 4
     - Echoed with the data
   * - ``core_rd_rvalid``
     - out
     - 1
     - Read data valid
   * - ``core_rd_rdata``
     - out
     - 128
     - Window bytes ``16 * addr`` to ``16 * addr + 15``
   * - ``core_rd_rtag``
     - out
     - 4
     - Tag of the request
   * - ``core_ed_valid``
     - in
     - 1
     - Edit notice
   * - ``core_ed_ready``
     - out
     - 1
     - Edit notice accepted
   * - ``core_ed_thread``
     - in
     - 3
     - Thread
   * - ``core_ed_offset``
     - in
     - 8
     - Window byte at which bytes are inserted or removed
   * - ``core_ed_delta``
     - in
     - 9
     - Signed byte count, inserted when positive, removed when negative, not 0
   * - ``core_ds_valid``
     - out
     - 1
     - Dispatch notice, one cycle
   * - ``core_ds_thread``
     - out
     - 3
     - Thread given the packet
   * - ``core_ds_handle``
     - out
     - 24
     - Packet handle
   * - ``core_ds_length``
     - out
     - 14
     - Packet length
   * - ``core_ds_class``
     - out
     - 6
     - Template class
   * - ``core_ds_l2``, ``core_ds_l3``, ``core_ds_l4``
     - out
     - 8 each
     - Parsed offsets
   * - ``core_rl_valid``
     - in
     - 1
     - Thread release, one cycle
   * - ``core_rl_thread``
     - in
     - 3
     - Thread released

Read port
~~~~~~~~~

A read returns the 16 bytes of the thread's window at the word address, with
its tag, exactly once. Reads may complete out of order, since a hit may pass a
miss, so the core tells them apart by tag.

* A read whose line is in the buffer when the request is first presented
  (a hit) returns ``core_rd_rvalid`` no more than 6 cycles after that first
  presentation, unless ``core_rd_ready`` is held low meanwhile for one of the
  exceptions below. An accepted hit returns exactly 5 cycles after
  acceptance. A read counts as a hit only if no edit notice or release of
  its thread was accepted since the line arrived and before the read was
  accepted; otherwise it may be answered as a miss. An accepted hit keeps
  its 5 cycles whatever follows.
* ``core_rd_ready`` is low for at most one cycle at a time, except in reset,
  in the quiet window, while BIST runs, and while the core's four miss
  entries are all taken, where a read accepted in the previous cycle counts
  as taking one.
* A line that a bank port returns for a slot is typically present in its
  buffer within 32 cycles at the planned load (128 lines in 32 cycles over
  the bank ports), but this is not guaranteed, and a line that the aligner
  rebuilds is present once all its source lines have arrived.
* A read of a line that is not yet present (a miss) waits for the line and
  is then answered. The order among misses, and between misses and hits, is
  free. When a waiting read's line arrives, ready drops for one cycle so that
  the read can take the output cycle.

Window contents
~~~~~~~~~~~~~~~

After a dispatch, window byte *i* is packet memory byte *i* of the packet,
that is, byte ``i % 32`` of line ``handle + i / 32``. Bytes at or past the
packet length are fetched like any other.

The template expander fetches the lines that the class's template names, in
slot order. A read of any other slot fetches its line on demand.

Edit notice
~~~~~~~~~~~

An edit notice tells the engine that the core has inserted (delta above 0) or
removed (delta below 0) bytes at window byte *offset* of its packet. Every
read accepted after the notice sees the edited window:

* bytes before *offset* are unchanged,
* for an insertion, bytes ``offset`` to ``offset + delta - 1`` read as zero,
  and byte *i* at or past ``offset + delta`` is the former byte ``i - delta``,
* for a removal, byte *i* at or past *offset* is the former byte
  ``i - delta``, which may lie beyond the former window.

The engine keeps one edit record per thread: an edit point *B*, a zero run
*Z* and a shift *S*, so that byte *i* is memory byte *i* below *B*, zero from
*B* to ``B + Z - 1``, and memory byte ``i - S`` from ``B + Z`` on. A notice
composes into the record when the thread has no edit yet or when its offset
lies from *B* to ``B + Z``, which covers pushing and popping tags and labels at
one place. A composing notice at offset *o* with delta *d* keeps *B* (a first
notice sets ``B = o``) and gives ``S' = S + d``, with ``Z' = Z + d`` for an
insertion and ``Z' = max(Z + d, o - B)`` for a removal. A notice at any other
offset, or one that would take *S* outside -512 to 511 or *Z* above 511, is
accepted and ignored, and the window keeps its former bytes.

The partition applies one edit at a time. ``core_ed_ready`` is low on all six
cores of a partition while an edit is in progress there. Reads of the edited
thread that are accepted after the notice wait until their lines have been
rebuilt. Reads of the thread accepted before the notice return either the
former or the edited bytes; the core should let them complete first.

Threads at or above ``THREADS`` do not exist. Reads of them are answered as
hits, 5 cycles after acceptance, with data of no defined value, and edit
notices and releases for them are ignored.

Dispatch notice and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_ds_valid`` pulses once for each packet given to a thread of the core,
before any of its template's lines is guaranteed present. The core may read
at once.

``core_rl_valid`` releases a thread when the core is done with its packet.
Every slot of the thread is emptied, an edit in progress on it is cancelled,
and its edit record is cleared. The thread becomes free for a new packet once
no line of it is in flight, which may take up to the bank latency bound. A
read of a thread between its release and its next dispatch notice returns
data of no defined value, but always returns. So does a read accepted before
or on the edge of its thread's dispatch notice, and a read accepted before a
release and answered after it.

Release only a thread that holds a packet, once for each packet, since such
a release could free a thread that is being dispatched. Don't release a
thread while its edit notice waits for ``core_ed_ready``, because the engine
can't tell whose packet a notice taken after the release belongs to, and a
notice taken just before the next dispatch edits the new packet.

Bank ports
----------

Eight bank ports, ``b = 0`` to 7, connect to packet memory. Vectors hold one
field per bank, bank 0 in the least significant field.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width per bank
     - Description
   * - ``bank_req_valid``
     - out
     - 1
     - Line request
   * - ``bank_req_addr``
     - out
     - 24
     - Line address
   * - ``bank_req_tag``
     - out
     - 15
     - Request tag, returned with the line
   * - ``bank_ret_valid``
     - in
     - 1
     - Line return
   * - ``bank_ret_tag``
     - in
     - 15
     - Tag of the request
   * - ``bank_ret_data``
     - in
     - 256
     - Line data

Line address *A* lives in bank ``A[2:0] ^ A[5:3] ^ A[8:6] ^ ... ^ A[23:21]``,
the XOR of all eight 3-bit groups, so that packets on any power-of-two
boundary spread over all eight banks.

A bank accepts a request in every cycle and has no ready. It returns each
request exactly once, on the same bank port, with the request's tag, 2 to
``BANK_LATENCY_MAX`` (8) cycles after the request, in any order, at most one
return per cycle. The engine never has more than ``BANK_CREDITS`` (8)
requests outstanding on one bank.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the block
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - Error response
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data

Only word transfers are supported. A transfer with ``ahb_hsize`` other than
2, or with address bits [1:0] not zero, gets the two-cycle ERROR response and
does nothing. Reads of unmapped addresses return 0 and writes to them are
ignored. Every transfer crosses into clk, so each takes several ``hclk``
wait states.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x50464501
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] dispatch_enable
   * - 0x008
     - STATUS
     - RO
     - 
     - [0] idle: no header, read, line, edit or template access
       outstanding and every credit home, for 16 cycles, whatever
       dispatch_enable is. [1] quiet window, [2] BIST running
   * - 0x00C
     - TMPL_SEL
     - RW
     - 0
     - [2:0] partition whose templates are read (with 6 and 7, template
       reads return 0)
   * - 0x010
     - DISPATCH_COUNT
     - RO
     - 0
     - Headers accepted, wrapping
   * - 0x020
     - BIST_CTRL
     - WO
     - 
     - Write 1 to [0] to start BIST
   * - 0x024
     - BIST_STATUS
     - RO, W1C
     - 0
     - [0] done, [1] running, [2] refused (write 1 to clear), [3] pass
   * - 0x028
     - BIST_FAIL_LO
     - RO
     - 0
     - Fail flags of macros 0 to 31
   * - 0x02C
     - BIST_FAIL_HI
     - RO
     - 0
     - [9:0] fail flags of macros 32 to 41
   * - 0x100 + 4m
     - BIST_ADDR[m]
     - RO
     - 0
     - [5:0] first failing address of macro m
   * - 0x200 + 4k
     - THREAD_EN[k]
     - RW
     - see text
     - Bit ``8j + t`` enables thread t of core ``4k + j`` (k = 0 to 8)
   * - 0x400 + 16r
     - RULE[r].VALUE_LO
     - RW
     - 0
     - Key value [31:0]
   * - 0x404 + 16r
     - RULE[r].VALUE_HI
     - RW
     - 0
     - [7:0] key value [39:32]
   * - 0x408 + 16r
     - RULE[r].MASK_LO
     - RW
     - 0
     - Key mask [31:0]
   * - 0x40C + 16r
     - RULE[r].CTRL
     - RW
     - 0
     - [7:0] key mask [39:32], [13:8] class, [31] valid
   * - 0x800 + 32c + 4w
     - TEMPLATE[c][w]
     - RW
     - 
     - Range w of class c's template

THREAD_EN resets to every thread below ``THREADS`` enabled. A write to CTRL
or THREAD_EN acts on every header accepted after its AHB response. Bits that
the table does not name read 0 and ignore writes. TEMPLATE words keep all 32
bits. Macro *m* is
``7p + k`` for partition *p*: k = 0 to 5 are the local buffers of cores
``6p + k``, and k = 6 is the template memory.

Templates
~~~~~~~~~

A template word holds eight ranges of 32 bits, range *w* at bits
``[32w+31:32w]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - Range enabled
   * - [30:29]
     - Base: 0 window start, 1 ``l2``, 2 ``l3``, 3 ``l4``
   * - [28:19]
     - Start, signed bytes from the base
   * - [18:10]
     - Length in bytes
   * - [9:0]
     - Reserved, written as 0

A range covers window bytes ``base + start`` to ``base + start + length - 1``,
clipped to the window. The template fetches each line that an enabled range
touches.

Writes to TEMPLATE go to every partition. Words 0 to 6 go to one staging
line, shared by all classes, and a write of word 7 of class *c* stores the
staged words with word 7 as class *c*'s template and marks the class valid.
Write a template's words 0 to 6 before its word 7, and don't interleave two
classes. A dispatch that reads a template while it is being written sees
either the whole former or the whole new template. Reads return the stored
word from the partition that TMPL_SEL names. After a reset or a BIST run
every class is invalid, and a dispatch of an invalid class fetches nothing.

BIST
~~~~

A write of 1 to ``BIST_CTRL[0]``, or the TAP's MBIST_CTRL instruction, starts
March C- on all 42 macros. The start is accepted only while the engine is
idle: dispatch disabled (``CTRL.dispatch_enable`` 0), every credit home and no
read, line or edit outstanding. Otherwise, or while BIST is already running,
the start is refused and sets ``refused``. A start clears every fail flag
and address. Starts and configuration writes
are ignored while test mode is on: an AHB write then completes with OKAY
and changes nothing, and template reads return 0. A run takes about 700 cycles, then
sets ``done``, with ``pass`` when no macro failed. Each failing macro sets its
fail flag and records the first failing address. The fail flags and
addresses show the failures found so far while a run is in progress. When starts from AHB and
the TAP arrive in the same cycle, one run starts and neither is refused.
After a run every thread is empty, with no edit record, and every template
is invalid. A thread keeps its packet, so reads refetch its unedited bytes. Core ports
hold ready low while BIST runs.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tap_tms``
     - in
     - Test mode select
   * - ``tap_tdi``
     - in
     - Test data in
   * - ``tap_tdo``
     - out
     - Test data out, changes on the falling edge of ``tck``

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001 and resets to IDCODE.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1B1E0001
   * - 0010
     - SCAN_MODE
     - 1-bit bypass. Test mode is on while this instruction is current.
   * - 0011
     - MBIST_CTRL
     - 1 bit. Update-DR with 1 requests a BIST start.
   * - 0100
     - MBIST_STATUS
     - 298 bits, captured at Capture-DR, bit 0 first: [0] done, [1] running,
       [2] refused, [3] pass, [45:4] fail flags, then the first failing
       address of macro m at ``[46 + 6m +: 6]``. Capture-DR shows the status
       of up to 10 TCK cycles earlier.
   * - 1111 and all others
     - BYPASS
     - 1 bit

Scan
----

Test mode is for the tester alone. While it is on, the core, header and bank
ports carry no defined traffic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_in``
     - in
     - 28
     - Chain inputs
   * - ``scan_out``
     - out
     - 28
     - Chain outputs

Chains ``4p`` to ``4p + 3`` run through partition *p*, and chains 24 to 27
through the top. Test mode comes from the TAP's SCAN_MODE instruction, so the
tester loads that instruction before shifting. Load and leave SCAN_MODE only
while the engine is idle. In shift, ``clk`` and ``hclk``
run in phase at 250 MHz. The chain definitions are delivered with the
netlist.

Partition boundary
------------------

The partition ``pfe_cluster`` is hardened once and placed six times. Every
signal between a partition and the top is registered on both sides. The core
ports of its six cores are the ``core_`` ports above, with six fields. Its
spine ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer
   * - ``test_mode``
     - in
     - 1
     - Scan test mode
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 4, 4
     - Scan
   * - ``dsp_valid``
     - in
     - 1
     - Dispatch
   * - ``dsp_core``, ``dsp_thread``
     - in
     - 3, 3
     - Core within the partition, thread
   * - ``dsp_handle``, ``dsp_length``, ``dsp_class``
     - in
     - 24, 14, 6
     - Packet
   * - ``dsp_l2``, ``dsp_l3``, ``dsp_l4``
     - in
     - 8 each
     - Offsets
   * - ``dsp_credit``
     - out
     - 1
     - One pulse for each dispatch entry freed
   * - ``req_valid``, ``req_addr``, ``req_tag``
     - out
     - 1, 24, 12
     - Line request
   * - ``req_credit``
     - in
     - 8
     - One pulse for each entry freed in the top's queue for that bank
   * - ``ret_valid``, ``ret_tag``, ``ret_data``
     - in
     - 1, 12, 256
     - Line return
   * - ``ret_credit``
     - out
     - 1
     - One pulse for each return consumed
   * - ``rel_valid``, ``rel_core``, ``rel_thread``
     - out
     - 1, 3, 3
     - Release report: the thread is free
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 9, 32
     - Template access, address ``{class, word}``
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - Template access done, read data
   * - ``bist_start``
     - in
     - 1
     - Start pulse
   * - ``bist_done``
     - out
     - 1
     - Run finished, cleared by a start
   * - ``bist_fail``
     - out
     - 7
     - Fail flag of each macro
   * - ``bist_fail_addr``
     - out
     - 42
     - First failing address of macro k at ``[6k +: 6]``
   * - ``bist_idle``
     - out
     - 1
     - Nothing outstanding in the partition

Credits start full at reset: the partition holds ``VOQ_DEPTH`` (4) request
credits for each bank, and the top holds ``DSP_CREDITS`` (6) dispatch credits
and ``RET_CREDITS`` (10) return credits for each partition. A partition sends
at most one request per cycle, and only with a credit for the line's bank.
Each ``cfg_valid`` gets one ``cfg_rvalid``, and the top has one template
access outstanding at a time.

The request tag is the partition's own. Its use inside the partition:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11]
     - 0 slot fetch, 1 aligner fetch
   * - [10:8]
     - Core within the partition
   * - [7:5]
     - Thread
   * - [4:1]
     - Slot, or aligner staging entry
   * - [0]
     - Generation

At the bank ports the tag is ``{partition, request tag}``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read looks up a slot in the cycle its line returns
     - The return is compared and forwarded; the read is answered with the
       returned line.
   * - A line returns for a slot squashed by an edit while it was in flight
     - The line is dropped by its generation, and the slot is rebuilt by the
       edit.
   * - Release with lines in flight
     - The slots are emptied at once; the lines in flight are dropped as they
       return, and the release is reported after the last of them.
   * - Release during the thread's edit
     - The edit is cancelled, its lines are dropped as they return, and the
       release is reported after that.
   * - Template write while a dispatch reads the class
     - The dispatch sees the whole former or the whole new template.
   * - Rule write while headers are classified
     - Headers in the classifier's pipeline may see the former or the new
       rule. Headers accepted after the write's AHB response see the new one.
   * - BIST start during traffic
     - Refused, with the refused flag set.
   * - Starts from AHB and TAP in one cycle
     - One run.
   * - Dispatch and release of one thread in one cycle
     - Cannot happen: a thread is picked only while free.
   * - Two cores release in one cycle
     - Both releases are reported, in any order.
   * - A clk reset in mid-transfer
     - See Clocks and resets.
