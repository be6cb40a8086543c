Runs
====

``runs.csv`` holds one row for every run that reached a stage worth
recording: the stage reached, worst setup slack (WNS) and total negative
slack (TNS) at the slow corner, worst hold slack, global-route overflow,
router DRC count and core area. Empty fields were not measured in that run.
Each run that decided something has a short record beside it.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``r01_first_synthesis.rst``
     - THREADS set to 3 from the first cell counts
   * - ``r02_first_placement.rst``
     - Partition outline, top placement guides, scan_en buffering, and the
       long RTL paths handed back for repair
   * - ``r03_partition_repipeline.rst``
     - Partition paths re-pipelined, and a setup margin kept by synthesis
