Fifth routed layout: scan enable tree from placed positions
===========================================================

Runs: a fresh clone of commit ``824bfe7`` with an empty build folder, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The run was stopped in its detailed route and the clone brought to commit ``aa243cf``, which sets the hold margin after global route back to 10 ps (below). ``make signoff`` then found synthesis to global route up to date by their content hashes and ran on from the hold stage after global route: detailed route, ECO rounds, final database and GDS, the whole ``signoff run --record``, ``make reports`` on sign-off's parasitics, ``make scan-sim`` and ``make xprop-sim``. That run took 112 minutes.

Cause and fix
-------------

On the fourth routed layout, 35 scan enable pins missed the 320 ps slew limit at SS (up to 385.7 ps). The scan stitch builds the enable tree before global placement, which then moves the registers apart. A first-level buffer's 32 loads were spread over a median of 65.3 um and up to 180.1 um after global placement. The tree is now built again after global placement from the placed positions, with 16 loads for each first-level buffer (``flow/scan_enable_tree.tcl``). Global placement still sees the first tree, so the rest of the placement is that of the fourth layout.

::

    scan enable tree before: first-level spread median 65.3 um, largest 180.1 um
    scan enable tree: 561 buffers removed, 17206 loads back on scan_en
    scan enable level 1: 1076 buffers of BUFx4_ASAP7_75t_L, up to 16 loads
    scan enable level 2: 45 buffers of BUFx8_ASAP7_75t_L, up to 24 loads
    scan enable tree after: first-level spread median 7.9 um, largest 45.7 um

The first attempt also raised the hold margin after global route from 10 to 15 ps, to leave the 4 to 6 ps that hold inside a block can lose in flat timing. Its fast session added 1,755 hold cells (892 at 10 ps on the fourth layout) and reached only +9.8 ps, and the slow session then read setup at -123.9 ps on the global route's estimate (-88.1 ps at 10 ps). The ECO's swaps had closed -65.0 ps on the fourth layout, and nothing showed that they would close this, so the run was stopped in its detailed route and the margin set back to 10 ps.

Results
-------

::

    stage                         figure
    placement                     89,728 cells; repair after placement 5,520 buffers on 1,313 nets
    clock gates                   303 gates cloned into 1,106 more (scan stitch)
    hold cells after the tree     1,727 (fast corner)
    global route                  0 overflow, M2 53.0%, total 35.2%; balance target 348.7 ps, 5 passes; setup -2.2 ps after repair
    hold after global route       fast: -15.7 ps before, 899 hold cells, -0.8 ps after; slow: +11.0 ps, none added, setup -85.6 ps
    detailed route                56.5 minutes at eight threads, peak 34.2 GB, 0 violations, 780,917 um
    ECO round 1 (SS, func setup)  -63.0 ps on 33 endpoints before, +7.3 ps after, 91 cells to SLVT
    ECO rounds 2 and 3 (FF hold)  +1.2 ps (func and shift), nothing to swap
    ECO round 4 (SS, func setup)  +7.3 ps, nothing to swap

Sign-off, first whole run (commit ``aa243cf``)::

    FAIL  electrical   13 of 14 items passed
            slew/func/SS 0 pins over; worst _129757_/A 0.3069 ns (at most 0.32)
            pending/* nothing fails under the pending row ecb:electrical: remove the row
    SIGNOFF FAIL ecb (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 reports passed, 0 failed
    SCAN PASS
    XPROP PASS

Every check passed. The electrical item failed only because the pending row had nothing left under it, so the row was removed (commit ``197660b``) and ``make signoff`` run again in the same checkout, whose stages were all up to date. Its result::

    SIGNOFF PASS ecb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 reports passed, 0 failed
    SCAN PASS
    XPROP PASS
    4 passed, 0 failed

``signoff run signoff/ecb.toml --release -j 6 --out build/signoff/release`` ran beside it on the same build at ``197660b``, in 39 minutes::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS ecb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` is the record of the ``make signoff`` run at ``197660b``.

::

                                     fourth routed layout     fifth routed layout
    electrical, SS                   35 pins, 385.7 ps        0 pins, 306.9 ps
    setup, SS func                   +8.8 ps                  +7.3 ps
    hold, FF / TT / SS               +2.0 / +14.3 / +18.8     +1.2 / +6.6 / +7.4 ps
    clk_core insertion, SS / FF      336.5 / 248.9 ps         332.0 / 249.7 ps (largest)
    clk_core skew, SS / FF           46.1 / 61.0 ps           36.2 / 53.4 ps
    across the clocks, SS            -39.3 to +34.4 ps        -40.7 to +46.8 ps
    register clock slew, TT          52.7 ps                  44.6 ps
    cells (final)                    99,673                   99,623
    SLVT share                       14.7%                    14.5%
    wire                             822,205 um               780,917 um
    static IR drop, VDD / VSS        2.33 / 2.03%             2.33 / 2.03%
    power (TT, workload)             76.51 mW                 76.14 mW

Hold is thin: +1.2 ps at FF in both modes, on scan hops (``u_flit.report_rd[0]`` to ``u_ledger2.value6[41]/SI``). The ECO's hold rounds found no SLVT buffer on those paths to slow down. The integration notes give the margin that flat timing needs.
