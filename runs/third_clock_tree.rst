Third clock tree
================

Run: ``make cts`` on commit ``f7dee79`` (eight threads), from the same placed database as the second clock tree, then the clock report, slack table and utilization scripts (placement parasitics, one corner a session). The only change to the stage is that each group of registers under a register tree is now the leaf buffer's group rather than the whole tree's, so the chains at the leaves even out the register tree itself.

Clock report, func mode (divider registers left out of clk_core)::

    clock      sinks   slow min/mean/max        skew   fast min/mean/max        skew
    clk_core   14668   292.1 / 324.1 / 347.1    54.9   194.7 / 220.8 / 248.8    54.1
    clk_half     776   347.8 / 354.6 / 361.5    13.7   225.5 / 230.5 / 257.2    31.7
    clk_qtr      115   282.4 / 288.8 / 301.3    18.9   179.7 / 182.5 / 197.8    18.2
    sh_clk port          399.6                          262.9
    cross-clock skew, slow: -72.9 to +47.6 ps; fast: -53.0 to +44.8 ps
    clock report, slow corner: pass
    clock report, fast corner: pass

Every insertion and skew target of the clock tree is now met at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - second clock tree
     - third clock tree
   * - clk_core skew, slow
     - 81.8 ps
     - 54.9 ps
   * - worst cross-clock skew, slow
     - -85.0 ps
     - -72.9 ps
   * - setup, slow, func (slack table)
     - +6.7 ps
     - -9.6 ps, ``u_alloc.window_push[3]`` to ``u_window.target[70]``
   * - hold, fast, func and shift
     - -33.0 ps
     - -39.1 ps, scan hop out of ``u_clocks.half_div``
   * - hold, fast, shift, clk_qtr to clk_core
     - -5.5 ps
     - -12.6 ps, ``u_north.report_applied[14]`` to ``loc_rpt_applied[14]``
   * - hold buffers (fast, slow)
     - 17,254 and 32
     - 17,000 and 27
   * - cells, utilization
     - 108,752, 61.4%
     - 109,766, 61.6%

Setup repair ended at +0.3 ps by its own count, with both corners loaded; the hold buffers added after it cost the window push path 10 ps. The slack table's -9.6 ps is left for repair after global routing and the ECO stage. The divider scan hops and the cell count remain as in the second clock tree.

Not run: global and detailed routing of this database.
