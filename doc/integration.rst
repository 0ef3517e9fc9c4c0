Zincite-ECB integration notes
=============================

Zincite-ECB is placed on each scheduler die as a hard block, ``ecb``, eight times, one block for every 64 of the package's ports. Its long north edge faces the buffer manager, its long south edge faces the die-to-die adapter, and the register ring runs in at the west edge and out at the east edge, so neighbouring blocks can be chained side by side. ``make handoff`` builds the views into ``build/handoff/``: the GDS, the LEF abstract, a Liberty timing model for each corner, the gate-level netlist, the extracted parasitics (SPEF) for each corner, the sign-off constraints and the pin order.

The outline and the pin regions are fixed numbers in the flow's configuration and pin script. The measured figures below come from the final database and its netlist, from its sign-off on the extracted parasitics, from OpenSTA sessions that repeat that sign-off's timing, or from the project's clock report on those parasitics. Every figure of the block is from the fifth routed layout, the final one, whose final database the build of release 1.0 repeated exactly (equal checksums of its DEF and netlist). The views and the figures of the hand-off run (section Timing model) are from ``make handoff`` of release 1.0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 346.481 x 89.86 um (31,135 um2), origin at the south-west corner
   * - core
     - 2.16, 2.16 to 344.304, 87.48 um (342.144 x 85.32 um)
   * - macro row
     - eight register files between x = 87.37 and 259.03 um and y = 36.72 and 70.32 um (``u_rate`` 41.04 to 69.04 um), placed north of the centre line
   * - north band
     - 17.2 um from the macro row to the core edge
   * - south band
     - 34.6 um from the core edge to the macro row
   * - signal routing
     - M2 to M7. M8 and M9 carry only the block's supply straps

The order of the macro row, and the reason it lies north of the centre line, are in the specification, section Macro row.

The kit's register files have no layout. The GDS therefore holds the eight instances of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` as empty cells, and the die's DRC and LVS find no shapes inside them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - layer
     - pin shape
     - least pitch
     - ports, west to east or south to north
   * - north
     - buffer manager
     - M5
     - 0.024 x 0.084 um
     - 0.096 um (two M5 tracks)
     - ``nq_occ_``, ``rst_core_n``, ``clk_core``, ``nc_qtr_phase``, ``nc_pause_``, ``nc_gnt_``
   * - south
     - die-to-die adapter
     - M5
     - 0.024 x 0.084 um
     - 0.096 um
     - ``sh_rx_``, ``sh_clk``, ``sh_tx_``
   * - west
     - previous block on the ring
     - M4
     - 0.084 x 0.024 um
     - 0.096 um (two M4 tracks)
     - scan chains 0 to 2, ``scan_en``, ``scan_in[8]``, ``scan_mode``, ``rw_`` with ``scan_out[8]`` among its pins, ``clk_ring``, ``rst_ring_n``
   * - east
     - next block on the ring
     - M4
     - 0.084 x 0.024 um
     - 0.096 um
     - scan chains 3 to 7, ``re_``

The flow's pin script gives each group a region of its edge. Within it the placer packs the group at the least pitch, so the positions can move inside the region from one layout to the next. On the north and south edges every bus is packed in order: ``valid``, ``ready``, then the data bits from bit 0 upward, west to east. The ring buses on the side edges are not in bit order.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - region (um)
     - fifth routed layout, pin centres (um)
   * - ``nq_occ_``
     - north
     - 17.324 to 155.916
     - 105.132 to 117.516
   * - ``rst_core_n``
     - north
     - 166.311 to 171.162
     - 166.380
   * - ``clk_core``
     - north
     - 172.201 to 174.280
     - 174.252
   * - ``nc_qtr_phase``
     - north
     - 175.319 to 180.170
     - 175.404
   * - ``nc_pause_``
     - north
     - 183.635 to 252.931
     - 189.036 to 195.276
   * - ``nc_gnt_``
     - north
     - 259.861 to 329.157
     - 261.804 to 264.972
   * - ``sh_rx_``
     - south
     - 10.394 to 162.846
     - 74.220 to 98.892
   * - ``sh_clk``
     - south
     - 172.201 to 174.280
     - 172.236
   * - ``sh_tx_``
     - south
     - 183.635 to 336.087
     - 247.404 to 272.076
   * - ``rw_``, ``clk_ring``, ``rst_ring_n``, ``scan_mode``, chain 8
     - west
     - whole edge
     - 80.748 to 86.988
   * - ``re_``
     - east
     - whole edge
     - 81.804 to 86.796

The scan ports of each chain go to the side edge nearer to its first and last flop, so their edge and position follow the layout (section Test). North and south positions are measured from the west edge, west and east positions from the south edge. The centres were read from the block terminals of the fifth routed layout's final database. Every range and single pin centre in the table is the same as in the fourth routed layout.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - width
     - direction
     - edge
     - clock
     - budget
   * - ``nc_gnt_valid``, ``nc_gnt_ready``, ``nc_gnt_data``
     - 1, 1, 32
     - out, in, out
     - north
     - clk_core
     - 450 ps
   * - ``nc_pause_valid``, ``nc_pause_ready``, ``nc_pause_data``
     - 1, 1, 64
     - in, out, in
     - north
     - clk_core
     - 450 ps
   * - ``nc_qtr_phase``
     - 1
     - out
     - north
     - clk_core
     - 450 ps
   * - ``nq_occ_valid``, ``nq_occ_ready``, ``nq_occ_data``
     - 1, 1, 128
     - in, out, in
     - north
     - clk_qtr
     - 2.0 ns
   * - ``clk_core``
     - 1
     - in
     - north
     - clock
     -
   * - ``rst_core_n``
     - 1
     - in
     - north
     - asynchronous
     - 1.111 ns to its synchronizer
   * - ``sh_clk``
     - 1
     - out
     - south
     - clk_half, forwarded
     -
   * - ``sh_tx_valid``, ``sh_tx_ready``, ``sh_tx_flit``
     - 1, 1, 256
     - out, in, out
     - south
     - ``sh_clk``
     - 1.1 ns from the ``sh_clk`` pin
   * - ``sh_rx_valid``, ``sh_rx_ready``, ``sh_rx_flit``
     - 1, 1, 256
     - in, out, in
     - south
     - ``sh_clk``
     - 1.1 ns from the ``sh_clk`` pin
   * - ``rw_valid``, ``rw_ready``, ``rw_data``
     - 1, 1, 16
     - in, out, in
     - west
     - clk_ring
     - 5 ns
   * - ``re_valid``, ``re_ready``, ``re_data``
     - 1, 1, 16
     - out, in, out
     - east
     - clk_ring
     - 5 ns
   * - ``clk_ring``
     - 1
     - in
     - west
     - clock
     -
   * - ``rst_ring_n``
     - 1
     - in
     - west
     - asynchronous
     - 10 ns to its synchronizer
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - west
     - held by the mode
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8, 8
     - in, out
     - west and east
     - clk_core
     - 50% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - 1, 1
     - in, out
     - west
     - clk_ring
     - 50% of the period

These are 808 signal pins. The full table, with the direction, edge, layer, position, clock and budget of every pin, is ``build/handoff/ecb_pins.csv``, which ``make handoff`` generates. The fields of each bus are in the interface specification. Some bits are fixed by it: ``nc_gnt_data[30:23]``, ``sh_tx_flit[1]`` and ``sh_tx_flit[255:244]`` are always 0, and the block never reads ``nq_occ_data[7]``, ``nq_occ_data[127:96]`` or the ``sh_rx_flit`` bits that no field uses.

Every budget is an input or output delay of the sign-off constraints in the functional mode. It counts from the mean arrival of the port's clock at the block's own port registers, except on the south edge, where it counts from the ``sh_clk`` edge at the ``sh_clk`` pin. The minimum delay is 0 on every port. The block's share of a clk_core path is therefore 1.111 - 0.450 - 0.033 = 0.628 ns, where 0.033 ns is the setup uncertainty, and the outside has the 450 ps. In its own analysis every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output has a load of 5 fF. In the shift mode every port is timed at 50% of the 10 ns period.

The worst slack of the port paths in the fifth routed layout, in the functional mode with inputs and outputs together, is given below. Each corner was timed in its own OpenSTA session on the sign-off's final netlist, extracted parasitics and constraints, and the worst slack of the whole block in each session equals the sign-off's (setup +7.3 ps at SS, hold +1.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - interface
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``nc_gnt_``
     - 171.0
     - 42.8
   * - ``nc_pause_``
     - 336.9
     - 36.2
   * - ``nc_qtr_phase``
     - 456.2
     - 67.5
   * - ``nq_occ_``
     - 1,992.6
     - 13.7
   * - ``sh_tx_``
     - 569.0
     - 12.8
   * - ``sh_rx_``
     - 690.7
     - 15.6
   * - ``rw_``
     - 4,275.4
     - 23.7
   * - ``re_``
     - 4,200.1
     - 105.7
   * - ``scan_in``, ``scan_out``
     - 222.5
     - 5.9

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - entry
     - insertion at SS, FF (ps)
     - mean at the port registers at SS, TT, FF (ps)
   * - clk_core
     - 1.111 ns
     - ``clk_core`` pin, mid north
     - 332.0, 249.7
     - 303.7, 240.6, 207.5
   * - clk_half
     - 2.222 ns
     - divider beside the clk_core entry
     - 350.7, 233.7
     - 326.7, 252.2, 211.5
   * - clk_qtr
     - 4.444 ns
     - divider beside the clk_core entry
     - 322.2, 202.2
     - 304.4, 230.1, 189.7
   * - ``sh_clk``
     - 2.222 ns
     - clk_half at the ``sh_clk`` pin, mid south
     - 352.3, 229.0
     -
   * - clk_ring
     - 10 ns
     - ``clk_ring`` pin, north end of the west edge
     - 82.9, 57.1
     - 78.0, 61.4, 53.0

Insertion is the largest clock latency at a register from the clock pin, from the project's clock report on the extracted parasitics of the fifth routed layout. For ``sh_clk`` it is the arrival at the ``sh_clk`` pin. The mean at the port registers, from the sign-off's clocks check, is the reference of the port budgets.

clk_core enters at the middle of the north edge and drives one root buffer beside the pin. The die's tree must take the ``clk_core`` pin as a sink with the insertion delay above, so that the die's registers on the north interface are clocked together with the block's port registers. The port budgets assume that alignment. A die register clocked earlier or later than the mean at the port registers takes the difference out of the 450 ps on one side and adds it on the other. The block's analysis drove ``clk_core`` from a ``BUFx4_ASAP7_75t_L`` with an ideal input, which gave a transition at the pin of 16.6 ps at SS and 9.3 ps at FF. A slower transition from the die adds delay at the root buffer and shifts every figure in the table.

The divided clocks are made on the block and balanced against clk_core at the port registers. The buffer manager receives clk_core only, and sees clk_qtr through ``nc_qtr_phase``. An ``nq_occ_`` transfer takes place at the clk_core edge that begins a cycle in which ``nc_qtr_phase`` is high (interface specification, section Ports). The buffer manager must therefore launch ``nq_occ_valid`` and ``nq_occ_data`` only at those edges, and it samples ``nq_occ_ready`` at them, so for the buffer manager these are four-cycle paths of clk_core with 2.0 ns of budget.

The adapter receives ``sh_clk``, a generated clock on the output port, and works on it alone. The south inputs must arrive at their pins within 1.1 ns of a rising ``sh_clk`` edge at the ``sh_clk`` pin and must not change before that edge. The south outputs change only after the edge and are stable 1.1 ns before the next one, with the 67 ps setup uncertainty on top. The adapter's clock tree and the die's wires between the south pins and the adapter come out of these budgets. ``sh_clk`` is 73 to 98 um from the ``sh_rx_`` pins and 75 to 100 um from the ``sh_tx_`` pins, so the clock and the buses need wires of matched delay. In the shift mode ``sh_clk`` carries clk_core through the bypassed divider.

clk_ring enters at the north end of the west edge and is asynchronous to the other clocks. Every crossing between clk_ring and clk_core is inside the block, through two-flop synchronizers. The ring ports of adjacent blocks are timed on clk_ring with 5 ns each way, so the die can chain ``re_`` of one block to ``rw_`` of the next on the one clk_ring.

Timing model and flat timing
----------------------------

The Liberty model is written one corner a session, because with several corners loaded the fast model takes the slow corner's clock-to-output and hides hold at the die. It is written from an SDC without ``set_driving_cell`` on the clock ports, because the writer counts the clock port's driving cell into every arc (about 25 ps on ASAP7), which makes hold read better at the die than in flat timing.

The model serves for the die's floorplan, clock tree and repair, and its setup, hold and clock-to-output arcs are the block's own timing at that corner. The model writer of the installed OpenROAD leaves out the 5% derates and gives no arc to ports on the divided clocks, so in the hand-off run of release 1.0 its arcs were up to 31.7 ps off the block's own timing (setup at SS; 13.4 to 31.7 ps over the three kinds of arc and the three corners). The hand-off script therefore keeps the writer's ports, capacitances and clock arcs and sets every setup, hold and clock-to-output value from the block's timing with the derates. The hand-off check then holds each value to the block's timing within 0.01 ps. That check confirms what was written and is no independent measure of the model's accuracy. The checks are scalar, so they do not follow the input slew.

Arcs of ports on clk_half, clk_qtr and ``sh_clk`` are related to ``clk_core``, measured at the ``clk_core`` edge where the divided clock switches. The die must time them on the divided clock's edge pair: two ``clk_core`` periods for the south ports and four for ``nq_occ_``. The model gives the latest clock-to-output only, so the die's hold analysis against the block's outputs must use the netlist and SPEF. Sign-off of the die is flat, on the block's netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - block's own sign-off, fifth routed layout
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +7.3 ps
     - +261.3 ps
     - +354.0 ps
   * - hold slack, functional and shift modes
     - +6.2 ps
     - +6.6 ps
     - +1.2 ps

Hold inside an ASAP7 block can read 4 to 6 ps worse in flat timing than in the block alone. The fifth routed layout's hold margin at FF is 1.2 ps, less than that, so a flat run of the die can show hold misses of up to about 5 ps inside the block at FF. Such a miss is the block's and is to be reported to it, not repaired by the die inside the outline. The die must keep, on every path into or out of the block timed with the model, a slack of at least the tolerance above on setup and on hold, and a further 6 ps on hold, so that the same paths still pass in flat timing.

Power
-----

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of each net
   * - M1, M2
     - follow-pin rails
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, and straps over the register files joining their M4 supply pins
     - 0.12 um
     - 5.4 um (2.16 um over the register files)
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps
     - 0.544 um
     - 21.6 um
   * - M8
     - straps, horizontal
     - 0.8 um
     - 10.8 um
   * - M9
     - straps, vertical, and the block's supply pins
     - 1.6 um
     - 21.6 um

The supply pins are the M9 straps: 16 shapes of VDD and 16 of VSS, each 1.6 um wide and running the height of the core (y = 2.151 to 87.489 um). The VSS straps start at x = 5.36 um and the VDD straps at x = 8.56 um, each net at a pitch of 21.6 um (left edges). M9 is the top metal of the stack, so the die joins the straps from the Pad layer through V9, with Pad straps that cross all of them at short intervals (see below).

The block's static drop is 2.33% on VDD (16.3 mV) and 2.03% on VSS (14.2 mV), both at ``u_occ1``, from the sign-off ``ir`` check of the fifth routed layout. The check ran at the typical corner (0.7 V) with the power of the workload run (76.14 mW, mode ``func``, from the sign-off ``power`` check of the same layout). The sign-off configuration names no power sources, so each net was fed over its 16 M9 pin shapes, each held at the ideal supply over its whole length. Both figures rest on the register files' power (section Estimates).

The specification's limit is 3% per rail, and the drops of the die and the block add. The die may therefore use 0.67% on VDD (4.7 mV) and 0.97% on VSS (6.8 mV), from its supply sources to every point of the block's M9 pins, with the block drawing its own 76.14 mW. Because the block's analysis held each strap at the supply along its whole length, the die must feed every strap along its length, not only at its ends. A strap carries about 6.8 mA (one sixteenth of 109 mA) over 85.3 um at 21.4 ohm. Fed at both ends with the current drawn evenly along it, its middle would drop 18 mV (2.6%), far beyond the die's share. Crossed by die straps every 10.8 um, the drop along the strap between them is about 0.3 mV (0.04%) under the same assumption.

Resets and restart
------------------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
   * - ``rst_core_n``
     - clk_core, clk_half, clk_qtr
     - 16 clk_core cycles low, with clk_core running
   * - ``rst_ring_n``
     - clk_ring
     - 4 clk_ring cycles low, with clk_ring running

Both resets are active low and asynchronous at the pin. Each enters a two-flop synchronizer in its own domain, and every other register has a synchronous reset, so the clock must run through the reset. The constraints bound each pin-to-synchronizer path by one period of its domain, without a hold check, so the die can drive the resets from any clock or from none. The resets can be given alone or together.

A core reset clears the configuration registers, port enables included, and the initialization pass that follows clears the tables. The core domain is released at the 12th clk_core edge after ``rst_core_n`` rises, and no input port is ready and no grant is made until the sweep starts, 520 core cycles after the first cycle with ``nc_qtr_phase`` high (interface specification, section Reset and start). At power-up the registers start at random, so ``nc_gnt_valid`` and ``sh_tx_valid`` can offer words that were never granted before the reset acts: with ``rst_core_n`` low from the start, the buffer manager and the adapter must not take a transfer at the first seven clk_core edges. The buffer manager and the remote dies are not reset with the block. They restart their counts with it by exchange before the first grant:

* Buffer manager. The first transfer on ``nc_gnt`` after the reset is the restart marker (bit 31). On accepting it the buffer manager clears its applied counts and reports each of the 128 words once. ``nq_occ_ready`` rises at the first clk_qtr edge after the marker has been accepted. The exchange begins only at a core reset of the block, so a reset of the buffer manager alone needs a core reset of every block that it serves.
* Remote dies. The south restart begins at the first write of ``DIE_MAP`` after the core reset. The block then sends each remote die a restart flit, which carries the restart number and the die restart count. Each die must answer it with an acknowledge that echoes both numbers, number its sequence seen from 0 again, report each word once, and send the credit returns of grants received before the restart flit ahead of its acknowledge, or never. Until its acknowledge arrives, a die's flits are discarded and it is granted nothing (interface specification, section South flits).
* Host, through the ring. Until the initialization pass has ended, every access is answered with status 1 and has no effect, so it must be repeated. After every core reset the host then writes ``DIE_MAP`` with three different physical die numbers, and ``WEIGHTS`` where the reset values do not serve, and sets the port enables. The rate table survives a core reset, but a rate entry must have been written before its port is enabled (interface specification, section Registers).

A remote die that is reset alone asks for a restart with restart request flits. The block then restarts that die alone, and its restart flit can be transferred 150 clk_core edges after the request was accepted at the earliest. Grants that the die had not applied are lost, and their credit returns never come (interface specification, section Restart of one remote die).

A ring reset clears the ring node's restart number and leaves the core side as it is. The host gives one only when ``STATUS`` bits 3:1 have been read as all set with no core reset since, or else follows the recovery of the interface specification, section Ring reset. After the second clk_ring edge after ``rst_ring_n`` falls and until it rises, ``rw_ready`` and ``re_valid`` are low, so a block in ring reset stops the ring at that node. A word transferred at the first two edges is lost with its packet, and at power-up those edges can offer a word from the random state. A packet being received or sent is cut off, so every node of one ring is reset together.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional (``func``)
     - 0
     - 0
     - clk_core 1.111 ns with clk_half, clk_qtr and ``sh_clk`` from the dividers, clk_ring 10 ns
   * - scan shift (``shift``)
     - 1
     - 1
     - clk_core and clk_ring 10 ns; the dividers are bypassed, so clk_half, clk_qtr and ``sh_clk`` carry clk_core

The die holds ``scan_mode`` and ``scan_en`` at 0 in functional operation, and the sign-off constraints hold them by case analysis. Capture, with ``scan_mode`` high and ``scan_en`` low, is not a mode of the block's sign-off, so it is not timed. Every register is a scan flop, and every clock gate has ``scan_en`` on its test enable, so the gated clocks run in shift. The RTL carries the scan ports with ``scan_out`` at 0. The chains exist only in the netlist, where they were stitched after global placement.

.. list-table::
   :header-rows: 1

   * - chain
     - clocks
     - flops
     - inverting
     - ``scan_in``, edge and position (um)
     - ``scan_out``, edge and position (um)
   * - 0
     - clk_core
     - 1,964
     - no
     - west, 33.900
     - west, 12.204
   * - 1
     - clk_core
     - 1,965
     - yes
     - west, 18.156
     - west, 31.404
   * - 2
     - clk_core
     - 1,965
     - yes
     - west, 3.276
     - west, 18.636
   * - 3
     - clk_core
     - 1,965
     - yes
     - east, 18.540
     - east, 6.444
   * - 4
     - clk_core
     - 1,965
     - yes
     - east, 7.020
     - east, 43.596
   * - 5
     - clk_core
     - 1,965
     - yes
     - east, 43.980
     - east, 43.692
   * - 6
     - clk_core
     - 1,965
     - yes
     - east, 42.828
     - east, 17.868
   * - 7
     - clk_core (1,040), clk_half (811), clk_qtr (114), in that order
     - 1,965
     - yes
     - east, 18.924
     - east, 77.868
   * - 8
     - clk_ring
     - 69
     - yes
     - west, 80.748
     - west, 84.876

The chains were traced in the final netlist of the fifth routed layout, and all 15,788 scan flops are on them. Each flop's clock is the one that reaches it under the functional mode's constraints, and the scan ports' positions are those of the final database's terminals. The kit's scan flop has only an inverted output, so every hop inverts, and a chain with an odd number of flops returns its input inverted. The two divider registers stand in the middle of the clk_core run of chain 7. Chain 8 holds the clk_ring registers alone, so no chain crosses the asynchronous boundary and none needs a lockup latch. The scan shift simulation of that layout passed through all nine chains.

The scan enable tree is built again after global placement from the placed positions, 16 loads to a first-level buffer, and no scan enable pin misses the slew limit in the fifth routed layout (worst slew of any pin 306.9 ps at SS, 320 ps allowed).

Estimates
---------

The register files have a typical Liberty view only. Sign-off applies it at every corner with a derate of 0.90 early and 1.10 late (specification, section Timing budgets), so every timing figure at a register file pin is an estimate. The worst slacks of these paths in the fifth routed layout, in the functional mode and timed as the port paths are (section Ports), are:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - into the register files (address, write data, enables)
     - 611.9
     - 6.2
   * - out of the register files (read data to the capture registers)
     - 755.9
     - 152.7

No port path starts or ends at a register file, so the Liberty model's arcs do not rest on the register files' view. The power of the register files is what their Liberty and the 1.5 mW counted for each of them give, which is 49.94 of the 76.14 mW. The power and the static drop of section Power are therefore estimates, and so is the die's share of the drop derived from them.
