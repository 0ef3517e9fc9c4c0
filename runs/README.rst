Runs
====

Each row is one run of the flow on the commit named. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the setup uncertainty of the limits, placement parasitics and ideal clocks, read by ``make report-timing``; "logic" and "functional" slack hold ``scan_en`` and ``scan_mode`` at 0. Hold is at the fast corner. Overflow and DRC count need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - first placement (``first_placement.rst``)
     - ``cb6f85d``, ``HIST_DEPTH`` 32
     - global and detailed placement
     - -1965 (scan enable); logic -583
     - -1,811,603 (logic)
     - -15.1
     - not routed
     - not routed
     - 15,600 (synthesis)
     - 104,605 (synthesis)
   * - synthesis at ``HIST_DEPTH`` 24
     - ``0a9c782``
     - global and detailed placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 15,592
     - 93,548 (synthesis)
   * - second placement (``second_placement.rst``)
     - ``0d8f463``
     - global and detailed placement
     - -568
     - -438,844
     - -15.1
     - not routed
     - not routed
     - 13,500 (synthesis)
     - 82,367 (synthesis), 81,097 (placed)
   * - third placement (``third_placement.rst``)
     - ``3a7020b``
     - global and detailed placement
     - -253.5 (scan enable); functional -46.9
     - -850.7 (functional)
     - -15.2
     - not routed
     - not routed
     - 14,037 (synthesis)
     - 89,225 (synthesis), 88,080 (placed)

Worst setup slack per pair of clocks at the slow corner, functional view (test controls at 0), third placement (ps):

.. list-table::
   :header-rows: 1

   * - launch, capture
     - clk_core
     - clk_half
     - clk_qtr
   * - clk_core
     - -46.9
     - -6.8
     - 839.1
   * - clk_half
     - -11.2
     - 1388.4
     - 1826.0
   * - clk_qtr
     - 195.5
     - not timed (no path)
     - 2073.4

The second placement's table, for comparison: clk_core to clk_core -408.9, to clk_half -568.0, to clk_qtr -106.7; clk_half to clk_core -16.7.

Hold per pair of clocks is not read yet; it is judged after the clock tree.
