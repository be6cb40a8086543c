RTL coverage
============

Coverage tells you how much of the RTL the project's simulations reach. It
is measured on every file under ``rtl/`` as line coverage and branch
coverage, and each must reach 90%. The testbenches and the models of the
SRAM macro and the clock-gate cell in ``tb/models/`` are not counted.

What is measured
----------------

Verilator's line coverage places a point on each block of statements and
on each arm of a decision: the two arms of an ``if``, each item of a
``case`` and the two arms of a ``?:``, in a procedure or in a continuous
assignment. A point is reached when it was counted at least once. The
points of every instance of a module are added together, so a point counts
as reached when any instance reached it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Definition
   * - Line coverage
     - Source lines that belong to some point, of which a line is reached
       when one of its points was reached
   * - Branch coverage
     - Decision arms reached, out of all decision arms

A continuous assignment without ``?:`` carries no point, so it is not
counted in either figure. Code that elaboration leaves out, such as an
unused ``generate`` branch, carries no point either.

Runs that are counted
---------------------

The figures come from the following runs:

* the twelve runs of the top-level testbench, the same list as
  ``make bench-run``,
* the partition unit bench ``part_cluster_tb`` with each test of
  ``PART_CLUSTER_TESTS``,
* the control block unit bench ``ctrl_tb`` with each test of
  ``CTRL_TESTS``.

The other unit benches (tracker, parser, classifier, picker, crossbars,
quiet window and BIST sequencer) were measured as well and reached no point
that these runs miss, so they are left out to save build time. The two
stuck-bit BIST runs of ``make part-test`` were not measured.

How to run it
-------------

Run the measurement with::

    make coverage

and the measurement with its 90% threshold with::

    make coverage-check

which fails when line or branch coverage lies below ``COVERAGE_MIN``. Each
run prints its result as it ends, and a run that does not pass stops the
target. The results are written to ``build/coverage/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``report.txt``
     - Line and branch figures for each module, the total and the ten
       lowest modules
   * - ``missed.txt``
     - Every point that no run reached, with its source line
   * - ``annotated/``
     - Every source with the count of each point beside its line
   * - ``coverage.dat``
     - The merged counts of all runs, read by ``scripts/coverage_report.py``

The simulator builds no coverage counters, so the three benches are built
by Verilator with ``--coverage-line``, and ``verilator_coverage`` merges
the runs. The C++ is compiled at ``-O0`` because the top-level bench's test
sequence becomes one function of about 150,000 lines, which took several
minutes to optimize. The report script's own cases run with
``make test-coverage-report``.

Exclusions
----------

A point is excluded only where no input can reach it. Each exclusion is
given in ``mk/coverage.mk`` by file, kind of point and a pattern of its
source line, and the report fails when an exclusion no longer matches a
point.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - File
     - Point
     - Reason
   * - ``rtl/top/pfe_tap.sv``
     - ``default`` arm of the controller's next-state ``case``
     - The state type names all 16 values of its 4 bits.
   * - ``rtl/top/pfe_ahb_slave.sv``
     - ``default`` arm of the transfer state ``case``
     - The state type names all 4 values of its 2 bits.
   * - ``rtl/top/pfe_parser.sv``
     - ``if`` arm of ``window_byte`` for an index past the window
     - The callers' indices are bounded by their loops. The largest is 61,
       for the L4 port at word 14, and the window holds 64 bytes.

Results
-------

These figures are from ``make coverage-check`` on the current RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reached
     - Coverage
   * - Lines
     - 2361 of 2363
     - 99.9%
   * - Branches
     - 757 of 758
     - 99.9%

Of 35 modules with points, one is below 100%. ``pfe_tracker_bank``
has no decision arms, so it has no branch figure.

.. list-table::
   :header-rows: 1

   * - Module
     - Lines
     - Branches
   * - ``pfe_edit_aligner``
     - 99.1%
     - 98.8% (85 of 86)

The missed point is listed below. It is not known to be
unreachable, so it is not excluded.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - What reaches it
   * - ``pfe_edit_aligner`` line 392, first arm of
       ``build_slot < record.base``
     - The aligner building a slot below the edit's base slot


A run with the top-level bench already built took 2 min 26 s on 4 threads,
beside layout runs.
