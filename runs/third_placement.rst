Third placement
===============

Run: ``.ci/run`` on a clean clone of commit ``3a7020b`` (eight threads, empty home), which takes synthesis through global and detailed placement, then ``make report-timing`` on that placed database. The commit carries the RTL changes for the groups that the second placement left: the TX packer's choice and fill count registered a clk_core edge ahead of each clk_half edge, the allocator's room check done for both push cases and selected late, the pacer taking known debits a stage earlier, the window's insert target searched with and without the current target, and register copies kept apart in synthesis with ``(* keep *)``.

Timing at the slow corner with ideal clocks and placement parasitics, read twice: once with the flow's constraints, in which ``scan_en`` and ``scan_mode`` are free, and once with both held at 0 as in the ``func`` mode of sign-off::

    worst setup slack at the slow corner: -253.5 ps
    functional: worst setup slack at the slow corner: -46.9 ps
    functional: worst hold slack at the fast corner: -15.2 ps
    tns max -850.7   (functional)

The -253.5 ps paths start at ``scan_en``, whose input delay is half a clk_core period, and end on SE pins of clk_half flops after nine buffers of the enable tree. Sign-off holds ``scan_en`` constant in both modes, so these paths are not timed there. The functional misses start at the allocator's room-check push flag of cycle 5 and end on the push and grant registers of the next class (-46.9 ps to -34.6 ps), and on the TX packer's flit data after the entry choice (-6.8 ps). They are 4.2% of the period, within the 5% that this stage aims at.

.. list-table::
   :header-rows: 1

   * - figure
     - second placement (``0d8f463``)
     - third placement (``3a7020b``)
   * - functional WNS, slow (ps)
     - -568.0
     - -46.9
   * - functional TNS (ps)
     - -438,844
     - -850.7
   * - cells after synthesis
     - 82,367
     - 89,225
   * - cell area after synthesis (um2)
     - 13,500
     - 14,037
   * - utilization at floorplan, placed
     - 50.8%, 54.6%
     - 50.8%, 54.7%
   * - SLVT share
     - 10.1%
     - 6.7% of 88,080 cells

The register copies and the wider room check cost 6,900 cells and 4% of area. The floorplan check passed (core 342.1 x 85.3 um, north band 17.2 um, south band 34.6 um, eight chains of 1,943 or 1,944 flops and one of 61) and ``signoff run --early`` on this database passed in both modes.

Not run here: the clock tree, routing, and timing with propagated clocks or extracted parasitics.
