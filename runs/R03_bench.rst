R03: testbench at both levels
=============================

``signoff run signoff/maia_bisr.toml --only lock,design,bench`` and the same for
``signoff/maia_quad.toml`` (the partition is tested where it stands, as all four
``dut.u_quad<q>``), at the commit that brought in the testbench. All twelve runs
pass at both levels, in 14 s of simulation.

.. list-table::
   :header-rows: 1

   * - figure (run ``workload``)
     - value
     - limit
   * - ``bench_vector_interval_cycles``
     - 2.0
     - at most 2
   * - ``bench_search_cycles_per_line``
     - 256
     - at most 256
   * - ``bench_sector_interval_cycles``
     - 20.33
     -
   * - ``bench_overlap_cycles``
     - 1,459 (2,158 ns to 3,616 ns)
     - non-zero

The interval over whole sectors is about ten times the accumulation interval
because the workload's first sector fills the candidate table in all four
quadrants, so its four allocations take about 19,700 cycles while a 50% sector
of four trials accumulates in about 2,000. The specification states this
condition.

Mutants at the top, run once with ``-j 4`` in 13 minutes: 25 of 30 caught in
the draw over all modules (the bar is 26) and 16 of 20 in control logic (bar
14). The five survivors need data that no case has yet (one cell class in one
column of one quadrant, a second fail position in one byte of one quadrant, an
ECC excess of 128 words or more, one group of the column finder, and the sector
compare of a commit). They are answered with better tests in the next runs.
