Rebuild at 6a0a036
==================

Commit ``6a0a036`` changes the comment above the core grid in ``flow/pdn.tcl``, a floorplan input, so a build of it or of a later commit runs every stage from the floorplan again. This run rebuilt the block from an empty build folder to see that the final database and its figures are those of release 1.0.

Runs: a fresh clone of commit ``6a0a036`` with ``build`` linked to a new, empty folder, eight threads on cores 0 to 7:

1. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: synthesis to GDS, the whole ``signoff run --record``, ``make reports`` on sign-off's parasitics, ``make scan-sim`` and ``make xprop-sim``, from 09:25 to 12:13 UTC (2 h 48 min)
2. ``make handoff NUM_CORES=7 CPUS=8-14`` and then ``make handoff-check-bad`` on that build

No file of the clone was changed between the steps, and ``runs/signoff.csv`` came out of the ``--record`` unchanged.

Build
-----

::

    stage        finished   minutes
    synthesis    09:28:00     2.8
    floorplan    09:28:50     0.8
    placement    09:38:32     9.7
    clock tree   09:46:35     8.1
    global route 10:04:51    18.3
    hold (GRT)   10:08:16     3.4
    detailed     11:15:20    67.1   router 59.1 min, peak 33.5 GB, 0 violations, 780,917 um
    ECO rounds   11:24:59     9.7
    final, GDS   11:30:43     5.7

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
    chain 0: 1964 flops, not inverting, 3952 bits checked, 0 misses: pass
    chain 8: 69 flops, inverting, 160 bits checked, 0 misses: pass
    SCAN PASS
    XPROP PASS
    4 passed, 0 failed

Chains 1 to 7 (1,965 flops each, inverting) also passed with no miss.

The sign-off figures that the record of release 1.0 gives are equal here, with power 76.17 mW as in the sign-off of ``c976a04`` (the later workload): setup +7.3 / +261.3 / +354.0 ps at SS / TT / FF, hold +1.2 / +6.6 / +7.4 ps in ``func`` and +1.2 / +6.9 / +6.2 ps in ``shift``, static IR drop 2.33% on VDD, 87,913 cells synthesized and 99,623 final, 780,917 um of wire. The record's 20 figures are unchanged, so ``runs/signoff.csv`` holds them.

Hand-off
--------

``make handoff`` took 22 minutes (12:14 to 12:36 UTC), and ``make handoff-check-bad`` ran after it on the same views in 10 minutes::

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
    handoff took 22 minutes
    11 views written, 10 checks passed, 0 failed

    FAIL LEF and GDS pins: 3 mismatches over 810 pins (tolerance 0.001 um)
    FAIL nc_gnt_ready setup_rising clk_core rise: model 65.93 ps, block 64.93 ps
    both comparisons failed on their bad inputs, as they must

As in release 1.0, the installed model writer alone was off the block's own arcs by 13.4 to 31.7 ps, and the SS session found 442 drivers without parasitics. Each timing model was written in a session of its own corner.

Not run or open
---------------

``signoff run --release`` was not run on this build; release 1.0 stays commit ``f902209``. The GDS and the databases of release 1.0 were not on this machine, so the two final databases were compared by their sign-off figures and wire length, not by checksum. The detailed route took 3.2 minutes longer than in the release run, at the same thread count.
