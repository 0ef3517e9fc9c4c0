Design review
=============

The plan went through two reviews before design work, each of which worked concrete cases through it by hand. Nothing was simulated for either review. Each finding below is restated with the fix that the specification now carries and the test or run that covers it. The state column gives the outcome of the bench runs and protocol models on commit ``f7dee79`` (rows C11 and M1: on commit ``db22b5e``, run restart number; rows C9 and P6: the bench on commit ``abbc097``) and of the flow runs named, each on the commit that the runs table gives: "passed", "failing", "open", or "planned" where the test is in the test plan but has not been run yet. Failing runs are listed in the sign-off pending list with their cause.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - One remote die wins a class in every word. Its entries live about 82 cycles, so a 32-entry window overflows and a lost entry makes the next report miss a grant still on the link.
     - high
     - Window space is part of eligibility in cycle 5; entries at or below a report's sequence seen are retired; the window is pooled (see S3).
     - link model (window full); bench run ``window``
     - passed
   * - R2
     - Die 1 wins every word, so the sweep's write-back takes every ledger write slot and report overwrites never get one; the report queue fills and ``sh_rx_ready`` stays low.
     - high
     - Write back only when the die was granted; a report takes a slot and the die is ineligible for that one word; same word combines.
     - ledger pipeline model; bench run ``ledger`` (``REPORT_HWM`` bounded)
     - passed
   * - R3
     - A remote depth written at a clk_half edge and its ledger written three cycles later: a sweep between the two pairs a new depth with an old ledger.
     - high
     - ``u_occ1`` to ``u_occ3`` are written by the ledger engine on clk_core in the same cycle as the ledger.
     - bench run ``ledger`` (report landing at each cycle 0 to 6 of the visit)
     - passed
   * - R4
     - A grant written back between a search's snapshot and its overwrite is erased by the overwrite.
     - medium
     - The overwrite adds every grant of that word written back after the snapshot (specification, Snapshot order).
     - ledger pipeline model; bench run ``ledger``
     - passed
   * - R5
     - ``u_occ0`` is reported 32 words per sweep, so local queues are granted again and again on stale depths.
     - medium
     - Local in-flight counts per queue, added at grant and reduced by each report's applied counts.
     - bench run ``local``
     - passed
   * - R6
     - In a four-state simulation the dividers start unknown, so the divided domains never see a known reset.
     - high
     - The sequencer resets and restarts the dividers inside the reset and holds the divided resets for two own edges after.
     - four-state simulation (``make xprop-sim``); the divider checks of ``test=clocks``, which open bench run ``reset_min``
     - divider run passed; four-state run (``make xprop-sim``) passed
   * - R7
     - The core logic enters reset before the divided domains, so a flit accepted in between is lost, and ``sh_tx_valid`` keeps presenting an old flit.
     - high
     - Divided-domain resets are set first, the core four cycles later; every ``valid`` and ``ready`` is gated by its domain's reset.
     - bench run ``reset_min`` (reset asserted in each cycle of a transfer)
     - passed
   * - R8
     - In shift mode the divided trees arrive early and the flow, with ``scan_en`` held at 1, leaves the shift paths unrepaired for hold.
     - high
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free; hold is repaired in both modes.
     - hold in ``shift`` at the fast corner after the clock tree (``make slack-table``), later sign-off; scan shift simulation (``make scan-sim``)
     - passed in release 1.0: hold in ``shift`` +1.2 ps at FF, +6.2 ps at SS in sign-off, and the scan shift simulation passes through all nine chains of the final netlist. The first whole sign-off (run first routed layout) had missed hold in ``shift`` by 181.6 ps at FF, on scan hops into the gated groups, which the scan order, the cloned clock gates and the hold repair after the tree and the global route then closed
   * - R9
     - A centred macro row leaves the south band over 80% full before scan and tree growth.
     - medium
     - The row sits north of the centre line; pin edge on the west side of each macro, facing the allocator.
     - first placement: utilization per band; global-route overflow
     - placement passed; global route of the first clock tree reached zero overflow (route trial)
   * - R10
     - A south output timed from a clk_core register has -22 ps before its clock-to-output.
     - medium
     - clk_half is forwarded as ``sh_clk`` and the south ports are timed from its pin.
     - sign-off ``sdc`` and slack on ``sh_`` ports in ``func``
     - passed in release 1.0: sign-off ``sdc``, ``constrained`` and ``slack`` pass, and the ``sh_`` ports' worst slack is +569.0 ps setup at SS on ``sh_tx_`` and +12.8 ps hold at FF (integration notes, section Ports)
   * - R11
     - Four classes each pass a one-credit check against one bucket and debit four credits.
     - low
     - The allowance chain subtracts earlier classes of the word and the previous word of the port.
     - bench run ``bucket``
     - passed
   * - R12
     - One credit per class per visit caps a class at 14.4 Gb/s.
     - low
     - Counts of 1 to 8 credits per class.
     - bench run ``bucket`` (one class at 100 Gb/s)
     - passed
   * - R13
     - A word that grants to three remote dies needs three flits, so the third leaves after cycle 13.
     - low
     - The 13-cycle figure is for an isolated grant; the packer's order among dies is specified.
     - bench run ``local``, whose first part holds the checks of ``test=latency`` (isolated grant and the three-die case)
     - passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - A core reset with a local credit in flight clears the count; the next report's applied count wraps it to 15 and the queue is locked out. Remote sequence numbers restart at 0 while an old report with a high sequence seen is still on the link, so it retires new entries.
     - high
     - Restart exchange: a restart marker on ``nc_gnt`` before reports are accepted, restart flits and acknowledges per remote die with reports discarded until then; the local subtraction saturates at 0.
     - link model (restart); bench run ``core_reset``
     - passed
   * - S2
     - A steady report stream takes the ledger slot on the same cycle parity in every sweep, so the same half of the words is blocked for that die for as long as the stream lasts, and the class is granted to no die.
     - medium
     - Reports take only slots of words with ``w[0]`` equal to the sweep's parity, alternating between sweeps; ineligible dies are removed before the maximum.
     - ledger pipeline model; bench run ``ledger``
     - passed
   * - S3
     - With each word's classes granted to dies 1, 2, 3 and 1, every window gains an entry every cycle; 32 entries sustain 39% of the grant rate.
     - high
     - One pooled window of ``3 * HIST_DEPTH`` entries with per-die sequence numbers and pending bits.
     - bench run ``window``
     - passed
   * - S4
     - The sweep reads the local depth at cycle 0 but the local count at cycle 3; a report in between lowers the count only, and an empty queue is granted again.
     - high
     - The counts are sampled at the ``u_occ0`` read edge, and each report's subtraction lands at its ``u_occ0`` write edge.
     - bench run ``local``
     - passed
   * - S5
     - A 4-bit local count wraps at 16 when a queue is granted 8 credits on two visits between its reports.
     - medium
     - 6-bit counts and applied fields; ``room`` keeps count plus grant at 63 or below.
     - bench run ``local``
     - passed

Review of the changed plan
--------------------------

The second review's fixes changed the architecture (pooled window, restart exchange, write-slot parity, off-phase rule), so the changed plan was reviewed again in the same way, from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - Restart flits sent at sweep start use the reset value of ``DIE_MAP``; on any die but physical die 0 the block restarts itself and never restarts die 0.
     - high
     - The south restart starts at the first ``DIE_MAP`` write after a core reset; flits are discarded until then.
     - bench runs ``core_reset`` and ``ring_config``
     - passed
   * - C2
     - A credit return lifts a bucket above its burst; a rate pass between the allowance check and the debit lowers it, and the debit wraps the 20-bit bucket.
     - high
     - A rate pass never lowers a bucket.
     - bench run ``bucket``
     - passed
   * - C3
     - At ``HIST_DEPTH`` 48 one die can have 144 pending sequence numbers, beyond the half range of 8 bits, so an unapplied entry is retired.
     - medium
     - At most ``2 * HIST_DEPTH`` entries pending per die.
     - link model; bench run ``window``
     - passed
   * - C4
     - One die that reports slowly fills the pooled window and blocks the other two.
     - medium
     - The same per-die cap.
     - bench run ``window``
     - passed
   * - C5
     - A sequence seen read per word retires entries of other words that are still unapplied.
     - medium
     - Sequence seen is the newest applied grant of the die for any word, never decreasing.
     - link model
     - passed
   * - C6
     - After a core reset, a queue whose depth never changes is never reported and never granted.
     - medium
     - The buffer manager after the marker, and each remote die after its acknowledge, report all 128 words once.
     - bench run ``core_reset``
     - passed
   * - C7
     - A TX queue written at the close of cycle 6 changes at a clk_half edge for odd words, against the off-phase rule.
     - medium
     - Odd words' entries are staged one cycle.
     - bench run ``local``, whose first part holds the checks of ``test=latency`` (odd and even words within 13 cycles)
     - passed
   * - C8
     - Die 0 with a full local count wins the class with a count of 0, so no die gets it.
     - low
     - A full local count removes die 0 from the candidates of that class.
     - bench run ``local``
     - passed
   * - C9
     - A report taking the slot of word ``w - 7`` lands at the sweep's read edge of ``w`` in two separate macros.
     - low
     - That slot is never taken by a report of ``w``.
     - ledger pipeline model; bench run ``ledger`` (a report of ``w`` queued when ``w - 7`` is in cycle 3, the die still granted ``w - 7``); the macro timing itself cannot show in a zero-delay simulation
     - passed
   * - C10
     - A rate write answered with status 1 can still have taken effect.
     - low
     - The interface specification says so.
     - bench run ``ring_reset``
     - passed
   * - C11
     - A remote die reset alone restarts its sequence numbers and cannot ask for a restart.
     - low
     - The die sends restart requests (RX type 2). The block makes it ineligible, drops its reports, clears its window bits, sequence counter and table words, and queues a restart flit with the next die restart count. What the die loses is stated in the interface specification (Restart of one remote die).
     - bench run ``remote_restart``; message model (die reset alone)
     - passed

Protocol model findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - M1
     - Two core resets, each before the previous restart is acknowledged: an old acknowledge is taken for the new restart and a grant made in between is retired unapplied.
     - medium
     - The ring node keeps a restart number in clk_ring, cleared only by the ring reset and carried into the core in the ``DIE_MAP`` write data. Restart flits carry it and the die restart count, and the block takes only the acknowledge that echoes the current restart number and the current die restart count of that die, and none while a restart of that die alone is in progress (case P1).
     - bench run ``restart_twice``; message model
     - passed
   * - M2
     - The first wording of the span rule allowed a window that retires an unapplied entry at the half range.
     - low
     - The specification now bounds the entries pending per die.
     - message model
     - passed

Review of the restart protocol
------------------------------

The restart number and the restart of one remote die (cases M1 and C11) changed the protocol after RTL freeze, so the change was reviewed in the same way, from the requirements and the specification alone. Edge ``E`` is the ``sh_clk`` edge at which a restart request is accepted, and ``Q`` the edge at which its restart flit is queued. The RTL was read against each finding and not changed. Bench states are those of commit ``3243e88`` (run restart number, section Bench cases for the protocol review, 16 of 16 bench items), and model states those of the message model as changed for case P1 (specification, Results).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - P1
     - A die reset alone sends two requests 200 cycles apart. The acknowledge of the first restart flit arrives after the second request is taken, and the wording "latest restart flit queued" takes it, so the die is granted inside its clearing pass on old depths.
     - high
     - The RTL already raises the die restart count when a request is taken and ignores the die's acknowledges until its restart flit is queued (``die_hold``). Both documents now state that rule. In the message model grants need the acknowledged bit alone, as in the RTL, and a new invariant keeps the die unacknowledged while its flit is due.
     - message model (new invariant and cover); a copy taking the latest queued flit's acknowledge fails after 720 states; bench run ``remote_restart`` (one die reset, two requests, the answer to the first restart flit accepted inside the second restart for die 2 and after the second flit was queued for die 3; ``STATUS`` bit clear and no grant until the second acknowledge)
     - passed
   * - P2
     - The steps of a die restart add up to 137 to 141 edges, against the 147 of the interface specification, and no ``sh_tx`` edge is given.
     - low
     - The steps are given by edge from the RTL: ``E + 2``, ``E + 3``, ``E + 11``, ``E + 12``, the pass at ``E + 13`` to ``E + 140``, ``E + 144``, ``E + 145`` and ``Q = E + 147``. The earliest ``sh_tx`` transfer of the restart flit is ``E + 150``.
     - bench run ``remote_restart`` (flit queued at the 147th edge, ineligible within 3 edges, window bits freed within 16, and the restart flit of die 1 transferred at ``E + 150`` with every TX queue empty and ``sh_tx_ready`` high)
     - passed
   * - P3
     - A ring reset alone has no legal outcome, and the two documents give different conditions for a ring reset. A die that answers late lets an acknowledge with a reused number be taken.
     - medium
     - A ring reset may come alone. It clears the node's number and leaves the number stored in ``DIE_MAP``. Every ring reset waits for ``STATUS`` bits 3:1 all set with no core reset since. With a failed ring, a ring reset alone is followed by ``DIE_MAP`` writes that bring the node's number back, and with a core reset the host waits for the dies' answers.
     - bench run ``ring_reset`` (ring reset alone in mid-traffic after ``STATUS`` bits 3:1 read as set, a die restart under the stored number, the writes after a failed ring and the next core restart's number; a reused number with an answer of die 3 that carries it, and die restart count 1, still on the link). The case that the host rule excludes, an answer of the core restart itself on the link, cannot be driven legally and is not driven. The message model has no reused number.
     - passed; the excluded case not driven
   * - P4
     - A die keeps a credit return across a core reset and sends it after its acknowledge, so the cleared bucket gains 1,024 bytes that no rate pass earned.
     - medium
     - Rule on the die in the interface specification (South flits): returns of grants received before a restart flit are sent ahead of its acknowledge, or never. The block discards data flits before the acknowledge. The model's die returns credits when it takes a grant, which keeps the rule.
     - message model (no credit return of a grant made before the latest restart applied)
     - passed; a die that holds a return back is not modelled
   * - P5
     - A second request accepted at ``Q - 1`` is ignored by the interface specification's wording and starts a new restart by the specification's.
     - low
     - Both documents give the RTL's edge: a request accepted at ``E + 2`` to ``Q - 3`` is ignored, and one accepted at ``Q - 1`` or later starts a new restart. Either is safe after P1.
     - bench run ``remote_restart`` (requests ignored during the clearing pass, a request after the restart flit starting a new restart, and with every TX queue empty requests accepted at ``Q - 3`` and ``Q - 1``, the first ignored and the second taken)
     - passed
   * - P6
     - A first ``DIE_MAP`` write landing at a clk_half edge while a request sits in the RX flit register is taken in zero-delay simulation and dropped in hardware.
     - low
     - The RTL already decides RX flits against a copy of ``DIE_MAP`` (``link_map``, ``link_number``) and a link-open flag, written once at the edge without a clk_half edge at which the core restart flits are queued. The specification (Flit layer, Clocks) and the interface specification (Reset and start) now say so.
     - bench run ``remote_restart`` (request before the first ``DIE_MAP`` write discarded; the first write performed off a clk_half edge and at one, with restart requests of die 2 accepted at ``Q - 3`` discarded and at ``Q - 1`` taken)
     - passed
   * - P7
     - ``DIE_MAP`` gives two remote dies one physical number, and the outcome of that die's flits is not stated.
     - low
     - Rule on the host: three different numbers. The RTL's outcome is stated: the lower remote die takes every RX flit of that physical die, and the other is never acknowledged or granted.
     - bench run ``ring_config`` (``DIE_MAP`` 0x1d after a core reset: remote dies 1 and 3 on physical die 1, ``STATUS`` bits 3:1 read as 011, grants to physical dies 1 and 3 only)
     - passed

The other cases worked through held: a core reset during a die's clearing pass, a request before the first ``DIE_MAP`` write, two die restarts of one die in a row, two core resets before an acknowledge, a ring reset with a core reset after every ``STATUS`` bit is set, grant words in the pipeline and a report search at the take of a request, reports and credit returns in flight, the half-range rule after a die restart, the wraps of the sequence numbers, the restart number and the die restart count, the restart flit's TX slot, the first grants after the new acknowledge, and what ``STATUS`` and ``DIE_MAP`` show.
