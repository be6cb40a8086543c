r12: a trial of SLVT hold buffers, and where the input port paths lose
=======================================================================

This trial is commit c2eda26 on the branch ``exp2``, on top of commit
6406788. It is not on the main line, since no sign-off run has judged
its layouts. The figures are the flow's own reports and the
project's flat timing (func at SS and FF) in a build of the branch.

Where the cycle goes
--------------------

Flat timing of the main line's layouts (run r09), read path by path with
the full clock paths, shows three effects on the input port paths:

* The early and late clock paths of one register differ by about 18% of
  its insertion at SS, not 10%. Besides the 5% derates, the late analysis
  loads each tree stage with the Liberty's largest input capacitance and
  the early one with the smallest (``clock_trunk_2/A``: 5.19 to 7.45 fF),
  so a trunk inverter reads 19.6 ps early and 25.4 ps late at SS.
* A budget counted from the reference register's clock gets no
  reconvergence credit against the capturing register's clock, although
  both share the clock pin and the trunk (0.00 in every input path, while
  register-to-register hold paths at SS get up to 92.9 ps). At 530 ps of
  insertion this costs about 95 ps of the cycle at SS.
* The same spread at FF needs about 55 ps of hold buffers on each input,
  which take 1.9 times that delay at SS in RVT (``hdr_valid``: three hold
  buffers, 56 ps at FF and 137 ps at SS).

A bank input with its 365 ps budget then has about 157 ps at SS against
the 165 ps that its hold buffers alone take there (run r09). Reckoned the
same way, about 350 ps of insertion at SS would leave it about 195 ps
against about 125 ps, so a shorter tree is the cure; the plan's own split (380 ps at the
top and 220 ps in the partition) does not give it.

Change
------

The tree's repair, the repair at global route and the timing ECO take
hold buffers from SLVT alone, where a buffer costs 1.6 times its FF delay
at SS (RVT: 1.9).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line (run r09)
     - Trial
   * - Partition, flow's final report, setup WNS at SS / hold WNS at FF
     - -2.3 / +8.8 ps
     - +9.9 / +9.4 ps
   * - Partition, hold buffers
     - 12,129
     - 12,411
   * - Top, hold buffers
     - 36,829
     - 48,432
   * - Flat, func at SS: setup WNS / TNS
     - -86.8 ps / -301.9 ns
     - -128.7 ps / -231.6 ns
   * - Flat, func at FF: hold WNS
     - -4.4 ps
     - +3.4 ps
   * - Flat, clk insertion at SS
     - 485 to 608 ps
     - 477 to 604 ps
   * - Top, global route edges over the reserve / over all tracks
     - 722 / 0
     - 800 / 0

The partition gains 12 ps of setup at SS with no loss of hold, and the
flat design's total negative slack falls by a quarter. At the top, the
repairs at global route and in the ECO add more buffers of the smaller
delay: the ``hdr_valid`` path now holds seven hold buffers and is 42 ps
worse. The trial is kept for the partition's next layout and is not taken
at the top as it stands.

The partition's open items together
------------------------------------

Commit 3759964 on the branch ``exp3`` joins the trial of run r10 with the
SLVT hold buffers for the partition alone (the top keeps RVT), holds each
port's net along with its buffer, and holds both in the global route
stage's repair as well, which run r10 had left out. The partition, from
the flow's own reports in a build of the branch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line (run r09)
     - ``exp3``
   * - Setup WNS at SS / hold WNS at FF, final
     - -2.3 / +8.8 ps
     - +14.3 / +6.2 ps
   * - Port buffers held in the ECO
     -
     - 4,002
   * - Clock cells moved off strap-free row ends
     -
     - 21
   * - Global route edges over the reserve / over all tracks
     - 47 / 0
     - 53 / 0
   * - Router violations
     - 0
     - 0

A sign-off run of its slack, electrical, power and IR checks was stopped
to free memory for the top's IR run, so the branch's electrical and IR
results are not known yet.
