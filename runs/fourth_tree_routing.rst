Routing of the fourth clock tree
================================

Run: ``make grt`` on commit ``3101fbf`` (eight threads), then ``make route NUM_CORES=14 CPUS=0-13`` (fourteen threads) from its database, then the clock report, the slack tables, the Vt share and utilization scripts on ``5_1_grt.odb`` with the global-route estimate of parasitics.

Global route
------------

Pin access took 8.4 minutes and the global route 22.6 minutes; the whole stage, with its hook, 38.8 minutes. The router again needed its 30 extra iterations and dropped the non-default rule of 20 clock nets, all roots of the allocator's gated local-count trees (``clknet_0_u_alloc.g_local[N].u_gate.gclk``, GRT-0273). It reached zero overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              710249        354969           49.98%             0 /  0 /  0
    M3              993509        453572           45.65%             0 /  0 /  0
    M4              770364        291818           37.88%             0 /  0 /  0
    M5              755962        164555           21.77%             0 /  0 /  0
    M6              506898        120716           23.81%             0 /  0 /  0
    M7              540345         45456            8.41%             0 /  0 /  0
    Total          4277327       1431086           33.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1024179 um

Antenna checking found no violation. The hook renamed 519 nets that share an instance's name, repaired 118 slew and one capacitance violation (174 buffers on 115 nets) and 107 setup endpoints, and ended at::

    worst slack max -3.6
    tns max -10.8

Reports on ``5_1_grt.odb`` (global-route estimate), worst slack per mode and corner, ps:

.. list-table::
   :header-rows: 1

   * - table
     - worst
     - where
   * - setup, slow, func
     - -14.2 (clk_half to clk_core), -3.6 (clk_core)
     - ``u_flit.die_ready[3]`` and ``u_alloc.room_push[2]`` to ``u_alloc.grant_count[3][0]``
   * - hold, slow, func
     - -104.0
     - scan hop ``u_alloc.g_local[34].value[10]`` to ``u_alloc.g_local[56].value[15]``
   * - hold, slow, shift
     - -10.8
     - scan hop into ``u_alloc.sample_select[56]``
   * - hold, fast, func
     - -166.9 (clk_core), -21.1 (clk_qtr), -2.6 (clk_half)
     - scan hop into ``u_alloc.g_local[127].value[23]``
   * - hold, fast, shift
     - -46.7
     - ``u_alloc.report_member_now[0]`` to the enable of ``u_alloc.g_local[56]``'s clock gate

Clock report on ``5_1_grt.odb``::

    clock      sinks   slow min/mean/max        skew    fast min/mean/max        skew
    clk_core   14668   248.5 / 368.7 / 569.9    321.4   173.8 / 262.0 / 470.8    297.0
    clk_half     776   350.8 / 372.6 / 380.0     29.2   231.0 / 243.5 / 271.7    40.7
    clk_qtr      115   321.5 / 329.6 / 365.2     43.7   209.2 / 214.1 / 251.6    42.4
    sh_clk port          425.7                           282.4
    FAIL clk_core insertion 569.9 ps, above 350; FAIL clk_core skew 321.4 ps, above 80
    FAIL sh_clk insertion 425.7 ps, above 420 (slow)

Utilization and Vt share (``make utilization vt-share``)::

    database     stage       core um2 macro um2  cell um2   plan   free  start   cells
    3_place.odb  placed         29192      2200     13779  54.7%  51.1%  48.1%   88132
    5_1_grt.odb  routed         29192      2200     15401  60.3%  57.1%  48.1%  100799
    FAIL 5_1_grt.odb holds 100799 cells, above the ceiling of 100000 in the limits
    Vt share: pass, SLVT 10.1% of the cells

Scan shift simulation (``make scan-sim DB=.../5_1_grt.odb``): all nine chains pass, chain 7 (1,944 flops, ending on the divider registers) not inverting; it passes on the placed database as well.

Diagnosis. With the global route's layers in place of the tree stage's estimate (clock wires at M5's resistance), 5,726 clk_core registers arrive after 350 ps and 1,703 after 450 ps. The late ones are the gated groups: all 128 of the allocator's local counts (24 registers each), 15 of the pacer's buckets and the rate table's write registers. On the worst path the wire from ``clkbuf_1_0_0_clk_core`` (fanout 12, 87 fF) to ``clkbuf_leaf_4_clk_core`` takes 160 ps with a 481 ps slew at the leaf's input, and the wire from that leaf to the balancing chain of ``u_alloc.g_local[56]``'s gate another 98 ps at a 298 ps slew: the upper tree and the leaves were sized for wire that is now slower, and the gated groups have the most levels below them. The tree stage balances at placement parasitics only, so it cannot see this; the hold misses above are the scan hops from a register on an early leaf into a gated group on a late one.

Detailed route (stopped)
------------------------

The detailed router's first iteration took 66.8 minutes at fourteen threads (the route trial's took 98 minutes at eight) and ended with 55,669 violations (43,569 counted at 100%), most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    767      0    640      0    104      0     65      0
    EOL                  0   2678      0    917      0    574      0    122      0     23      0     13
    Metal Spacing      268   1454      0   3740      0   1410      0    578      0    259      0     75
    Recheck             25   6125      0   4142      0   1272      0    383      0    122      0     31
    Short                0   5157    273   2025     51   1083     65    411     19    301      4     46
    eolKeepOut           0  13731      0   3035      0   2876      0    636      0    129      0     39
    peak memory 38.7 GB; wire 823,641 um, 1,263,480 vias

The second iteration had reached 50% with 44,472 violations after 39 minutes, with the router's memory at 44.8 GB of the machine's 48 GB. It was stopped there, 115 minutes after it started, since it could not end before this work had to land and it stood near the machine's memory limit. No routed database, ECO round, final database or GDS exists yet, and ``signoff run`` has not been run on a layout.

Decided for the next routing run:

- The tree must be balanced with routed wire. Route the clock nets first (or estimate them with the global route's layers) before the balancing chains are measured, and rebalance after global routing; the gated groups need their chains against that estimate.
- Run the detailed router at eight threads or fewer: at fourteen its memory reached 44.8 GB in the second iteration.
- Crowding on M2 and M3 is the main source of the router's violations (eolKeepOut 13,731 and shorts 5,157 on M2). The balancing chains (2,238 buffers) and hold cells (7,851) add to it; fewer, slower delay cells on the chains and fewer scan hops across leaves (a stitch order that follows the tree's leaves) both lower it.
