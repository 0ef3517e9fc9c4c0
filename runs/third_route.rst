Third routed layout: the sixth clock tree routed and signed off
===============================================================

Runs: the sixth tree's global-route database (commit ``b4ed9c8``, form c of run sixth clock tree, on the placement of commit ``8194a0b``), then ``make route NUM_CORES=6 CPUS=8-13`` beside the second layout's sign-off and a CI run, the ORFS steps ``do-finish do-gds`` by hand at seven threads (what ``make final`` does from commit ``fd2281b`` on), and ``signoff run signoff/ecb.toml -j 7 -D results=FOLDER --out build/signoff/sixth`` from commit ``9b0a85e`` (without ``--record``), both modes, every corner. The ECO stage was not run (run second routed layout).

Detailed route
--------------

108 minutes for the router at six threads (the fifth tree took 94 at eight), peak 33.3 GB. Violations after each iteration::

    iteration       0       1       2      3     4     5     6
    violations  31,279   5,196   3,892     84    13    13     0
    minutes      30.0    33.3    23.1   10.3   0.6   0.1

No violation is left, and none at the register file ``u_rate``'s pins, where the fifth tree's route kept two. Wire length 800,783 um (M2 128,295, M3 229,804, M4 205,526, M5 118,338, M6 89,046, M7 29,772); no antenna violation. The routed picture, ``runs/routed.png``, is this layout's GDS (M3 to M7).

Sign-off
--------

About 26 minutes at seven cores. Verdict::

    SIGNOFF FAIL ecb (not signed off): 23 passed; failed: gatesim, routing, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

gatesim and routing fail only on their pending rows, left from the second layout ("nothing fails under the pending row"): every gate-level run passes from every start state, and no routing rule fails. drc and lvs pass. The rows are removed. record fails because ``runs/signoff.csv`` holds the second layout's figures; it is listed in ``signoff/pending`` until the next whole run with ``--record``. The other misses, in the tool's lines (shortened)::

    slack       fail setup/func/SS: -0.036703 ns, u_pacer.pass_port[0][12] to u_pacer.pass_bucket[7]; 14 of 32127
                fail hold/func/SS -0.007343 (15 endpoints), TT -0.016946 (85), FF -0.021711 ns (419 of 32122),
                u_window.g_entry[65].seq[15] to u_window.g_entry[65].seq[23]/SI; shift about the same
    clocks      fail slew/func/TT: 127.72 ps (at most 60), u_window.g_entry[65].seq[13]/CLK; 92 of 15606 pins over
    electrical  fail slew/func/SS: 154 pins over; worst output929/Y 0.3799 ns (at most 0.32), _138509_/B3 0.3777 ns
                fail slew/func/TT: 7 pins over; worst u_alloc.g_local[120].u_gate.u_cell/SE 0.3294 ns

Figures: setup -36.7 ps, hold -21.7 ps, cell area 15,106 um2, 800,784 um of wire, 70.91 mW. Against the second layout (the fifth tree): hold -21.7 ps at FF on 419 endpoints in place of -62.9 ps on 1,780; register clock slew 92 pins over (127.7 ps) in place of 877 (299.9 ps); no clock pin and no port register among the electrical and port-skew misses (the gate tree's leaf inputs were at 421 ps); output hold met; setup -36.7 ps in place of -12.0 (14 endpoints, in the pacer). The clock report's own figures for this layout (extracted parasitics) have not been read; those of the sixth tree at the global-route estimate are in ``runs/sixth_clock_tree.rst``.

gatesim passes here on all 24 runs, where the second layout's final netlist failed from seed1 and seed3. That failure was not traced, so it is not known whether it can return on another netlist.
