r13 to r16: whole sign-off runs that were stopped
=================================================

None of these runs reached its verdict; each was ended before its last
check, r15 and r16 by a restart of the build machine. They are kept for
what they showed on the way.

- r13, the partition on the layouts before the decap fill: stopped early,
  since the layouts were about to change.
- r14, the top with the decap fill (commit c2ae6c0): stopped at about one
  hour, after lock, size, design, structure, equiv and bench had passed.
  The decap fill took the flat sign-off database from 1,054 MB to 324 MB,
  and extraction from 36 minutes to 4.
- r15, the partition at commit 686d9fd (the layouts that runs r17 and r18
  judge): 26 checks had reported, all as in run r17 below.
- r16, the top at commit 9608725 (the dense M8 and M9 mesh): lock, size,
  design, structure, bench, equiv, coverage and rtl had passed.
