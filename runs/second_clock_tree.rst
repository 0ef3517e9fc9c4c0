Second clock tree
=================

Run: ``make cts`` on commit ``f95199f`` (eight threads), from a new placement of the same RTL, followed by the project's clock report, slack table and utilization scripts on the resulting database (placement parasitics, one corner a session).

The stage now places the dividers, their output inverters and the clock multiplexers beside the clk_core pin and clocks them from one root buffer there, removes the balancer's delay chains, and gives each group of registers under a clock gate, a register tree or a divided root a measured chain of small buffers at its top. Setup repair no longer sees paths from ``scan_en``. A first attempt on commit ``45cd7b0`` still repaired those paths and was stopped: it started at -475.3 ps with 7,729 violating endpoints, where the stage below started at -126.5 ps with 99; the 7,630 endpoints that the change removed were those reached from scan_en.

Clock report at the slow corner, func mode (the two divider registers, clocked at the root, are left out of clk_core)::

    clock      sinks     min    mean     max   skew  target
    clk_core   14668   267.0   312.1   348.8   81.8     350
    clk_half     776   299.3   348.0   361.1   61.9     420
    clk_qtr      115   271.8   282.7   301.3   29.5     420
    sh_clk         1   350.5   350.5   350.5    0.0     420
    launch    capture    pairs     min     max
    clk_core  clk_half   17066   -26.5    82.2
    clk_half  clk_core    2822   -85.0    -5.2

Every insertion target is met; clk_core's skew and the two cross-clock skews miss the 80 ps target by 1.8 to 5.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first clock tree
     - second clock tree
   * - setup after repair, slow, func
     - -864.0 ps (flow view, scan enable free)
     - +6.7 ps (slack table, test controls held)
   * - hold, fast, func
     - -291.7 ps when stopped
     - -33.0 ps, one scan hop out of ``u_clocks.qtr_div``
   * - hold, fast, shift
     - not read
     - -33.0 ps (same hop); clk_qtr to clk_core -5.5 ps
   * - hold, slow, both modes
     - not read
     - pass (+10.1 ps)
   * - hold buffers
     - 6,610 when stopped
     - 17,254 (fast) and 32 (slow)
   * - cells after the stage
     - not read
     - 108,752, above the 100,000 ceiling of the limits
   * - utilization (cells, taps and macros over the core)
     - not read
     - 61.4%

Hold repair at the fast corner started at -108.2 ps (TNS -75,709 ps) and ended at -61.8 ps; most of its 17,254 buffers sit on scan hops into SI pins. It cannot mend the hop out of each divider register, which launches at the root and is captured at a leaf.

Decided: the register groups are balanced per leaf of each register tree (``f7dee79``), which gave 43.8 ps of clk_core skew in a trial on a copy. Open: the divider registers should end their scan chains; hold buffers on SI hops should use the kit's hold cells, which the flow's list of excluded cells now bars (``*xp*``), to bring the cell count under the ceiling. Not run: routing of this database was started (runs table) but is not recorded here.
