Second routed layout: detailed route to the router's end, ECO attempt, whole sign-off
====================================================================================

Runs, all on commit ``8194a0b`` (fifth clock tree, scan chain 7 with the divider registers in its middle) rebuilt from an empty build folder: ``make grt NUM_CORES=8 CPUS=0-7``, then ``make route`` at eight threads (CPUs 0 to 7, with tree runs on CPUs 8 to 13 beside it), then ``make eco``, which was ended (below), then the ORFS steps ``do-finish do-gds`` on the routed database by hand (what ``make final`` does from commit ``fd2281b`` on), then ``signoff run signoff/ecb.toml -j 8 --record`` on it, both modes, every corner. Before the route, on the same placement: ``make scan-sim`` on ``3_place.odb`` passed all nine chains (chain 7 of 1,945 flops, 3,920 bits checked), and ``signoff run --only structure,crossings`` on a copy of the placed database passed with the new ``[[allow]]`` and ``[[crossing]]`` entries.

Global route
------------

Pin access 5.5 minutes, global route 2.8 minutes, zero overflow after the extra iterations; M2 at 53.68% of its reduced capacity, 36.78% over all layers; 104,666 cells after the repair hook (worst setup +1.8 ps on the flow's constraints). The clock report on this database is in ``runs/sixth_clock_tree.rst`` (the fifth tree's column).

Detailed route
--------------

94 minutes for the router at eight threads (stage 95.3 minutes), peak 34.0 GB. Violations after each iteration::

    iteration       0       1       2      3     4     5 ... 60
    violations  32,840   5,495   4,126    107     5     2      2
    minutes      24.2    29.7    19.8    9.7   1.2   under 0.2 each

The first layout's first iteration had left 55,669. The two that remain are Lef58EolKeepOut on M4 at the pins ``read_data[35]`` to ``[37]`` of the register file ``u_rate`` (x = 95.731 um), and the router's 55 further iterations did not move them. Wire length 807,450 um (M2 127,782, M3 231,266, M4 207,644, M5 119,406, M6 91,350, M7 29,999); no antenna violation; 61% utilization.

ECO stage
---------

``make eco``, first round (setup, slow corner, ``func``), on extracted parasitics: worst setup +179.3 ps and worst hold -168.5 ps on the flow's constraints at the slow corner; ``repair_timing`` found no setup violation and changed no cell. The script then ran ``detailed_route`` anyway. The router read the guides of all 105,088 nets, ran track assignment on all of them and started a full first iteration: 1,539,848 violations at 30% and 2,469,338 at 60 to 70%, memory 40 GB, when the kernel's out-of-memory killer ended it (exit 137) 13 minutes in. A detailed route in a new session does not keep the existing wiring here; it routes every net that has guides. Decided: ``make final`` takes the routed database as it is (commit ``fd2281b``), the ECO stage writes beside it and skips the router when no cell changed. Handing the router the guides of the changed nets alone is the next thing to try; it has not been run.

Sign-off
--------

31 minutes at eight cores. Verdict::

    SIGNOFF FAIL ecb (not signed off): 21 passed; failed: gatesim, drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` and ``lvs`` fail only because their rows were still in ``signoff/pending`` ("nothing fails under the pending row"): both checks passed every item (drc on 63 of the die's 315 windows, as the tool draws them; lvs traces metal and vias to the cells' pins, since the kit has no LVS deck). Their rows are removed. ``structure``, ``crossings`` and ``goals`` pass now (the ``[[allow]]`` and ``[[crossing]]`` entries, and the sweep measured within one running epoch). The other misses, in the tool's lines (shortened)::

    gatesim     fail final/test=workload (and the 11 other runs): fails from seed1, seed3: ERROR cycle 2: local
                queue 312 granted beyond its depth
    routing     fail rules/Lef58EolKeepOut/M4: 2: u_rate.read_data[35] and [36], [35] and [37] at 95.731 um
    slack       fail setup/func/SS: -0.011953 ns, u_clocks.rst to u_flit.pop_used[2]; 10 of 32127
                fail hold/func/SS -0.051996, TT -0.054413, FF -0.062874 ns (1780 of 32122 endpoints),
                u_flit.report_head[66] to u_window.ovw_word[2]; shift the same
                fail output_hold/func/FF: -0.005959 ns, u_flit.out_flit[205] to sh_tx_flit[205]; 8 of 284
    clocks      fail slew/func/TT: 299.93 ps (at most 60), u_pacer.return_base[4]/CLK; 877 of 15606 pins over
                fail port_skew/func/SS/clk_core: 0.13028 ns (at most 0.05555), u_north.gnt0_free[2]/CLK at 0.2937,
                mean 0.424; 1 of 115 port registers over (TT 0.105, FF 0.091)
    electrical  fail slew/func/SS: 199 pins over; worst clkbuf_leaf_3_clk_core/A 0.4212 ns (at most 0.32)

Against the first routed layout: setup -12.0 ps in place of -48.5; hold -62.9 ps at FF in place of -181.6 (1,780 endpoints in place of 4,216); register clock slew 877 pins over in place of 1,544; the divider registers no longer count as port registers (port skew 130 ps on one north register in place of 313 ps); electrical 199 pins in place of 153, 421 ps in place of 480. ``--record`` wrote ``runs/signoff.csv`` (setup -0.011953 ns, hold -0.062874 ns, 807,450 um of wire, 73.93 mW).

gatesim is new: the previous layout passed all 24 items. Read so far: the synthesised netlist passes from every start state, and so does the final netlist from seed2 and from all ones; from seed1 and seed3 the final netlist presents a north grant at cycle 2, before the core reset, entered at edge 1, takes effect, and the bench's buffer-manager model takes it and counts it against its queue depths. The interface specification lets a transfer in the first six cycles after ``rst_core_n`` falls happen or not. Later errors (a remote die's queues at cycle 41, local queues 69 to 71 and 312 to 314 from cycle 8,523) have not been traced to that first transfer, so the miss is listed as it stands.

What is decided: the clock-tree misses (clocks, electrical, most of the hold) are the fifth tree's, and the sixth tree (``runs/sixth_clock_tree.rst``) addresses them; its detailed route was started at six threads on CPUs 8 to 13 after this sign-off and is recorded in the runs table as far as it went.
