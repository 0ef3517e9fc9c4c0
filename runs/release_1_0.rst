Release 1.0
===========

Runs: a fresh clone of commit ``f902209`` with an empty build folder (``build`` linked to a new, empty folder), eight threads on cores 0 to 7:

1. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: synthesis to GDS, the whole ``signoff run --record``, ``make reports`` on sign-off's parasitics, ``make scan-sim`` and ``make xprop-sim``, from 16:05 to 18:47 UTC (2 h 42 min)
2. ``make handoff`` on that build, steps on cores 8 to 14
3. ``signoff run signoff/ecb.toml --release -j 6 --out build/signoff/release`` on that build

No file of the clone was changed between the steps, and ``runs/signoff.csv`` came out of the ``--record`` equal to the committed one.

Build
-----

::

    stage        finished   minutes
    synthesis    16:08:30     3.3
    floorplan    16:09:23     0.9
    placement    16:19:04     9.7
    clock tree   16:27:38     8.6
    global route 16:44:05    16.5
    hold (GRT)   16:46:49     2.7
    detailed     17:49:45    63.0   router 55.9 min, peak 33.9 GB, 0 violations, 780,917 um
    ECO rounds   17:59:05     9.3   -63.0 ps on 33 endpoints before, +7.3 ps after
    final, GDS   18:05:10     6.1
    sign-off     18:31          26  the whole signoff run, eight jobs

The final database is the fifth routed layout's, bit for bit: ``6_final.def``, ``6_final.v``, ``6_final.sdc`` and ``5_eco.odb`` have the checksums of that run's files, and the GDS differs only in its time stamps. Of sign-off's 109 figures, only the RTL simulation's run time differs (10.2 s against 6.3 s). Every figure below is therefore also that of run fifth routed layout.

Sign-off and the project's scripts
----------------------------------

::

    SIGNOFF PASS ecb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock report, fast corner: pass
    clock report, slow corner: pass
    slack table, func mode, fast corner: pass
    slack table, shift mode, fast corner: pass
    slack table, func mode, slow corner: pass
    slack table, shift mode, slow corner: pass
    utilization: pass
    Vt share: pass, SLVT 14.5% of the cells
    8 reports passed, 0 failed
    chain 0: 1964 flops, not inverting, 3952 bits checked, 0 misses: pass
    chain 8: 69 flops, inverting, 160 bits checked, 0 misses: pass
    SCAN PASS
    XPROP PASS
    4 passed, 0 failed

Chains 1 to 7 (1,965 flops each, inverting) also passed with no miss.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup, SS / TT / FF, ``func``
     - +7.3 / +261.3 / +354.0 ps
   * - hold, FF / TT / SS, ``func``
     - +1.2 / +6.6 / +7.4 ps
   * - hold, FF / TT / SS, ``shift``
     - +1.2 / +6.9 / +6.2 ps
   * - worst slew, SS
     - 306.9 ps, 0 pins over 320 ps
   * - clk_core insertion, SS / FF
     - 332.0 / 249.7 ps
   * - clk_core skew, SS / FF
     - 36.2 / 53.4 ps
   * - cells, synthesized / placed / final
     - 87,913 / 89,728 / 99,623
   * - SLVT share
     - 14.5%
   * - static IR drop, VDD / VSS
     - 2.33 / 2.03%
   * - power, TT, workload run
     - 76.14 mW

Hand-off
--------

``make handoff`` took 32 minutes (19:20 UTC), and ``make handoff-check-bad`` ran after it on the same views::

    handoff copies: pass
    handoff model_SS: pass
    handoff model_TT: pass
    handoff model_FF: pass
    handoff sdc: pass
    handoff layout: pass
    handoff read_lef: pass
    handoff read_gds: pass
    handoff read_liberty: pass
    handoff read_netlist: pass
    handoff read_spef: pass
    handoff read_sdc: pass
    handoff lef_gds: pass
    LEF and GDS pins: 810 pins, 840 shapes and 810 labels agree within 0.001 um
    model check SS: 1858 arcs within 0.01 ps
    model check TT: 1858 arcs within 0.01 ps
    model check FF: 1858 arcs within 0.01 ps
    handoff took 32 minutes
    11 views written, 10 checks passed, 0 failed

    FAIL LEF and GDS pins: 3 mismatches over 810 pins (tolerance 0.001 um)
    FAIL nc_gnt_ready setup_rising clk_core rise: model 65.93 ps, block 64.93 ps
    both comparisons failed on their bad inputs, as they must

The installed model writer alone was off the block's own arcs by up to 31.7 ps (setup at SS), 13.4 to 31.7 ps over the three kinds of arc and the three corners, so the written models carry the block's own values, as in the fourth layout's hand-off run. The model comparison is therefore a read-back check. The SS session found 442 drivers without parasitics, against 440 in sign-off's own timing session at SS; the two extra drivers were not traced.

Release check
-------------

``signoff run --release`` ran after the hand-off on the same build, in 31 minutes (19:51 UTC)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ecb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Later sign-off
--------------

Commit ``c976a04`` holds a later testbench (workload throughput floor, a core and a ring reset in each cycle of the ring-to-core handshake, review cases C9 and P6) and no other change to a stage's or a check's input. In a clone of it whose ``build/flow`` is the release build, ``signoff run signoff/ecb.toml -j 4 --record`` ran beside the release steps on cores 8 to 11, from 18:09 to 19:08 UTC::

    PASS  bench        16 of 16 items passed, 1071 s
    PASS  gatesim      24 of 24 items passed, 2472 s
    SIGNOFF PASS ecb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record, now ``runs/signoff.csv``, differs from release 1.0's in two figures: power 76.17 mW against 76.14 (the workload's port 63 now has arrivals on every queue), and the new ``bench_workload_grant_permille`` of 979. The ``--release`` run was not repeated at this commit.

Not run or open
---------------

The build ran once, so its run time was not repeated. The hold margin at FF (+1.2 ps, and +5.9 ps at the scan ports) is below the 4 to 6 ps that flat timing at the die can take off (integration notes, section Timing model). The later sign-off ran only ``signoff run``; ``make reports`` and both simulations read no testbench file and were not repeated at ``c976a04``. No step of this run was stopped or restarted.
