Runs
====

Each row is one run of the flow on the commit named. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the setup uncertainty of the limits, placement parasitics, ideal clocks up to the third placement and propagated clocks from the clock tree on, read by ``make report-timing`` or ``make slack-table``; "logic" and "functional" slack hold ``scan_en`` and ``scan_mode`` at 0. Hold is at the fast corner. Overflow and DRC count are from the router's own reports. Five databases have been through the whole sign-off: the fourth clock tree after one detailed-route iteration (run first routed layout), the fifth, sixth and seventh trees routed to the router's end (runs second, third and fourth routed layout), and the seventh tree with the scan enable tree built after global placement (run fifth routed layout, which the build of release 1.0 repeated exactly); their slack figures are sign-off's, with extracted parasitics.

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
   * - first clock tree (``first_clock_tree.rst``)
     - ``7625ccd``
     - clock tree, setup repair, hold repair stopped
     - -864.0 (flow view)
     - -446,900 (flow view)
     - -291.7 when stopped
     - not routed
     - not routed
     - not read
     - not read
   * - route trial (``route_trial.rst``)
     - ``f342b59`` (first clock tree's database)
     - global route; detailed route stopped in its second iteration
     - not read
     - not read
     - not read
     - 0 after 30 extra iterations
     - 51,994 after the first iteration
     - not read
     - not read
   * - second clock tree (``second_clock_tree.rst``)
     - ``f95199f``
     - clock tree, setup and hold repair
     - +6.7 (func, slow)
     - 0 (func, slow)
     - -33.0 (fast, func and shift)
     - not routed
     - not routed
     - 15,719 (cells and taps)
     - 108,752
   * - global route of the second clock tree (``second_tree_global_route.rst``)
     - ``f95199f``
     - global route; its repair not finished
     - not read
     - not read
     - not read
     - 0 after the extra iterations
     - not routed
     - not read
     - 108,752
   * - third clock tree (``third_clock_tree.rst``)
     - ``f7dee79``
     - clock tree, setup and hold repair
     - -9.6 (func, slow)
     - not read
     - -39.1 (fast, func and shift)
     - not routed
     - not routed
     - 15,792 (cells and taps)
     - 109,766
   * - fourth clock tree (``fourth_clock_tree.rst``)
     - ``3101fbf``
     - placement, clock tree, setup and hold repair (kit's hold cells)
     - 0.0 (func, slow)
     - not read
     - +1.4 (fast, func); +3.8 (fast, shift)
     - not routed
     - not routed
     - not read
     - 100,040
   * - routing of the fourth clock tree (``fourth_tree_routing.rst``)
     - ``3101fbf``
     - global route with its repair; detailed route stopped in its second iteration
     - -14.2 (func, slow, global-route estimate)
     - -10.8 (the hook's own count)
     - -166.9 (fast, func); -46.7 (fast, shift)
     - 0 after 30 extra iterations
     - 55,669 after the first iteration
     - 15,401 (cells and taps)
     - 100,799
   * - first routed layout and first whole sign-off (``first_route.rst``)
     - ``3101fbf`` databases, ORFS steps of ``e01b021``
     - one detailed-route iteration, fill, final database, GDS, ``signoff run`` in full: SIGNOFF FAIL
     - -48.5 (sign-off, SS, 40 endpoints)
     - -584 (sign-off, SS)
     - -181.6 (sign-off, FF, 4,216 endpoints); -116.1 (SS)
     - 0 (global route of the fourth tree)
     - 55,669 (router); 2,239 shorts (sign-off ``lvs``)
     - 15,270 (sign-off)
     - 89,217 (synthesis, sign-off ``size``)
   * - fifth clock tree, second form (``fifth_clock_tree.rst``)
     - ``269b797``
     - clock tree, hold repair, global route with its repair
     - -12.3 (func, slow, global-route estimate); +0.4 (the hook's own count)
     - 0.0 (the hook's own count)
     - -115.7 (fast, func); -102.1 (fast, shift)
     - 0, no rule dropped, 4.0 minutes
     - not routed
     - 15,329 (cells and taps)
     - 101,755
   * - second routed layout (``second_route.rst``)
     - ``8194a0b``, final steps of ``fd2281b``
     - clock tree, global route, detailed route to the router's end, ECO attempt (ended out of memory), final database, GDS, ``signoff run`` in full: SIGNOFF FAIL
     - -12.0 (sign-off, SS, 10 endpoints)
     - -45.7 (sign-off, SS)
     - -62.9 (sign-off, FF, 1,780 endpoints); -52.0 (SS)
     - 0 after the extra iterations
     - 2 (router, Lef58EolKeepOut on M4); sign-off ``drc`` and ``lvs`` pass
     - 15,448.9 (sign-off)
     - 104,666 (after global route)
   * - sixth clock tree, form c (``sixth_clock_tree.rst``)
     - ``b4ed9c8``
     - clock tree, hold repair, global route with balance and repair
     - -42.9 (func, slow, clk_half to clk_core, global-route estimate); -0.4 (the hook's own count)
     - -0.5 (the hook's own count)
     - -21.6 (fast, func); -4.8 (fast, shift)
     - 0 after the extra iterations
     - not routed at this row (run third routed layout)
     - not read
     - 99,697
   * - third routed layout (``third_route.rst``)
     - ``b4ed9c8``, final steps of ``fd2281b``, sign-off from ``9b0a85e``
     - detailed route to the router's end, final database, GDS, ``signoff run`` in full: SIGNOFF FAIL
     - -36.7 (sign-off, SS, 14 endpoints)
     - -148.6 (sign-off, SS)
     - -21.7 (sign-off, FF, 419 endpoints); -7.3 (SS)
     - 0 after the extra iterations
     - 0 (router, after its 7th iteration); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 15,106 (sign-off)
     - 99,697 (after global route)
   * - restart number and restart of one remote die (``restart_number.rst``)
     - ``7bf7215``, bench on ``db22b5e``
     - synthesis only; bench and message model pass
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 14,203 (synthesis)
     - 90,623 (synthesis, sign-off ``size``)
   * - seventh clock tree (``seventh_clock_tree.rst``)
     - RTL of ``13f9664``, flow of ``1ac6bde``
     - synthesis to global route with the tree's second balance and repair
     - -40.4 (func, slow, clk_half to clk_core, global-route estimate); +0.4 (the hook's own count)
     - 0.0 (the hook's own count)
     - -68.2 (fast, func, scan hop out of the divider register)
     - 0
     - not routed at this row
     - 15,424
     - 100,940 (after global route)
   * - ECO stage (``eco_stage.rst``)
     - ``bcfca6e`` (``make eco``) on the third routed layout's database
     - setup round at SS (no change); hold round at FF repaired and stopped before its detailed route; detailed-route trials of five hold cells ended at 8 to 19 GB in the router's first iteration
     - +182.9 (flow's constraints, SS, extracted); sign-off not run
     - not read
     - -44.0 (flow's constraints, FF, 1,021 endpoints) before the hold round
     - not read
     - 0 in every trial, each ended within the router's first iteration
     - not read
     - 357 hold cells added by the hold round, not routed
   * - ECO by threshold-voltage swaps, trial (``eco_stage.rst``)
     - ``264baa1`` (``flow/eco_swap.tcl``) on the third routed layout's database
     - one setup round at SS and one hold round at FF, each in a session of one core
     - -36.7 before, +14.6 after (200 cells to SLVT), extracted, same figure as sign-off's
     - not read
     - -21.7 (FF, 413 endpoints); no buffer to slow down
     - no wire changed
     - no wire changed
     - not read
     - 99,697 (unchanged)
   * - second routed layout gatesim (``second_route_gatesim.rst``)
     - bench of ``a605f3e`` on the second layout's kept netlists
     - gate-level simulation of the twelve runs from four start states
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 48 of 48 runs pass on the final and on the synthesized netlist
   * - fourth routed layout (``fourth_route.rst``)
     - RTL and flow of ``d0123fe``, ECO rounds of ``ba82b30``
     - synthesis to GDS with hold after global route and the swap ECO; ``signoff run`` in full: SIGNOFF OPEN (electrical)
     - +8.8 (sign-off, SS)
     - 0 (sign-off)
     - +2.0 (sign-off, FF); +14.3 (TT); +18.8 (SS)
     - 0
     - 0 (router, 59 minutes at eight threads); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 15,184 (sign-off)
     - 99,673 (final); 87,913 synthesized
   * - fifth routed layout (``fifth_route.rst``)
     - ``aa243cf`` from an empty build; sign-off again at ``197660b``
     - synthesis to GDS with the scan enable tree built after global placement; ``make signoff`` in full: SIGNOFF PASS at ``197660b`` (see the record)
     - +7.3 (sign-off, SS)
     - 0 (sign-off)
     - +1.2 (sign-off, FF); +6.6 (TT); +7.4 (SS)
     - 0
     - 0 (router, 56.5 minutes at eight threads); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 15,107 (sign-off)
     - 99,623 (final); 87,913 synthesized
   * - release 1.0 (``release_1_0.rst``)
     - ``f902209`` from an empty build, one ``make signoff``, then ``make handoff`` and ``signoff run --release``
     - synthesis to GDS, sign-off, reports, both simulations and the hand-off views: SIGNOFF PASS, 4 of 4 steps, hand-off 10 of 10 checks
     - +7.3 (sign-off, SS)
     - 0 (sign-off)
     - +1.2 (sign-off, FF); +6.6 (TT); +7.4 (SS)
     - 0
     - 0 (router, 55.9 minutes at eight threads, peak 33.9 GB); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 15,107 (sign-off)
     - 99,623 (final); 87,913 synthesized; the final database equals the fifth routed layout's
   * - sign-off of ``c976a04`` on the release 1.0 build (``release_1_0.rst``)
     - ``c976a04``, whose stage inputs equal ``f902209``'s; testbench with the workload floor and the new reset cases
     - ``signoff run --record`` in full: SIGNOFF PASS, 28 passed; power 76.17 mW
     - +7.3 (sign-off, SS)
     - 0 (sign-off)
     - +1.2 (sign-off, FF)
     - 0
     - as release 1.0
     - 15,107 (sign-off)
     - as release 1.0
   * - rebuild at 6a0a036 (``rebuild_6a0a036.rst``)
     - ``6a0a036`` from an empty build (a comment of ``flow/pdn.tcl`` changed), one ``make signoff``, then ``make handoff``
     - synthesis to GDS, sign-off, reports, both simulations and the hand-off views: SIGNOFF PASS, 28 passed, 4 of 4 steps, hand-off 10 of 10 checks; record unchanged
     - +7.3 (sign-off, SS)
     - 0 (sign-off)
     - +1.2 (sign-off, FF); +6.6 (TT); +7.4 (SS)
     - 0
     - 0 (router, 59.1 minutes at eight threads, peak 33.5 GB); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 15,107 (sign-off)
     - 99,623 (final); 87,913 synthesized; 780,917 um of wire, as release 1.0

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

Worst slack per pair of clocks after the second clock tree (``make slack-table``, placement parasitics, propagated clocks), ps. Setup at the slow corner in ``func``; hold at the fast corner in ``func`` and, after the slash, in ``shift``:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - clk_core
     - clk_half
     - clk_qtr
   * - clk_core
     - setup 6.7; hold -33.0 / -33.0
     - setup 85.4; hold 12.8 / 48.9
     - setup 661.2; hold 27.8 / 48.6
   * - clk_half
     - setup 10.8; hold 41.3 / 10.5
     - setup 1313.0; hold 3.1 / 10.1
     - setup 1697.5; hold 149.3 / no path
   * - clk_qtr
     - setup 239.4; hold 24.4 / -5.5
     - no path
     - setup 1996.1; hold 8.1 / 10.8

At the slow corner every hold slack is positive in both modes (worst +10.1 ps in ``func``, +24.4 ps in ``shift``).

Worst slack per pair of clocks after the fourth clock tree's global route (``make slack-table`` on ``5_1_grt.odb``, global-route estimate), ps. Setup at the slow corner in ``func``; hold at the fast corner in ``func`` and, after the slash, in ``shift``:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - clk_core
     - clk_half
     - clk_qtr
   * - clk_core
     - setup -3.6; hold -166.9 / -46.7
     - setup 52.3; hold 9.8 / 49.7
     - setup 669.6; hold 36.3 / 18.9
   * - clk_half
     - setup -14.2; hold 37.9 / 3.7
     - setup 1317.8; hold -2.6 / 1.4
     - setup 1733.3; hold 112.7 / no path
   * - clk_qtr
     - setup 556.2; hold 38.8 / 5.3
     - no path
     - setup 1981.8; hold -21.1 / 7.6

The same tables on the fourth clock tree's own database (placement parasitics) all pass: setup 0.0 at the slow corner, hold +1.4 (fast, func), +3.8 (fast, shift), +5.2 (slow).

Worst slack per pair of clocks after the fifth clock tree's global route (commit ``269b797``, ``make slack-table`` on ``5_1_grt.odb``, global-route estimate), ps. Setup at the slow corner in ``func``; hold at the fast corner in ``func`` and, after the slash, in ``shift``:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - clk_core
     - clk_half
     - clk_qtr
   * - clk_core
     - setup 0.4; hold -115.7 / -102.1
     - setup 27.3; hold 18.8 / 58.5
     - setup 774.9; hold 12.0 / 9.2
   * - clk_half
     - setup -12.3; hold 28.0 / -6.1
     - setup 1325.4; hold -2.4 / -2.4
     - setup 1801.2; hold 65.3 / no path
   * - clk_qtr
     - setup 505.1; hold 52.7 / 19.2
     - no path
     - setup 1984.4; hold -15.0 / 6.3

At the slow corner hold misses within clk_core (-61.5 ps in ``func``, the divider register to ``scan_out[7]``; -32.5 ps in ``shift``) and within clk_qtr (-3.6 ps in ``func``, from the input ``nq_occ_data[92]``).

Worst slack per pair of clocks after the sixth clock tree's global route (commit ``b4ed9c8``, form c, ``make slack-table`` on ``5_1_grt.odb``, global-route estimate), ps. Setup at the slow corner in ``func``; hold at the fast corner in ``func`` and, after the slash, in ``shift``:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - clk_core
     - clk_half
     - clk_qtr
   * - clk_core
     - setup -0.4; hold -21.6 / -4.8
     - setup 33.2; hold 17.5 / 58.7
     - setup 754.1; hold 13.7 / 18.7
   * - clk_half
     - setup -42.9; hold 32.0 / 3.1
     - setup 1364.3; hold -0.3 / -0.3
     - setup 1736.6; hold 94.8 / no path
   * - clk_qtr
     - setup 230.2; hold 51.8 / 19.3
     - no path
     - setup 1984.3; hold -13.6 / 9.3

At the slow corner in ``func`` the worst hold slacks are -5.8 ps (clk_core to clk_core) and -7.1 ps (clk_qtr to clk_qtr).
Worst slack per pair of clocks on the fourth routed layout (``make reports SPEF_DIR=build/signoff/full/parasitics``, sign-off's extracted parasitics), ps. Each cell gives ``func`` / ``shift``, setup and hold at the slow (SS) and the fast (FF) corner:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - clk_core, clk_core
     - 8.8 / 4260.4
     - 362.0 / 4453.8
     - 18.8 / 26.7
     - 2.0 / 6.6
   * - clk_core, clk_half
     - 48.9 / 8731.3
     - 358.2 / 9161.6
     - 34.4 / 105.0
     - 18.1 / 57.4
   * - clk_core, clk_qtr
     - 711.8 / 4305.6
     - 816.6 / 4468.7
     - 94.4 / 96.7
     - 57.9 / 57.6
   * - clk_half, clk_core
     - 48.8 / 8741.4
     - 501.1 / 9162.5
     - 105.5 / 50.3
     - 39.8 / 7.3
   * - clk_half, clk_half
     - 1421.4 / 9055.5
     - 1747.4 / 9327.0
     - 29.9 / 31.4
     - 9.1 / 9.1
   * - clk_half, clk_qtr
     - 1816.6 / none
     - 1921.5 / none
     - 129.6 / none
     - 76.9 / none
   * - clk_qtr, clk_core
     - 268.4 / 4510.6
     - 402.2 / 4613.3
     - 126.9 / 56.2
     - 37.5 / 4.2
   * - clk_qtr, clk_half
     - none / none
     - none / none
     - none / none
     - none / none
   * - clk_qtr, clk_qtr
     - 1992.0 / 9331.7
     - 2138.4 / 9504.3
     - 34.0 / 34.0
     - 11.4 / 11.4

Worst slack per pair of clocks on the fifth routed layout, the final layout (``make reports SPEF_DIR=build/signoff/full/parasitics`` within ``make signoff``, sign-off's extracted parasitics), ps. Release 1.0 has the same final database. Each cell gives ``func`` / ``shift``, setup and hold at the slow (SS) and the fast (FF) corner:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - clk_core, clk_core
     - 7.3 / 4247.9
     - 354.0 / 4444.3
     - 7.4 / 5.6
     - 1.2 / 1.2
   * - clk_core, clk_half
     - 48.0 / 8748.5
     - 368.0 / 9175.2
     - 26.2 / 96.4
     - 6.3 / 49.5
   * - clk_core, clk_qtr
     - 726.6 / 4309.2
     - 826.2 / 4471.5
     - 78.8 / 93.7
     - 46.7 / 53.3
   * - clk_half, clk_core
     - 37.9 / 8730.2
     - 486.5 / 9147.6
     - 104.1 / 50.8
     - 42.3 / 10.9
   * - clk_half, clk_half
     - 1425.9 / 9070.6
     - 1754.8 / 9335.9
     - 31.1 / 32.9
     - 9.2 / 10.4
   * - clk_half, clk_qtr
     - 1823.7 / none
     - 1924.7 / none
     - 121.6 / none
     - 73.1 / none
   * - clk_qtr, clk_core
     - 278.9 / 4520.2
     - 411.8 / 4620.3
     - 128.1 / 58.1
     - 36.6 / 3.2
   * - clk_qtr, clk_half
     - none / none
     - none / none
     - none / none
     - none / none
   * - clk_qtr, clk_qtr
     - 1992.6 / 9329.7
     - 2139.3 / 9502.5
     - 30.9 / 30.9
     - 7.8 / 8.6
