Sixth clock tree: gates placed before the tree, long tree nets split, balance on the global route's estimate
============================================================================================================

Runs: the placement of commit ``8194a0b`` (``make place NUM_CORES=8 CPUS=0-7``), then ``make grt`` twice from it: the fifth tree as committed (``NUM_CORES=8 CPUS=0-7``, the tree that was then routed, run second routed layout) and the sixth tree (``NUM_CORES=6 CPUS=8-13``) in three forms, b and c below (form a lacked the splits and register-file buffers and was only read at the tree stage). Each ``5_1_grt.odb`` was then read by ``make clock-report`` at both corners and ``make slack-table`` (fast corner in ``func`` and ``shift``, slow corner in ``func``), all on the global route's estimate, and by a one-off script that lists every clock net's worst load slew, fanout and box (not committed).

Diagnosis, on the fifth tree of this placement
----------------------------------------------

Tree stage (placement parasitics, slow corner): the balance ended at 442.3 ps with 3,391 chain buffers in its first pass; hold repair then added 9,471 cells at the fast corner and 162 at the slow; 104,666 cells after global route. On the tree stage's database, 403 clock nets had more than 60 ps of slew at their loads and 43 more than 100 ps; 4,642 chain buffers stood in the tree. The worst nets::

    clknet_leaf_53_clk_core_regs  BUFx16f  19 loads  361 ps  two register files' clock pins (25 fF each) on a register leaf
    clknet_1_0_0_clk_core         BUFx16f  12 loads  325 ps  119 x 49 um: the leaves that drive only gates, moved by the
                                                             fifth tree to the gates' centres, stretched the net above them
    clknet_leaf_5_clk_core        BUFx16f  16 loads  149 ps  151 x 75 um, same cause
    clkbuf_gated_31_2_net         BUFx4f    8 loads  148 ps  62 x 65 um: one cluster of a gate's registers

The 220 small gates' registers lie far apart: the half-perimeter of one gate's registers has a median of 114 um and reaches 139 um, since the allocator's counts and the pacer's buckets are placed by their shared data logic, not by gate.

Per group of registers (a gate, a register leaf, a divided root), the latest arrival at placement parasitics and at the global route's estimate, slow corner. All groups were balanced to about 435 ps; on the estimate they spread from 416 to 533 ps, and nearly all of the change lies above the groups' tops (the gate's clock pin or the leaf's input), not below them::

    groups                       count  registers  top later by  inside later by  latest
    register leaves                221       4372        16.0 ps           1.9 ps   503.9 ps
    allocator gates                128       3072        18.6              6.3      494.4
    pacer gates                     64       1280        30.5              2.3      501.0
    window gates                    75       4436        51.7              5.0      532.8
    ledger, table write gates   3 to 6     71-112   44.6 to 65.5       1.2 to 5.6   510.8

Clock report on the global route's estimate: clk_core 314.3 / 444.7 / 507.4 ps, spread 193.1 ps (slow); 212.2 / 303.0 / 348.6 ps, spread 136.5 ps (fast); clk_half 405.4 to 431.3, clk_qtr 453.6 to 492.6, sh_clk 473.7 ps. Worst hold at the fast corner -74.5 ps in ``func`` (clk_core to clk_core) and -15.2 ps in ``shift`` (clk_half to clk_core); worst setup at the slow corner +1.8 ps within clk_core and -16.3 ps from clk_half to clk_core.

Fix
---

- ``flow/cts_prepare.tcl`` with ``flow/gate_clusters.tcl``: before the tree builder runs, each gate with at most 32 registers is swapped to an ICGx5 and placed at the centre of one of its register clusters (clusters of about six, the cluster taken in turn from gate to gate), and held there while the tree is built, so that the tree to the gates is built for their final places. ``flow/gate_trees.tcl`` then builds the gate's own leaves as before but no longer moves the gate, nor the main tree's leaves.
- Leaves below a gate: clusters of about six in place of eight, a ``BUFx6f`` leaf, or a ``BUFx12f`` where the cluster spans over 40 um.
- ``flow/cts_finish.tcl``: each register file's clock pins get a ``BUFx16f`` of their own beside the pins, a sibling of the nearest leaf; inner tree nets (loads are buffers, gates or the tree builder's dummy loads) that span over 100 um get one ``BUFx16f`` for each part of about 60 um. ``flow/tree_balance.tcl`` measures the register files' clock pins as groups too.
- ``flow/global_route_repair.tcl``: the balance runs again after global routing, on the global route's estimate, with the chains routed incrementally, before repair. An estimate on placement parasitics is needed after the chains' edits: without it ``repair_design`` stopped with EST-0104 (inconsistent parasitics state), seen once on form b.

Results on the global route's estimate
--------------------------------------

Form b (ICGx3 gates, BUFx6f leaves, three nets split; dummy loads not counted as inner loads) and form c (the fix above; six nets split, among them the two that drive the gate tree's leaves)::

                                 fifth (rebuilt)    sixth, form b      sixth, form c
    tree stage: balance target   442.3 ps           350.0 ps           371.5 ps
    hold cells (fast + slow)     9,471 + 162        6,535 + 11         6,605 + 6
    chain buffers                4,642              2,984              2,404
    balance after global route   -                  410.6 ps, 4 passes 384.1 ps, 5 passes (1 change in the 5th)
    overflow                     0                  0                  0
    cells after global route     104,666            100,217            99,697
    clk_core, slow min/mean/max  314.3/444.7/507.4  334.6/375.7/394.6  311.4/353.7/366.5
    clk_core spread, slow/fast   193.1 / 136.5      60.0 / 58.9        55.1 / 58.0
    clk_half, clk_qtr (slow)     405-431, 454-493   369-387, 374-385   348-370, 341-366
    sh_clk (slow)                473.7              432.2              411.6
    leaf nets over 80 / 100 ps   98 / 56            24 / 7             5 / 1
    worst hold, fast func        -74.5              -23.7              -21.6
    worst hold, fast shift       -15.2              -25.2              -4.8
    worst setup, slow func       -16.3 (half>core)  -14.9 (core>core)  -42.9 (half>core)
    repair hook's worst setup    +1.8 ps            -14.9 ps           -0.4 ps

Form c is kept. Against the targets, on the estimate: clk_core insertion 366.5 ps (350 wanted), its spread 55.1 ps (80 allowed); the divided trees and ``sh_clk`` within 420 ps. The clock report still fails skew from clk_core to clk_half (-95.1 ps slow, the enable path into the clk_half gate ``u_flit.u_out_gate``, whose clock pin is ahead of its registers by the gate and leaf delay). Setup from clk_half to clk_core is -42.9 ps in the slack table (func constraints) where the hook, on the flow's constraints, ends at -0.4 ps; this difference is not yet read. The sixth tree has not been routed in detail.
