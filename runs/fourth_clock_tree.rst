Fourth clock tree
=================

Run: ``make cts`` on commit ``3101fbf`` (eight threads), from a new floorplan and placement (the scan stitch and the hold margin changed), then ``make check-floorplan``, ``make early``, the clock report and slack tables on ``4_cts.odb`` (placement parasitics, one corner a session). The stage itself (tree, balancing chains, setup repair) is unchanged since the third clock tree.

Changes against the third clock tree, each from a finding of that run:

- The two divider registers (``u_clocks.half_div``, ``u_clocks.qtr_div``) now close scan chain 7, after the clk_qtr registers. In the third tree the scan hop out of a divider register, which is clocked from the root ahead of every tree, into a register at the end of the tree needed the whole insertion delay as hold delay (-125.9 ps before repair, -39.1 ps after). Now only the scan-out port follows them.
- Hold repair and the ECO stage free the kit's hold cells HB1xp67 to HB4xp67, which the platform's ``*xp*`` entry bars. In the third tree, repair stopped at its 17,000-buffer limit (20% of the instances) with -79.5 ps left at the fast corner, on 9,058 endpoints.
- The hold margin of the repair after the tree is 5 ps (was 10); the ECO stage repairs what is left with extracted parasitics.

Placement and floorplan (``make check-floorplan``, ``make early``): floorplan check passes; SLVT 6.7% of 88,132 cells; the early sign-off of the placed database passes its five checks (``sdc`` 21 of 21) in both modes. Chain 7 holds 1,944 flops including the two divider registers, chains 0 to 6 1,943 each, chain 8 (clk_ring) 61.

Hold repair, fast corner (``4_2_hold_fast.log``)::

    [INFO RSZ-0046] Found 7629 endpoints with hold violations.
        final |       0 |    7838 |            0 |    +4.8% |   5.003 |   0.000 | ...
    [INFO RSZ-0032] Inserted 7838 hold buffers.

Every one of the 7,838 cells is an HB4xp67_ASAP7_75t_L. The slow-corner session added 13 more. Hold is met at the fast corner to the 5 ps margin, with 46% of the third tree's buffer count.

Slack tables on ``4_cts.odb`` (``make slack-table``, placement parasitics), worst per mode and corner: setup at the slow corner in func 0.0 ps (clk_core to clk_core, ``u_flit.restart_pending[2]`` to ``u_flit.pop_used[2]``); hold at the fast corner +1.4 ps in func and +3.8 ps in shift; at the slow corner +5.2 ps. All four tables pass.

Clock report on ``4_cts.odb`` (placement estimate, divider registers left out)::

    clock      sinks   slow min/mean/max        skew    fast min/mean/max        skew
    clk_core   14668   237.2 / 322.5 / 340.8    103.6   163.0 / 218.9 / 242.8    79.7
    clk_half     776   345.7 / 359.7 / 365.9     20.2   223.0 / 233.5 / 256.0    33.0
    clk_qtr      115   296.2 / 300.8 / 324.9     28.7   185.1 / 189.3 / 213.9    28.8
    sh_clk port          403.9                           264.6
    cross-clock skew, slow: -65.7 to +50.2 ps; fast: -48.0 to +39.4 ps
    FAIL clk_core skew 103.6 ps, above 80        (slow corner)
    clock report, fast corner: pass

The clk_core skew miss comes from six registers in ``u_pacer`` (``return_group``, ``debit_group``, ``pass_bucket[15]``) at 237 to 246 ps; every other clk_core register is at 290 ps or later. They hang on ``clkbuf_leaf_46_clk_core_regs``, whose registers the balancing pass measured from 262.0 to 341.3 ps: the latest set the leaf's need, so it got no chain and its early registers stayed early. The balancing step takes one chain per leaf and cannot mend a spread within a leaf; splitting such a leaf is open.

The first run of the fixed clock report showed the scan hop into ``u_clocks.half_div`` as a clk_qtr to clk_core pair at -274.3 ps. That pair ends at the root, outside the trees, so the report now leaves divider registers out as capture as well as launch (commit ``38e99c4``).

.. list-table::
   :header-rows: 1

   * - figure
     - third clock tree
     - fourth clock tree
   * - clk_core skew, slow
     - 54.9 ps
     - 103.6 ps (one leaf, six registers)
   * - worst cross-clock skew, slow
     - -72.9 ps
     - -65.7 ps
   * - setup, slow, func (slack table)
     - -9.6 ps
     - 0.0 ps
   * - hold, fast, func / shift
     - -39.1 / -39.1 ps
     - +1.4 / +3.8 ps
   * - hold cells (fast, slow)
     - 17,000 and 27 buffers
     - 7,838 HB4xp67 and 13
   * - delay buffers of the balancing chains
     - not counted
     - 2,238 (BUFx2 SLVT)
   * - cells
     - 109,766
     - 100,040

Of the 100,040 cells (counted by instance name on ``4_cts.odb``), 81,906 come from synthesis, 7,851 are hold cells, 4,548 repair buffers from placement (``load`` 2,679, ``wire`` 1,869), 2,238 chain buffers, 1,593 tree buffers, 783 tree dummy loads, 519 scan enable buffers, 584 port buffers and 18 cells of setup repair. The cells are 40 over the 100,000 ceiling; the balancing chains, with the kit's hold cells as delay elements, are the largest reserve left.
