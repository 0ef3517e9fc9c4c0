First clock tree
================

Run: ``make cts`` on commit ``7625ccd`` (eight threads), from the placed database of the third placement's RTL and flow. The stage builds the tree with TritonCTS, reads the constraints again, repairs setup with both corners loaded, and repairs hold in a session with the fast corner alone. The hold session was stopped after 6,610 buffers because it no longer improved.

The tree builder took the 305 clock gates and the two clock multiplexers' test inputs as macro sinks of clk_core, put the registers on a second net, and balanced the gated branches by chains of delay buffers. It then balanced the clk_half tree, reached through the multiplexer's test input, against the deepest gated branch. Read afterwards with ``make clock-report`` at the slow corner (func mode, placement parasitics)::

    clock      sinks     min    mean     max   skew  target
    clk_core   14670   412.6   459.8   521.7  109.1     350
    clk_half     532   993.1  1008.5  1015.4   22.3     420
    clk_qtr      115   787.2   797.1   815.1   27.9     420
    sh_clk         1   847.1   847.1   847.1    0.0     420
    launch    capture    pairs     min     max
    clk_core  clk_half     769   435.4   550.8
    clk_half  clk_core    1566  -559.3  -507.9
    FAIL 244 register clock pins are reached by no clock

With clk_half half a nanosecond behind clk_core, setup repair ended at -864.0 ps with 7,102 violating endpoints (worst at the enable of the TX packer's clock gate), and hold repair stayed at -291.7 ps on ``u_flit.rx_ready_q`` however many buffers it added. That endpoint's capture clock was traced through the multiplexer's test input, which the flow's constraints leave free.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and setup repair
   * - worst setup slack (both corners loaded)
     - -864.0 ps, 7,102 endpoints
   * - worst hold slack, fast corner, when stopped
     - -291.7 ps after 6,610 buffers
   * - clk_core insertion, skew (slow)
     - 521.7 ps, 109.1 ps
   * - clk_half, clk_qtr insertion (slow)
     - 1015.4 ps, 815.1 ps

Decided: the dividers, their inverters and the multiplexers are placed beside the clk_core pin and clocked from the root, the balancer's delay chains are removed, and each group of registers is balanced by a measured chain at its top (second clock tree). The 244 unclocked register pins were not traced further. The database of this run was routed once as a trial of the later stages (route trial).
