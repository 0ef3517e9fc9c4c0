Zincite-ECB specification
=========================

Zincite-ECB is the egress credit balancer for 64 of the package's 512 ports. Each port has eight traffic classes, so the block tracks 512 port-class queues on each of the four dies of the package. In every core cycle it reads one four-class word from seven tables, subtracts the credits that are still in flight, and grants each class of that word, one to eight credits at a time, to the die with the largest weighted deficit. Grants for the local die leave on the north edge. Grants for the three remote dies leave on the south edge in 256-bit flits, and remote occupancy reports and credit returns arrive there in the same kind of flit. One credit is 256 bytes.

The block is one flat level, ``ecb``. Its ports, registers and message formats are given in the interface specification (Zincite-ECB interface specification). This document gives the function, the clocking and reset, the floorplan and the derived sizes.

Queues and tables
-----------------

Word ``w`` (0 to 127) holds classes ``4*w[0]`` to ``4*w[0]+3`` of port ``w[6:1]``. A word has four 16-bit fields, class field ``c`` in bits ``16*c+15:16*c``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - written by, clock
     - read by, clock
   * - ``u_occ0``
     - fakeregfile_128x64
     - local depth per queue, credits
     - north report port, clk_qtr
     - sweep, clk_core
   * - ``u_occ1`` to ``u_occ3``
     - fakeregfile_128x64
     - remote die depth per queue, credits
     - ledger engine of that die, clk_core
     - sweep, clk_core
   * - ``u_led1`` to ``u_led3``
     - fakeregfile_128x64
     - credits granted to that die that its last applied report does not reflect
     - ledger engine of that die, clk_core
     - sweep, clk_core
   * - ``u_rate``
     - fakeregfile_64x64
     - rate entry per port
     - ring write path, clk_core
     - pacer, clk_core

Every table is a two-clock 1R1W register file behind the wrappers ``ecb_rf128x64`` and ``ecb_rf64x64``. The read is synchronous: the address is taken at a rising read-clock edge and the data is valid after it. A read and a write of one address at the same edge return the old data. The design depends on that order only at the local pair (section Local in-flight counts) and at the ledger forwarding (section Ledger write port).

Each 128x64 table is written with zero at every address after a core reset (section Initialization). The rate table is not cleared.

Sweep and allocator pipeline
----------------------------

The sweep counter visits word ``w`` in core cycle ``S + 128*k + w`` of sweep ``k``, where ``S`` is the first core cycle of sweep 0 (section Initialization). It never stalls. Every word is therefore visited exactly every 128 core cycles, and all 512 queues of each die are swept every 128 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - work done for word ``w``
   * - 0
     - read address ``w`` held at all seven tables (address registers beside each macro); local in-flight counts of ``w`` sampled at the closing edge
   * - 1
     - read data captured in registers beside each macro
   * - 2
     - transport registers at the allocator
   * - 3
     - per die ``d`` and class ``c``: deficit ``D = max(0, depth - in_flight)``
   * - 4
     - weighted deficit ``W = D * weight[d]`` (20 bits)
   * - 5
     - die eligibility masks ``W``; per class the winning die and its credit count; bucket chain
   * - 6
     - grant word registered; bucket debit, window insert and local count update at the closing edge; remote entries to the TX queues
   * - 7
     - ledger write-back lands at the closing edge; north output buffer
   * - 8
     - the ``nc_gnt`` output register

The table gives what each cycle must have done by its end as seen from the ports and the tables: the read at cycle 0, and the grant word, debit, insert and count update at the close of cycle 6. Within cycles 2 to 5 the work is spread over the stages as timing needs. The implementation computes the deficit at the transport registers, the weighted deficit in cycle 3 and the pairwise order of the dies in cycle 4, so weights are taken as of cycle 3 and pause and port enables as of cycle 4.

``in_flight`` is the ledger field for dies 1 to 3 and the local in-flight count for die 0. ``weight[d]`` is a 4-bit configuration field. A weight of 0 removes the die from allocation.

Winner and credit count
~~~~~~~~~~~~~~~~~~~~~~~

For each class the candidate dies are the dies that are eligible (below) and have ``W > 0``. The winner is the candidate with the largest ``W``. On equal ``W`` the lower die number wins. A class with no candidate is not granted.

The credit count of the winner is ``min(8, D, A_c, room)``:

* ``A_c`` is the bucket allowance left for class ``c``. The allowance of class 0 is ``A_0 = min(32, floor(B / 256))``, where ``B`` is the port's bucket in bytes less the debit of the word in cycle 6 when that word belongs to the same port. For the next class, ``A_(c+1) = A_c - count_c``. The classes of one word are therefore never granted more than the bucket holds (review case R11).
* ``room`` is ``63 - local_count`` for die 0 and unbounded for the remote dies. A class whose local count is 63 does not count die 0 as a candidate, so a full local count never blocks the other dies.

A class whose count comes out 0 is not granted, and its tokens stay in the bucket. A class of a disabled or paused port is not granted.

Die eligibility
~~~~~~~~~~~~~~~

A die is eligible for the word in cycle 5 when all of these hold. Ineligible dies are removed before the maximum is taken, so a class can still go to the next best die.

* Die 0: the words held in the north output buffer (four entries behind the output register; a word enters it in its cycle 8 and leaves it when it moves into the output register), plus the die 0 words in cycles 6 and 7, are fewer than four. No credit is taken for words that may leave the buffer before this word arrives.
* Remote die ``d``: its restart has been acknowledged (section Core reset and restart); the entries written into its TX queue or its staging register by the edge that opens cycle 5, plus one for each of the words in cycles 6 and 7 that grant to die ``d``, are fewer than 8 (the word in cycle 7 is among those entries already, so it counts twice); the history window has a free entry after the word in cycle 6, where an entry freed in the last three cycles still counts as used; fewer than ``2 * HIST_DEPTH`` entries are pending for die ``d``, counting the word in cycle 6 and the entries retired for die ``d`` in the last three cycles; and the ledger write slot of this word (the edge that closes its cycle 7) is not taken by a report overwrite of ``u_led`` ``d``, unless the report is for this same word.

Grant word
~~~~~~~~~~

At cycle 6 the grant word holds, per class, the die and a count of 1 to 8, or no grant. The die 0 part goes to the north output buffer when it grants anything. The part for each remote die goes, with that die's sequence number, to the die's TX queue and to the history window.

Without back-pressure and with no other grant queued, a die 0 grant is presented on ``nc_gnt`` in cycle 9 and a remote grant leaves in a south flit that begins by cycle 13 (core cycles counted from cycle 0 of the word). When one word grants to several remote dies, each die's entry travels in its own flit, in the order given by the TX packer (section Flit layer), so the second and third can leave after cycle 13 (review case R13).

Port pacer
----------

Each port has a 20-bit token bucket ``B`` in bytes, held in flops. Rate entry ``p`` holds an increment (bytes added every 64 core cycles) and a burst limit (bytes).

* Rate pass: one port a core cycle, port ``p`` in the cycle with ``(cycle - S) mod 64 = p``. The bucket becomes ``max(B, min(burst, B + increment))``, so a rate pass never lowers it.
* Credit return: a remote die's credit return of ``n`` credits adds ``256*n`` bytes, saturating at ``2^20 - 1``; the burst limit is applied at the port's next rate pass. A return is added at an edge of the block's choosing after its flit is accepted, in arrival order.
* Debit: at the closing edge of cycle 6, the total count granted in the word times 256.
* A disabled port has ``B = 0``. A word whose port was still enabled in its cycle 4 is granted from the bucket as it stood then, and its debit leaves the cleared bucket at 0.

When several of these meet on one port at one edge, all apply: ``B' = max(B - debit, min(burst, B - debit + increment))`` at a rate pass, plus any credit return. A bucket can stand above its burst limit after credit returns or after a lower burst is written, and it then only falls by debits or a disable. The debit never exceeds ``B`` while the port stays enabled, because the allowance is checked in cycle 5 against ``B`` less the debit of cycle 6, and nothing but a debit or a disable lowers ``B``.

At 900 MHz an increment of ``i`` bytes gives ``i * 900e6 / 64`` bytes per second. A 100 Gb/s port needs an increment of 889. With counts of up to 8 per class, one class of one port can receive 2,048 bytes every 128 cycles, or 115 Gb/s (review case R12).

Local in-flight counts
----------------------

Each local queue has a 6-bit in-flight count in flops (512 counts). A die 0 grant adds its count at the closing edge of cycle 6; ``room`` keeps the count at 63 or below. Each local report carries, per class, the credits that the buffer manager applied since the previous report of that word (6 bits), and these are subtracted, saturating at 0, at the same clk_core edge at which the report's depths are written into ``u_occ0``. The sweep samples the word's four counts at the same edge at which ``u_occ0`` takes its read address. A report write at that edge is not seen by the read and is not in the sampled counts, so the depth and the count of one word always come from the same side of each report (review case 5 of the second review).

The counts are 6 bits because local reports of all 128 words take 512 core cycles, four sweeps, during which one queue can be granted 8 credits at each visit (review case 5 of the second review). A count never wraps: ``room`` limits grants, and the subtraction saturates.

History window
--------------

The history window holds every grant word sent to a remote die that the die has not yet reflected in a report. It is pooled over the three remote dies: ``3 * HIST_DEPTH`` entries (72 at the chosen ``HIST_DEPTH`` of 24). An entry holds the word, per class a remote die and a count, the sequence number that each remote die got for this word, and a pending bit per remote die.

Each remote die has an 8-bit sequence counter, reset to 0. A grant word that grants to die ``d`` takes the next value of die ``d``'s counter, so the first grant after a restart has sequence 1. Sequence ``a`` is newer than ``b`` when ``(a - b) mod 256`` lies in 1 to 127. At most ``2 * HIST_DEPTH`` entries (96 at the largest accepted depth of 48) are pending for one die. A report's sequence seen is at most that many behind any pending entry of its die, so every pending entry of the die is newer than the sequence seen, as the 127 of the half range requires. The same cap keeps a die that reports slowly from filling the whole window and blocking the other two dies.

The sequence seen of a report is the newest sequence number of that die whose grant the die has applied, for any word, and it never decreases from one report to the next.

On each report of die ``d`` for word ``w`` with sequence seen ``s``, the window is searched in one snapshot:

* every entry with pending bit ``d`` whose die ``d`` sequence is not newer than ``s`` has that bit cleared (retired);
* the entries of word ``w`` with pending bit ``d`` and a newer sequence give, per class, the sum of their counts to die ``d``: the search result.

An entry with no pending bit left is free.

Window size
~~~~~~~~~~~

An entry lives about 88 to 90 core cycles: inserted at cycle 6, out by cycle 13, 72 cycles of link round trip, up to 6 cycles while the die's report waits behind the other dies' reports (one report per flit), and at least 4 cycles of unpacking and search. One grant word a cycle to any mix of remote dies therefore needs about 90 entries. A pooled window of ``3 * HIST_DEPTH`` entries sustains one remote grant word a cycle for ``HIST_DEPTH`` of 30 or more. Below 30 the fraction is about ``3 * HIST_DEPTH / 90`` of a word per cycle. One die alone can hold at most ``2 * HIST_DEPTH`` entries.

``HIST_DEPTH`` was set to 24, the lowest accepted depth, after the first synthesis: at the planned 32 the block synthesized to 104,605 cells (16,539 flops), about twice the estimate of 50,000, and 24 is the setting nearest to it. At 24 the window sustains about 80% of one remote grant word a cycle when every word grants to remote dies, and one die alone about 53%. Both figures are ceilings, because the other eligibility rules can only lower the share. Local grants and words that grant to no remote die are not limited by the window. Per-die windows of ``HIST_DEPTH`` entries each would hold only ``HIST_DEPTH / 82`` when every word grants to all three dies (39% at 32), which is why the window is pooled. When the window is full, the remote dies are ineligible (section Die eligibility), so no grant is ever lost from it (review case R1).

Ledger write port
-----------------

Each remote die has one ledger engine, which owns the write ports of ``u_led`` ``d`` and ``u_occ`` ``d``. Both tables are written in the same clk_core cycle, at the same address, so the sweep always reads a depth and a ledger word that belong together (review case R3).

Two writers share the port:

* Sweep write-back: ``read + granted`` for word ``v``, landing at the edge that closes cycle 7 of ``v``, only when die ``d`` was granted something in ``v``.
* Report overwrite: the depths of the report into ``u_occ`` ``d`` and the search result, as adjusted below, into ``u_led`` ``d``.

A report overwrite takes the write slot of some word ``v`` (the edge that closes cycle 7 of ``v``). The slot is reserved at the edge that opens cycle 5 of ``v``, so that die ``d`` is ineligible in cycle 5 of ``v``. When ``v`` is the report's own word, die ``d`` stays eligible and the single write is the adjusted search result plus the grant. A report for word ``w`` never takes the slot of word ``w - 7`` (mod 128), because that slot lands at the edge at which the sweep reads ``w``, and the read of ``u_occ`` ``d`` and of ``u_led`` ``d`` at that edge must not depend on the timing of two separate macros.

In sweep ``k`` a report may take only the slots of words ``v`` with ``v[0] = k[0]``. Reports wait in their queue otherwise. A steady report stream therefore blocks each word in at most every second sweep, and never the same half of the words in every sweep (review case 2 of the second review).

The search engine takes one report at a time. A report accepted on ``sh_rx`` at edge ``A`` is taken at ``T = A + 4`` at the earliest. It takes the report from the queue in a cycle ``T`` in which the word in cycle 3 has the sweep's parity and is not ``w - 7``, snapshots the window at edge ``T``, reserves that word's slot at ``T + 1``, and the overwrite lands at ``X = T + 4``. The next report can be taken in cycle ``T + 4``. The engine therefore applies one report every four core cycles while the parity allows, and waits a cycle more at each sweep boundary where the parity changes and where the next slot is that of ``w - 7``. A faster report stream fills the report queue and lowers ``sh_rx_ready``, which slows the RX link.

Snapshot order
~~~~~~~~~~~~~~

Let the search take its snapshot at edge ``T`` and the overwrite land at edge ``X``, with ``X >= T + 2``. Each grant ``g`` of word ``w`` to die ``d`` has its insert at the edge that closes cycle 6 and its write-back at the next edge, ``WB(g)``. Then:

* a grant inserted at or before ``T`` is in the snapshot, so in the search result;
* a grant with ``T + 1 < WB(g) < X`` is added to the search result before the overwrite (review case R4);
* a grant with ``WB(g) = X`` is the same-word case above and is added in the single write;
* a grant with ``WB(g) > X`` is added by the sweep's own write-back, through forwarding.

Forwarding: the sweep reads ``u_led`` ``d`` for word ``v`` at the edge that closes cycle 0. When a report overwrite of ``v`` lands at any edge from that one to the edge that closes cycle 6, the write-back is the overwrite value plus the grant, not the read value plus the grant. When two overwrites of ``v`` land there, the later one is used. This is one address compare, a 16-bit add per class and a select. Each grant is counted in the ledger exactly once.

The sweep's deficit for ``v`` still uses the values read in cycle 0. They are an older but consistent pair.

Protocol models
---------------

Two Murphi models check the link exchange and the ledger pipeline of a remote die before the ledger RTL is written. ``make model`` builds them with Rumur (C compiled with ``-O2 -mcx16``) and runs each with four threads and a limit of five minutes. It is not part of CI. A run fails on an assertion, an invariant or a liveness property, on a cover that is never reached, and on the time limit.

Message model
~~~~~~~~~~~~~

``model/link.m`` holds the block and one remote die, joined by an in-order link of two flits in each direction. The block sends grants and restart flits. The die answers with reports, restart acknowledges and credit returns, and returns some or all of the credits of each grant when it takes the grant. The other remote dies appear only through the pooled window: their grants take entries, a word may grant to both dies in one entry, and their reports clear their pending bits in any order. Grants are chosen freely among the eligible ones, with the ledger word held to 4 credits in place of the deficit.

Restart flits and acknowledges carry the restart number, modelled as a flag that a core reset clears on every flit on the link, and the die restart count, modelled as a number. The die can be reset alone. It then forgets its grants, sends up to two restart requests, drops grant flits until a restart flit comes, and answers that flit. The block takes a request only while no restart flit of its own is due, and then clears the die's pending bits, ledger words and sequence counter and raises the count. The restart flit with that count is queued in a later step, and acknowledges that arrive in between are ignored, as with ``die_hold``. Grants need the acknowledged bit alone, as eligibility does in the RTL, so an acknowledge taken in that interval makes the die eligible and is seen by the checks (review case P1).

The model is cut down to two words, a window of three entries, sequence numbers modulo 8 (newer means 1 to 3 ahead, so three pending entries keep the span rule of section History window), counts of 1, at most two core resets and one reset of the die, and at most two resets of both together, each at any point of the exchange. A core reset clears the block and leaves the link and the die running. With counts of 1 or 2 and the die reset the run passes five minutes on two CPUs, so counts of 2 are checked only by the earlier model without the die reset (5,631,644 states, no error).

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - after every step, each ledger word equals the credits granted since the restart that the last applied report of that word does not reflect
     - invariant
   * - until the latest restart of the die is acknowledged, no window entry is pending for the die and every ledger word is 0
     - invariant
   * - the die is not acknowledged while its restart flit is due
     - invariant
   * - no grant finds the window full
     - assertion
   * - the die receives grants in sequence, and no report has seen a grant that was never made
     - assertion
   * - no credit return of a grant made before the latest restart is applied
     - assertion
   * - from every state the window can drain and the die can restart
     - liveness
   * - window full; sequence wrap; stale report and stale acknowledge discarded; a report retiring a grant of the other word; an entry kept for another die; an acknowledge of an earlier die restart ignored; an acknowledge of the queued restart flit ignored after a later request; a restart request ignored; a die restarted again before its acknowledge; an entry of the other die kept when the die is cleared
     - cover

Pipeline model
~~~~~~~~~~~~~~

``model/ledger_pipe.m`` steps one clk_core edge at a time through the ledger pipeline of one remote die: the sweep read at the edge that closes cycle 0, the grant decision in cycle 5, the window insert at the edge that closes cycle 6, the write-back at the edge that closes cycle 7, and the report engine with its snapshot, slot reservation, adjustment, same-word combine, overwrite and forwarding (section Snapshot order).

The sweep has 8 words, one more than the pipeline depth, so that two visits of one word never overlap, as with 128 words. Words 0 and 1 are granted and reported, and the other six only space the visits and carry the slot parity. The window has two entries, sequence numbers are modulo 8, counts are 1, and a word is granted only while its carried ledger value stays at or below 2. A report arrives at most every second core edge, into a queue of one entry, and the engine holds up to two reports. The die may take a grant from the edge after its write-back and may report at once, which is far shorter than the link round trip.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - each ledger word equals the exact credits in flight whenever no write-back of that word is pending
     - invariant
   * - at most one write on the ledger port per edge, unless the overwrite and the write-back are of the same word
     - assertion
   * - no grant finds the window full, and no grant is retired before the die has it
     - assertion
   * - an overwrite lands after its search
     - assertion
   * - no word loses its write slot to a report in two sweeps running
     - assertion
   * - from every state the report queue and the engine can drain
     - liveness
   * - combined write; forwarding; adjustment; overwrite two edges after its search; window full; sequence wrap
     - cover

Design rules from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models fix these points, which the RTL follows:

* The reservation of a write slot is registered at the latest at the edge that closes cycle 4 of the slot's word, so that it is seen in cycle 5. A reservation made earlier has the same effect.
* The search and the reservation of one report can come in either order, as long as the overwrite lands two or more edges after the snapshot.
* The sweep ``k`` of the slot parity rule is the sweep in which the slot's word has its cycle 0.
* The model lets the engine search a report while the overwrite of the previous one waits for its slot. The design handles one report at a time (section Ledger write port), which the model also covers.
* A restart acknowledge is taken only after the latest restart flit of that die has been queued, so that every grant made after it follows that flit on the link. From the taking of a restart request until its restart flit is queued, every acknowledge of that die is ignored, and after it an acknowledge must carry the die restart count raised at the taking. The die stays ineligible through all of it, because eligibility reads the acknowledged bit alone.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time, one thread on one CPU
     - result
   * - message model
     - 3,725,252
     - 125 s
     - no error, every cover reached
   * - pipeline model
     - 2,097,073
     - 158 s
     - no error, every cover reached

Both rows are from ``make model THREADS=1`` on one CPU with the message model as changed for review case P1. The state counts equal those of the earlier run with four threads on two CPUs (87 s and 113 s), because the grant rule that was dropped never blocked a grant in a correct run.

Each check was seen to fail on a changed copy of a model. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - change
     - failure
   * - acknowledge taken without its restart number
     - credit return of a grant made before the latest restart applied, after two core resets within one acknowledge round trip (the earlier model failed on the ledger word)
   * - die's pending bits not cleared on its restart request
     - an entry still pending for the die before its acknowledge
   * - die's sequence counter not restarted on its restart request
     - grant out of sequence at the die
   * - acknowledge taken when it matches the latest restart flit queued, during a die restart as well
     - the die acknowledged while its restart flit is due, after 720 states (an acknowledge of the core restart flit taken after the die's request); without that invariant, ledger word not equal to the credits in flight after 22,420 states. The earlier model, whose grants also waited for the restart flit, passed this copy (3,733,660 states)
   * - acknowledge taken without its die restart count
     - no error (3,734,260 states, on the earlier and on the changed model): an acknowledge is taken only after the latest restart flit has been queued, and every later grant follows that flit, so within the model the restart number and that order already reject what the count rejects
   * - window of four entries with sequence numbers modulo 8
     - ledger word one credit short (testbench case at the span limit)
   * - window room left out of eligibility
     - grant lost, window full
   * - reports retire nothing
     - window never drains
   * - no adjustment of the search result
     - grant erased by the overwrite (review case R4)
   * - no forwarding, or none at the read edge
     - grant counted twice
   * - adjustment also for a write-back at ``T + 1``
     - grant counted twice
   * - snapshot without the grant inserted at ``T``
     - grant lost
   * - write slot not reserved
     - two writes on the ledger port (review case R2)
   * - slot parity rule left out
     - a word loses its slot in two sweeps running
   * - no slot open to reports
     - report queue never drains

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has depths, deficits, weights, buckets or the pacer, so the rule that a die must report a word again after its restart is not checked, and credit returns are checked only against the restart. The message model leaves out the links of the other remote dies, flit packing, the TX packer order, ``DIE_MAP``, more than two core resets, more than one reset of the die, the wrap of the restart number and of the die restart count, the delay between a restart request and the clearing, and the reports dropped from the report queue. The restart number is a flag that a core reset makes stale on every flit on the link, so the model has no ring reset and no reused number, and the rule of the interface specification for a ring reset (review case P3) is not checked. The die returns credits only when it takes a grant, which keeps the rule on credit returns across a restart (review case P4). A die that holds a return back is not modelled. The pipeline model leaves out ``u_occ``, which is written in the same write as ``u_led`` (review case R3 is covered by the testbench), the TX queue and restart eligibility, the other dies, classes, grants and reports of untracked words, and a report queue deeper than one entry.

Flit layer
----------

The flit layer runs on clk_half. The formats are in the interface specification.

TX: each remote die has a grant queue of 8 entries, written on clk_core and read on clk_half. A word's entries are written at the edge that closes cycle 6 when clk_half does not rise there (even words) and otherwise one edge later, from a staging register (odd words), so that the queue follows the off-phase rule of section Clocks. At each clk_half edge at which the output register is empty or its flit is taken, the packer chooses the next die after the one it served last, in the order 1, 2, 3, that has a queued entry, and loads a flit with up to seven of that die's entries in queue order. A restart flit is an entry without the valid bit in the same queue, holding the restart number and the die restart count, and leaves alone and in order.

RX: each accepted flit is registered and unpacked. Its report, if any, goes to the report queue (4 reports) and its credit returns to the return queue (4 entries, each holding one flit's pair of returns), both read on clk_core. ``sh_rx_ready`` is registered at each clk_half edge. From ``S`` on it is high for the next clk_half cycle only when, for the report queue and for the return queue each, the fill at the last clk_core edge without a clk_half edge (the report or return held at the queue's head for the core side counted as one entry), plus one if the flit in the RX register carries a report (for the return queue, returns), plus one for a flit accepted at this edge, is at most 3. With a report in every flit it falls with two reports queued, and with returns in every flit it can fall with one return entry waiting. Acknowledges and restart requests are decided at the flit register and change the die's acknowledged bit at the next clk_half edge.

The RX decisions read the die numbers and the restart number from a copy of ``DIE_MAP`` (``link_map``, ``link_number``), not from the register itself. The copy and the flag that opens the link are written once after a core reset, at the edge at which the core restart flits are queued, which is an edge without a clk_half edge. The ring write path can write ``DIE_MAP`` at any clk_core edge, so the copy keeps the off-phase rule of section Clocks (review case P6).

Reports are searched one at a time, in arrival order (section Ledger write port).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - clk_core
     - port, mid north edge
     - 1.111 ns
     - sweep, allocator, pacer, ledgers, window, local counts, north grant and pause ports, configuration registers, read ports of all tables, write ports of all tables but ``u_occ0``
   * - clk_half
     - clk_core divided by 2 on the block
     - 2.222 ns
     - flit layer, south ports; forwarded on ``sh_clk``
   * - clk_qtr
     - clk_core divided by 4 on the block
     - 4.444 ns
     - north report port, write port of ``u_occ0``
   * - clk_ring
     - port, west edge
     - 10 ns
     - ring node; asynchronous to the other clocks

Each divider is a register stage followed by a test-bypass clock multiplexer (``ecb_clock_mux``). The generated clocks are defined at the multiplexer outputs. With ``scan_mode`` high both multiplexers select clk_core.

clk_half and clk_qtr keep a fixed phase to clk_core: after the core reset is released, clk_half rises on the 2nd and every second clk_core edge, and clk_qtr on the 4th and every fourth. ``nc_qtr_phase`` is high in each clk_core cycle that begins at a clk_qtr rising edge.

Crossings among clk_core, clk_half and clk_qtr are synchronous and timed at their real edge pairs, which is one clk_core period for every pair here. No multicycle path is used.

Every clk_core register that a clk_half or clk_qtr register reads changes only at clk_core edges at which that divided clock does not rise. Among them are the copy of ``DIE_MAP`` that the RX side reads, ``die_hold`` and the die restart counts (section Flit layer). The divided-domain register therefore never samples at an edge at which its input changes. This keeps a zero-delay simulation, in which a divided clock rises a delta step after clk_core, equal to the hardware, and it gives such paths a full clk_core period of hold margin. Registers in the divided domains may be read by clk_core registers at any edge; at a shared edge the clk_core register takes the old value, as in the hardware. Crossings between clk_ring and clk_core go through two-flop synchronizers (``ecb_sync``) and carry held data only.

Resets
------

``rst_core_n`` resets clk_core, clk_half and clk_qtr. ``rst_ring_n`` resets clk_ring. Both are active low and asynchronous at the pin. Each is synchronized by two scan flops in its own domain (``ecb_reset_sync``), and every other register has a synchronous reset, because the kit's scan flops have no asynchronous reset.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

The sequencer in ``ecb_clocks`` orders the core reset:

1. When the synchronized core reset asserts, the clk_half and clk_qtr reset registers are set at their next own edges while the dividers still run. Each gates every ``valid`` and ``ready`` of its domain's ports low (review case R7).
2. Four clk_core cycles later the clk_core logic enters reset.
3. The dividers are then held in reset for four clk_core cycles and restarted. Their one short cycle falls inside the reset. This is the first point at which a four-state simulation knows the divided clocks (review case R6).
4. The divided-domain resets stay set until at least their second own edge after the restart.
5. The sequencer releases the core domain at edge ``R``, after the synchronized reset has been released and steps 1 to 4 are done. clk_half then rises at ``R + 2``, ``R + 4`` and so on, and clk_qtr at ``R + 4``, ``R + 8`` and so on. The divided-domain resets are released at their first edges after ``R``.

Once started, the sequence always completes. ``rst_core_n`` must be held low for at least 16 clk_core cycles with clk_core running. A shorter pulse of two cycles or more starts the full sequence but is not specified further.

``rst_ring_n`` must be held low for at least 4 clk_ring cycles with clk_ring running.

Initialization
~~~~~~~~~~~~~~

After ``R`` an initialization pass writes zero to every word of the seven 128x64 tables, one word a cycle of each table's write clock. ``u_occ0`` takes 128 clk_qtr cycles (512 core cycles). The sweep starts at ``S = P + 520``, where ``P`` is the first clk_core cycle after the reset in which ``nc_qtr_phase`` is high (``P`` begins at edge ``R + 4``). Until ``S`` no input port is ready and no grant is made.

Core reset and restart
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the configuration registers, the buckets, the local counts, the window and the sequence counters, and the initialization pass clears the tables. The buffer manager and the remote dies are not reset with it, so both ends restart their counts by exchange before any grant (review case 1 of the second review):

* North: the first transfer on ``nc_gnt`` after a reset is the restart marker. The buffer manager clears its applied counts on accepting it. ``nq_occ_ready`` stays low until the marker has been accepted, so every accepted local report counts only credits applied after the restart. A local report whose applied count is larger than the local count saturates the count at 0, so a count can never lock a queue out.
* South: the restart starts at the first write of ``DIE_MAP`` after the core reset, because the physical die numbers are not known before it. A restart flit is then queued for each remote die. The die answers with a restart acknowledge. Until the acknowledge arrives, that die's flits are discarded and the die is ineligible. After it, the die numbers its sequence seen from 0 again and reports each of the 128 words once, because its depths in ``u_occ`` ``d`` start at zero.
* The buffer manager, after accepting the marker, likewise reports each of the 128 words once, so that queues whose depth does not change are granted again.

A core reset also clears the port enables, so no port is granted anything until the ring enables it again.

Restart number
~~~~~~~~~~~~~~

Two core resets can come within one acknowledge round trip. An acknowledge of the first restart is then still on the link when the second restart starts, and if it were taken for the second, a grant made between them would be retired unapplied (review case M1). Each restart flit therefore carries a restart number and a die restart count, and the acknowledge echoes both. The block takes an acknowledge only when it carries the restart number of the current core restart and the current die restart count of that die, and only while no restart of that die alone is in progress.

The restart number must survive a core reset, so the ring node keeps it in the clk_ring domain, where only the ring reset clears it. Each ``DIE_MAP`` write performed by the node raises it by one, and the node puts the new value into bits 15:8 of the write data. The number therefore reaches the core side in the held data of the existing crossing, and no crossing is added. The first ``DIE_MAP`` write after a core reset stores it beside the die numbers, and the restart flits carry it. Writes that have no effect also use a number, which does no harm. The number wraps at 256, so two restarts 256 writes apart are not told apart while the older acknowledge is on the link.

A ring reset clears the node's number and nothing on the core side, so after a ring reset alone the stored number stays in ``DIE_MAP`` and die restarts go on using it, while the next core restart takes number 1 again. A number is then reused long before the wrap, and an acknowledge that carries it is taken for the new restart if it is still on the link. The interface specification (Register ring) therefore allows a ring reset, alone or with a core reset, only when ``STATUS`` shows every remote die acknowledged with no core reset since. Each die answers its restart flits in order and the answer to the latest one has arrived, so no acknowledge is on the link then. When the ring has failed and ``STATUS`` cannot be read, a ring reset alone is followed by ``DIE_MAP`` writes that bring the node's number back to the stored one. These writes have no effect on the core side, because only the first write after a core reset does. A ring reset with a core reset loses the stored number, and the host has to learn from the dies that they have answered before the first ``DIE_MAP`` write (review case P3).

The die restart count of each remote die is a clk_core register, cleared by the core reset and raised at each restart of that die alone (below). It separates restarts of one die under the same restart number. It is raised when the request is taken, well before the restart flit is queued, and acknowledges of the die are ignored in between (``die_hold``). An acknowledge of the restart flit of an earlier request that arrives after a later request has been taken is therefore never taken, neither before the new flit is queued nor after it (review case P1).

Restart of one remote die
~~~~~~~~~~~~~~~~~~~~~~~~~

A remote die that is reset alone restarts its sequence numbers and loses the grants that it had not applied (review case C11). It asks for a restart with a restart request flit, and the block then restarts that die alone, as follows:

1. The request is accepted on ``sh_rx`` at edge ``E`` into the RX flit register. At ``E + 2`` the RX side clears the die's acknowledged bit and sets its request flag, so the die is ineligible from the word in cycle 5 after that edge and its data flits are discarded until the new acknowledge.
2. At ``E + 3``, the next clk_core edge without a clk_half edge, the request is taken on the core side. ``die_hold`` is set, the die restart count is raised and the die's timer starts at 0. While ``die_hold`` is set, the die's reports are dropped in arrival order without a search: each leaves the report queue at the edge after it reaches its head (``A + 4`` at the earliest for a report accepted at edge ``A``), whatever search is in progress, and no report is searched at that edge. The RX side ignores the die's acknowledges and requests.
3. When the timer reaches 7, ``die_clear`` is set at ``E + 11``. By then the last grant word that passed eligibility (cycle 5 closing at ``E + 2``) has been inserted, queued and written back, and a search of the die's reports taken at ``E + 3`` at the latest has landed its overwrite at ``E + 7``. At ``E + 12`` the window clears the die's pending bits, its sequence counter restarts at 1, and the die's ledger engine starts its initialization pass, which writes 0 to words 0 to 127 of ``u_led`` ``d`` and ``u_occ`` ``d`` at ``E + 13`` to ``E + 140``, while the die has no grant and no report to write.
4. When the timer reaches 140, ``restart_wanted`` is set at ``E + 144``. At ``E + 145``, when the TX queue of the die has room, ``restart_pending`` is set, and at ``E + 147``, the next edge without a clk_half edge, the restart flit is written into the queue behind any grant entries still there and ``die_hold`` falls. The die discards those entries.

The steps add up to 2 + 1 + 8 + 1 + 1 + 127 + 4 + 1 + 2 = 147 edges, the figure of the interface specification. The packer registers its choice at the same edge ``E + 147``, loads the flit at the clk_half edge ``E + 148``, and the flit is transferred at ``E + 150`` at the earliest (review case P2).

A request or an acknowledge in the RX flit register is decided at the clk_half edge after its acceptance, against ``die_hold`` and the die restart count as they stand after the edge before, and both change only at edges without a clk_half edge. With ``Q`` the edge at which the restart flit is queued, a further request accepted at ``E + 2`` to ``Q - 3`` is therefore ignored, and one accepted at ``Q - 1`` or later starts a new restart of the die (review case P5). Both outcomes are safe, because the acknowledge of the first restart flit carries the older count.

Every decision is taken from registers, and the request reaches the core side through one register read at clk_core edges without a clk_half edge, so no new path is longer than one compare and a select. The TX packer only selects the restart flit's two numbers from the entry that it already reads.

What the block cannot do for that die is stated in the interface specification (Restart of one remote die). The credits of grants that the die had not applied are lost to it, their credit returns never come, and since the pacer keeps no count of returns due, the port buckets are short by those bytes until rate passes refill them to their burst limits. A die that is reset alone and never asks for a restart is not detected.

The block cannot tell a credit return of a grant made before a restart from one made after it, because a return carries only the port and the count. Data flits of a die are discarded until its acknowledge, so the interface specification (South flits) requires a die to send the returns of grants received before a restart flit ahead of its acknowledge of that flit, or never. A return of a grant made before a core reset that arrived after the acknowledge would raise a cleared bucket with bytes that no rate pass earned, and a rate pass never lowers a bucket (review case P4).

The die numbers in ``DIE_MAP`` must differ. The RX side maps a physical die number to the lowest remote die that carries it, so with a repeated number the higher remote die is never acknowledged and never granted. The interface specification states this as a rule on the host (review case P7).

Ring reset
~~~~~~~~~~

A reset of the ring domain alone leaves the core configuration and the tables intact, ``DIE_MAP`` and its stored restart number included, and clears the node's restart number (section Restart number). A packet being received or sent is cut off, and a word transferred at the first two clk_ring edges after ``rst_ring_n`` falls is lost with it, so every node of one ring is reset together (interface specification, Reset and start). A configuration access that was handed to the core side when the reset came either takes effect or does not; the order is free. After the ring reset, the ring side waits until the core side has answered any old request before it hands over a new one.

Ring to core crossing
~~~~~~~~~~~~~~~~~~~~~

The ring node hands a configuration access to the core side with a four-phase request and acknowledge, each through an ``ecb_sync``. Address, data and the write flag are held stable from the request's rise to the acknowledge's rise. The core side performs the access once, when it sees the request rise, and raises the acknowledge with the read data held.

When the core domain is in reset or initializing, the core side holds a ``core_ready`` flag low, which reaches the ring side through an ``ecb_sync``. The ring side then answers accesses at once with status 1 and no request. When a core reset hits an access in progress, the acknowledge falls with the reset; the ring side sees ``core_ready`` low, answers with status 1 and lowers its request. After its reset the core side ignores the request until it has seen it low once, so a request from before the reset is never performed.

Floorplan
---------

Area
~~~~

The first synthesis sets the area. The pooled window, the 6-bit local counts and the staging registers raise the flop count to about 14,700, about 800 um2 above the planning estimate. The planning estimate was about 12,500 scan flops (SDFHx1, 0.36 um2) and 40,000 other cells of about 0.11 um2: 8,900 um2 of cells, plus eight macros (seven of 8.36 x 33.6 um and one of 8.36 x 28.0 um, 2,200 um2). At the starting utilization of 52% (cells, taps and macros over the core) the core is about 21,300 um2, or about 292 x 73 um at 4:1. The figures of the first synthesis and placement are in the runs table.

Macro row
~~~~~~~~~

The eight macros lie in one row north of the centre line: from the west edge ``u_rate``, ``u_occ0``, ``u_occ1``, ``u_led1``, then the allocator in the middle, then ``u_led2``, ``u_occ2``, ``u_led3``, ``u_occ3``. Each macro's pins are on its 33.6 um (28.0 um) west edge on M4. The west group is mirrored so that its pins face east, toward the allocator; the east group is unmirrored, so its pins face west. Each macro has a channel of about 8 um on its pin side for its address, write data and capture registers and hold buffers. The farthest macro is about 70 um from the allocator, one transport stage.

With the row north of the centre line the north band is about 13 um and the south band about 24 um. The south band holds the window and the flit layer, which need about 4,400 um2 before scan and tree growth, so a centred row would leave it over 80% full (review case R9).

Pins
~~~~

North edge: ``nq_occ_`` in the west half, ``clk_core``, ``rst_core_n`` and ``nc_qtr_phase`` in the middle, ``nc_pause_`` and ``nc_gnt_`` east of the middle. South edge: ``sh_rx_`` in the west half, ``sh_clk`` in the middle, ``sh_tx_`` in the east half. West edge: ``rw_``, ``clk_ring``, ``rst_ring_n`` and half of the scan ports. East edge: ``re_`` and the other scan ports.

Power
~~~~~

M1 and M2 follow-pin rails, and VDD and VSS straps on M5, M6, M7, M8 and M9 over the whole core, with the block's supply pins on M9. No signal is routed on M8 or M9. The macros' M4 supply pins join M5 straps over them. Static drop is held to 3% of the supply on VDD and on VSS, and each macro is counted at 1.5 mW.

Clock tree
~~~~~~~~~~

One root buffer at the clk_core pin; the divider registers beside it; three trees and the forwarded ``sh_clk``. The divided trees start one register and one multiplexer stage later, about 70 to 100 ps at the slow corner, and are balanced against clk_core at ``u_occ0``'s write port and at every crossing register. Targets: insertion delay at most 350 ps for clk_core and 420 ps for the divided clocks, skew at most 80 ps within each domain and between launch and capture across the synchronous clocks.

In shift mode the divided trees lose the divider stage and arrive 30 to 60 ps early, so hold between the trees is repaired in both modes (review case R8).

Test
----

Every register is a scan flop. Chains 0 to 7 hold the clk_core, clk_half and clk_qtr registers, each chain within one clock tree where the counts allow, balanced by length. Chain 8 holds the clk_ring registers, so no chain crosses an asynchronous boundary and no lockup latch is needed. No chain ends on a synchronizer's first stage. Clock gates (``ecb_clock_gate``, an ICG cell) have ``scan_en`` on their test enable. In shift mode (``scan_mode`` and ``scan_en`` high) both clocks run at 10 ns and the dividers are bypassed.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clk_core, clk_half, clk_qtr, clk_ring periods
     - 1.111, 2.222, 4.444, 10 ns
   * - setup uncertainty (3% of each period)
     - 33, 67, 133, 300 ps
   * - hold uncertainty
     - 8 ps
   * - north clk_core ports, input and output delay
     - 450 ps
   * - north clk_qtr ports
     - 2.0 ns
   * - south ports, from the ``sh_clk`` pin
     - 1.1 ns
   * - ring ports
     - 5 ns
   * - on-chip variation
     - 5% early and late, 10% on the macros, which have a typical view only
   * - Vt mix
     - LVT free, SLVT at most 25% of cells

A south output timed from a clk_core register would have 1.111 - 1.100 - 0.033 = -0.022 ns before its clock-to-output, so the south ports are timed from the forwarded ``sh_clk`` (review case R10).

Timing through the macros rests on their typical Liberty with a 10% derate and is an estimate.

Test plan
---------

The block is verified by the self-checking testbench ``ecb_tb`` and its reference model, by the checks of the ``signoff`` command on the RTL and the netlists, by the two protocol models, and by two simulations of the project's own. The testbench plays the buffer manager, the adapter with the three remote dies behind a link of 36 core cycles each way, and the ring host. The reference model follows every visit of the sweep and predicts its grant word from the depths, ledgers, local counts, buckets, weights, pause and eligibility of this specification. Where the timing of a report, an acknowledge or a register write leaves more than one outcome open, every such outcome is accepted, and any other fails the run.

The testbench has twelve runs, the bench entries of ``design.json``. Sign-off names each after its plus-argument: ``test=workload``, ``test=backpressure``, ``test=core_reset``, ``test=ring_reset``, ``test=reset_min``, ``test=ring_config``, ``test=window``, ``test=ledger``, ``test=local``, ``test=bucket``, ``test=restart_twice`` and ``test=remote_restart``. The testbench also accepts ``test=latency`` and ``test=clocks``, which sign-off does not run. Their checks open ``test=local`` and ``test=reset_min`` instead, so that the list stays within the twelve runs that sign-off accepts.

These checks are made in every run:

* every north grant is presented exactly in cycle 9 of its visit, in grant order, and matches the predicted word (in ``test=backpressure``, in any later cycle, in order)
* every ``sh_tx`` flit is checked at its clk_half edge for the packer's die order, its entry count and its entries' sequence numbers
* after the 7th clk_core edge after ``rst_core_n`` falls, ``nc_qtr_phase`` is low until ``P``, ``nc_gnt_valid``, ``nc_pause_ready``, ``sh_tx_valid`` and ``sh_rx_ready`` until ``S``, and ``nq_occ_ready`` until the marker is accepted; after the 4th clk_ring edge after ``rst_ring_n`` falls and until it rises, ``rw_ready`` and ``re_valid`` are low (section What is not run)
* a ``valid`` holds its data until the transfer, and ``sh_tx`` and ``sh_rx_ready`` change only at ``sh_clk`` edges, ``nq_occ_ready`` only at clk_qtr edges
* after each core reset, ``sh_clk`` and ``nc_qtr_phase`` keep the phase given by ``P``, and the restart marker is presented in cycle ``S``
* every ring reply is compared with the registers as written, and ``STATUS`` with the window entries that the grants and reports allow
* the largest interval between two visits of one word is printed as ``FIGURE sweep_cycles``.

States below are those of run release 1.0, built from an empty folder at commit ``f902209``, whose RTL and testbench are those of commit ``d0123fe`` (run fourth routed layout). They come from its whole sign-off (bench, gatesim, coverage, mutants, equiv, rtl and crossings pass), from ``make scan-sim`` on its final database and from ``make xprop-sim``. The testbench has gained checks since, and the rows that rest on them give the bench on commit ``abbc097`` (sign-off ``bench``, ``coverage`` and ``mutants`` on the RTL). The whole sign-off of commit ``c976a04``, which holds that testbench, on the build of release 1.0 passed as well, ``gatesim`` included (24 of 24 on both netlists). The protocol models are from ``make model`` on commit ``824bfe7`` (four threads, the state counts of section Results). "Partial" means that the run covers the requirement except for what its row names.

.. list-table::
   :header-rows: 1
   :widths: 18 18 48 16

   * - requirement
     - run or script
     - what is checked
     - state
   * - core reset alone, in mid-traffic
     - ``test=core_reset``
     - Reset after 1,300 cycles of traffic on all four dies, with grants outstanding north and south and a pause and a local report offered across it. Nothing is accepted in reset, and after the restart every word of ports 0 to 15 is granted again. The restart number survives the reset in every run with a second core reset.
     - passed
   * - ring reset alone, in mid-traffic
     - ``test=ring_reset``
     - Ring resets during an incoming packet (the packet is lost), while the core side performs a write (either value may result), and alone in traffic after ``STATUS`` shows every remote die acknowledged. The core registers read back unchanged, and grants go on.
     - passed
   * - access in the first cycle after a core reset ends
     - every run with a core reset, ``test=core_reset``, ``test=ring_reset``
     - The marker in cycle ``S``, the first ``sh_rx`` flit at edge ``S + 2`` and the first local report at the first clk_qtr edge after ``nq_occ_ready`` rises. ``test=core_reset`` has a pause taken at edge ``S + 1`` and a ring write started at ``S``, and ``test=ring_reset`` a ring read started at ``S``. Both ring accesses may be answered with status 0 or 1.
     - passed (the pause at ``S + 1`` is one transfer in one run)
   * - access in the first cycle after a ring reset ends
     - ``test=ring_reset``, ``test=reset_min``
     - A packet is offered within two clk_ring cycles of the release and its reply is checked. The interface specification gives no edge at which ``rw_ready`` must rise, so the cycle of acceptance is not judged.
     - partial
   * - resets at their minimum length, alone and together
     - ``test=reset_min``
     - The run starts with ``rst_core_n`` low for 16 clk_core cycles and ``rst_ring_n`` for 4 clk_ring cycles. It then gives twelve core resets of 16 cycles, a ring reset of 4 cycles alone, and both together.
     - passed
   * - from a random start state
     - sign-off ``gatesim``, ``make xprop-sim``
     - Every run, ``test=reset_min`` included, on the synthesized and the final netlist from three random starts and from all ones. By the rule of the interface specification (Reset and start), the testbench discards every grant word and TX flit transferred at the first seven clk_core edges after power-up. The four-state simulation releases both resets at their minimum lengths from an unknown state. On the RTL the bench starts from Verilator's zero state.
     - passed
   * - reset in each cycle of a transfer between clocks
     - ``test=reset_min``, ``test=ring_reset``
     - A 16-cycle core reset asserted in each of the two core cycles of an ``sh_rx`` and of an ``sh_tx`` transfer and in each of the four of an ``nq_occ`` transfer. A core reset as the ring node raises its request (read and write), a ring reset while the core side performs an access, and ring accesses in a core reset. The ring to core handshake is reset in each of its cycles, from the edge after the node takes the packet's last word until 30 core cycles after the response begins, when the acknowledge has fallen: ``test=reset_min`` gives a core reset in each of 75 clk_core cycles of a ``RATE_DATA_LO`` write and of an ``ID`` read, and ``test=ring_reset`` a ring reset in each of 11 clk_ring cycles of both. After a core reset the response must have status 0 or 1 and ``RATE_DATA_LO`` must read 0, so a request from before the reset is never performed. After a ring reset the write must have taken effect or not, and the next access must be answered.
     - passed (bench on commit ``abbc097``: status 0 in 71 and status 1 in 4 of the 75 core resets of each access)
   * - divider phase after reset
     - ``test=reset_min`` (the checks of ``test=clocks``), every run, ``make xprop-sim``
     - Core resets of 16, 20 and 37 cycles. After each core reset of every run: ``sh_clk`` low, high, low in cycles ``P - 3`` to ``P - 1`` and high in every cycle ``P + 2k``, ``nc_qtr_phase`` high in exactly the cycles ``P + 4k``, and ``P`` within 64 cycles of the release. The same runs pass on both netlists. In the four-state simulation ``sh_clk`` and ``nc_qtr_phase`` are known from edge ``R``.
     - passed (edge ``R`` is internal and only bounded)
   * - sustained workload and its throughput
     - ``test=workload``
     - All 64 ports enabled at 600 to 1,200 bytes per 64 cycles, arrivals on every queue of every die, pause and credit returns. Over 2,560 cycles after 1,200 of warm-up the grant rate is printed against the pacer's and ``FIGURE workload_grant_permille``. The run fails when grants exceed the pacer and the bursts, or fall below the floor of section Workload throughput.
     - passed (bench on commit ``abbc097``: 896.9 of 915.7 bytes a cycle, 97.9%, floor 868.7)
   * - activity for power
     - sign-off ``power`` on ``test=workload``
     - 76.17 mW at TT (whole sign-off of commit ``c976a04`` on the release 1.0 build; 76.14 mW with the workload of release 1.0, before the queues of port 63 took arrivals). The activity covers the whole run (15,323 ns, reset, initialization and warm-up included), because the power table of ``signoff/ecb.toml`` names no window. The window that the run prints (``FIGURE workload_from_ns``, ``workload_to_ns``) is not applied.
     - passed (window not applied)
   * - every word each 128 cycles
     - every run, sign-off ``goals``
     - ``FIGURE sweep_cycles`` from every run, held to at most 128 as ``bench_max_sweep_cycles``. The north grants in cycle 9 tie each visit to cycle ``S + 128*k + w``.
     - passed, 128
   * - grant latency, 9 north and 13 south
     - ``test=local`` (the checks of ``test=latency``, first), sign-off ``goals``
     - 24 isolated grants, six to each die, on odd and even words, and four words that grant to all three remote dies. The north latency must be 9 and the isolated south latency at most 13. The figures are held to 9 and 13.
     - passed (9 and 9, three-die words 8 to 13, printed and not judged)
   * - flow control, ``nc_gnt`` and ``sh_tx``
     - ``test=backpressure``, ``test=remote_restart``
     - ``nc_gnt_ready`` and ``sh_tx_ready`` low at random for 3,000 cycles, and ``sh_tx_ready`` held low through three die restarts so that the TX queues fill. Nothing is lost or reordered, die 0 is ineligible when the output buffer is full, and ``sh_tx`` is never idle while an entry is queued.
     - passed
   * - flow control, ``nc_pause``, ``nq_occ``, ``sh_rx``
     - ``test=workload``, ``test=backpressure``, ``test=ledger``, every run
     - Pause vectors at random, each applied from the word in cycle 5 two cycles after its transfer, and ``nc_pause_ready`` high after ``S``. ``nq_occ_ready`` low until the marker is accepted and high after it. A report in every flit fills the report queue and lowers ``sh_rx_ready``, which must not stay low for 64 cycles without a report or return accepted.
     - passed
   * - flow control, ring
     - ``test=ring_config``
     - ``re_ready`` low on a third of the cycles. The node takes no packet before the previous one has left, and a word on ``re_`` holds until its transfer.
     - passed
   * - restart exchange
     - ``test=core_reset``, ``test=ring_config``, ``test=restart_twice``, ``test=remote_restart``, ``test=ring_reset``, message model
     - The marker, restart flits started by the first ``DIE_MAP`` write, acknowledges, and each word reported once after the restart. Flits of an unmapped die, of type 3, before the acknowledge, and a second acknowledge are discarded. Two core resets within one acknowledge round trip, and a third under a restart number of 128. Restarts of one remote die (below, cases C11 and P1 to P7).
     - passed
   * - register ring
     - ``test=ring_config``, every run
     - Reset values, fifteen unknown addresses (status 2), hop-count forwarding, responses passing through, every register written and read, status 1 in core reset.
     - passed
   * - scan shift through every chain
     - ``make scan-sim DB=...``
     - A pattern and its inverse through each of the nine chains of the database's netlist, compared bit by bit at ``scan_out``: eight chains of 1,964 or 1,965 flops and chain 8 of 69 clk_ring flops. Shift only, with no capture cycle.
     - passed on the final database
   * - four-state simulation
     - ``make xprop-sim``
     - The RTL in Icarus through both resets at their minimum lengths and one transfer on every port. Nineteen signals, the control outputs and both sides of the ring handshake, are known from edge ``R`` or from the ring release. Its acknowledges carry restart number 0 and are ignored, so ``STATUS`` bits 3:1 stay clear.
     - passed, RTL only
   * - protocol models
     - ``make model``
     - The checks of section Protocol models, on ``model/link.m`` and ``model/ledger_pipe.m``.
     - passed (3,725,252 and 2,097,073 states)
   * - gate-level simulation
     - sign-off ``gatesim``
     - All twelve runs on the synthesized and the final netlist, each from three random starts and all ones, with cells from their Liberty and no delay. No run has timing annotation.
     - passed, 24 of 24
   * - equivalence
     - sign-off ``rtl`` and ``equiv``
     - Synthesized netlist against the RTL, and final against synthesized netlist: every output, register, clock, reset and macro input, with ``scan_en`` and ``scan_mode`` at 0. ``scan_out`` is not compared and is covered by the scan shift simulation.
     - passed
   * - clock-domain crossings
     - sign-off ``crossings``
     - Structure in ``func`` against the crossing entries of ``signoff/ecb.toml``: the two reset synchronizers, the three ``ecb_sync`` (request, acknowledge, ``core_ready``) and the held ring data. Data stability is left to ``test=ring_reset`` and ``test=ring_config``. Shift mode is not searched.
     - passed
   * - mutants
     - sign-off ``mutants`` (also ``make ci``)
     - 30 of 30 over all modules and 19 of 20 in control logic, also with the bench on commit ``abbc097``. The survivor changes ``nc_qtr_phase`` only in the first six edges of a core reset, which the interface specification leaves free.
     - passed
   * - coverage
     - sign-off ``coverage`` (also ``make ci``)
     - 1,039 of 1,039 lines and 398 of 398 branches, with two exclusions whose reasons are in ``signoff/ecb.toml``, also with the bench on commit ``abbc097``.
     - passed

Workload throughput
~~~~~~~~~~~~~~~~~~~

In ``test=workload`` sixteen ports each run at increments of 600, 800, 1,000 and 1,200 bytes per 64 cycles, 900 bytes a cycle in all, and the remote dies return credits for 2% of the grant entries that they apply. Arrivals exceed what the pacer passes (about 2.8 credits a cycle on die 0 and 2 on each remote die, against 3.5), up to 24 credits a queue. Grants are counted by the visit that makes them. The window of 2,560 cycles is 20 sweeps, so it holds exactly 40 rate passes and 20 visit pairs (words ``2p`` and ``2p + 1``) of every port, and each bucket stands at the same point of its pass and visit cycle at both ends.

A visit pair can take 64 credits, while a port gains at most 2 x 1,200 bytes between two pairs, so a pair normally leaves less than one credit in its bucket. It leaves more when the port is paused, or when no eligible die has a deficit on the port's classes because the credits in flight cover the depths last reported. Such a pair defers at most the two increments of its sweep. The burst limit of 4,096 bytes is above 2 x 1,200 + 255, so increments are lost at the burst only after a pair that left a credit, which the deferrals already bound, or when credit returns lift a drained bucket. A return can lose at most the part of ``255 + 2 * increment`` plus the returns of its port in the last 168 cycles (a sweep and the latest landing of a return) that lies above the burst, and never more than its own bytes. The run therefore fails when the bytes granted fall below

``floor = supply - 2 * increment * (pairs that left a credit) - bytes left after each port's last pair - returns accepted in the last 128 cycles - what returns may lift past the burst``

where the supply is the 40 increments of every port and the credit returns accepted in the window.

.. list-table::
   :header-rows: 1

   * - term
     - expected
     - bench on commit ``abbc097``, bytes a cycle
   * - supply
     - 900 plus about 2% in returns
     - 915.7
   * - paused pairs
     - A pause transfer is offered in 3 cycles of 1,000, toggles one port and in one of four clears the vector, so about three ports are paused on average: 60 pairs, deferring up to 42 bytes a cycle.
     - 32 pairs
   * - pairs short of deficit
     - a few, where the depths reported lag the arrivals
     - 16 pairs, with the paused ones deferring 35.3
   * - bytes left after the last pair
     - at most 6.4 when every port's last pair drains its bucket below one credit, more where it left a credit
     - 9.9
   * - late returns
     - about 1
     - 0.8
   * - returns past the burst
     - below 1, on ports of 1,000 and 1,200 bytes after returns of more than 5 credits within a sweep
     - 0.9
   * - floor
     - about 865
     - 868.7
   * - granted
     -
     - 896.9 (97.9% of the supply)

Before the floor was added, the run measured 873.5 of 911.4 bytes a cycle, because the queues of port 63 had no arrivals other than those of its background queue, so about 17 bytes a cycle of its rate found no demand.

Review findings
~~~~~~~~~~~~~~~

Each finding of the design review is covered as follows. The review names two runs that sign-off does not run: ``test=clocks`` (R6) is the first part of ``test=reset_min``, and ``test=latency`` (R13, C7) is the first part of ``test=local``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - cases
     - run or model
     - what is checked
     - state
   * - R1, C3, C4, S3
     - ``test=window``, message model
     - One die winning every word, and classes going to dies 1, 2, 3 and 1. With its reports held back each die alone stops at 48 entries and two dies at 72 (``STATUS``). The window is empty once every grant is reported. The share of visits that insert an entry must stay within the ceiling of section Window size, computed from the entry life that the run measures: 0.352 against 0.556 for one die and 0.612 against 0.806 for three (bench on commit ``abbc097``). The model covers a full window and the span rule.
     - passed
   * - R2, S2
     - ``test=ledger``, pipeline model
     - ``REPORT_HWM`` with a report every 4 cycles. Under a report in every flit no word waits over 256 cycles for a grant to die 1. The model asserts one write per edge and no word losing its slot in two sweeps running.
     - passed
   * - R3, R4
     - ``test=ledger``, pipeline model
     - Reports of words 40, 56 and 72 landing from 14 cycles before to 13 after their visits. The reference model accepts only a depth and a ledger word from the same side of each report. The pipeline model covers the adjustment.
     - passed
   * - R5, S4, S5, C8
     - ``test=local``
     - Shallow local traffic, reports landing in cycles 0 to 3 of a visit, reports four sweeps apart on a queue of 400 credits, and a full local count handing the class to die 2.
     - passed
   * - R6, R7
     - ``make xprop-sim``, ``test=reset_min``
     - As in the divider and transfer rows above.
     - passed
   * - R8
     - sign-off ``slack``, ``make scan-sim``
     - Hold in ``shift`` at FF (+1.2 ps in release 1.0), and the chains shift.
     - passed
   * - R9
     - floorplan check in ``make ci``, sign-off ``placement`` and ``routing``
     - Utilization, keep-outs and macro orientation at placement, and a route without violation.
     - passed
   * - R10
     - sign-off ``sdc`` and ``slack``
     - The ``sh_`` ports are timed from ``sh_clk``. Output hold at FF is +12.7 ps (``sh_tx_flit[47]``).
     - passed
   * - R11, R12, C2
     - ``test=bucket``
     - Four classes on a bucket just above one credit, and one class at 100 Gb/s, granted 98.7 Gb/s within the pacer's rate. Credit returns lift buckets above the burst, and a bucket saturated by returns drains in full.
     - passed
   * - R13, C7
     - ``test=local``
     - As in the latency row above.
     - passed
   * - S1, C1, C6
     - ``test=core_reset``, ``test=ring_config``, message model
     - As in the restart row above. ``DIE_MAP`` 0x1b swaps physical dies 1 and 3, and a second write is ignored.
     - passed
   * - C5, M2
     - message model
     - A report retiring a grant of another word, and the span rule.
     - passed
   * - C9
     - ``test=ledger``
     - Words 33, 49 and 65 are deep on dies 1, 2 and 3 while the reports of words 40, 56 and 72 of the same dies land from 14 cycles before to 13 after their visits, so a report of word ``w`` is queued when ``w - 7`` is in cycle 3 with the sweep's parity. The reference model requires the die to stay eligible for ``w - 7`` then: 39 such visits, all granted (bench on commit ``abbc097``). The pipeline model holds the slot parity rule only and has no ``u_occ``. The hazard that the rule avoids, the read of ``u_occ`` and ``u_led`` of one die at the edge where the overwrite lands, is a matter of two macros' timing and cannot show in a zero-delay simulation.
     - passed (macro timing not shown)
   * - C10
     - ``test=ring_reset``
     - A ``RATE_WRITE`` in a core reset is answered with status 1. The rate is written again before its port is enabled, so either outcome is allowed.
     - passed, outcome free
   * - C11, P1, P2, P5
     - ``test=remote_restart``, message model
     - As given in the design review (Review of the restart protocol).
     - passed
   * - M1
     - ``test=restart_twice``, message model
     - An acknowledge of the first restart arriving after the second has started is ignored.
     - passed
   * - P3
     - ``test=ring_reset``
     - As given in the design review (Review of the restart protocol). The case that the host rule excludes is not driven, and the message model has no reused number.
     - partial
   * - P4
     - message model
     - No credit return of a grant made before the latest restart is applied. A die that holds a return back is not modelled, and no run sends one.
     - partial
   * - P6
     - ``test=remote_restart``
     - A request before the first ``DIE_MAP`` write is discarded. After two more core resets the first ``DIE_MAP`` write is performed off a clk_half edge and at one (edge ``W``, taken as the third clk_core edge after the node raises its request, behind the two-flop synchronizer). The restart flits must be queued at ``Q = W + 2`` and ``Q = W + 3``, the first must leave at ``Q + 3``, a restart request of die 2 accepted at ``Q - 3`` must be discarded, and one accepted at ``Q - 1`` must restart die 2, whose restart flit leaves at ``E + 150`` (bench on commit ``abbc097``).
     - passed
   * - P7
     - ``test=ring_config``
     - ``DIE_MAP`` 0x1d: ``STATUS`` bits 3:1 read 011, and only physical dies 1 and 3 are granted.
     - passed

What is not run
~~~~~~~~~~~~~~~

Power takes its activity from the whole workload run rather than its measured window. The window fractions of section Window size are held as ceilings only. No run states a floor for them, because the specification does not size what else makes a remote die ineligible in ``test=window`` (write slots taken by its reports, which come every 4 or 12 cycles, the cap of ``2 * HIST_DEPTH`` entries a die, and entries freed in the last three cycles), so the share that a run must reach cannot be derived from it. Its entries also live 92 to 93 cycles, longer than the 88 to 90 of section Window size, because the testbench's dies report every 4 and 12 cycles rather than in every flit. In review case C9 the timing of two macros at one edge cannot show in a zero-delay simulation, and cases P3 and P4 are covered in part. In review case P6 the edge of the write is derived from the two-flop synchronizer and is not seen at a port. The testbench of commit ``abbc097`` has run on both netlists in the whole sign-off of commit ``c976a04``, without delays. The bench on the RTL starts from a zero state, and random starts are left to the netlists. No gate-level run has delays, the four-state simulation runs on the RTL alone, and the scan simulation shifts without a capture cycle. The testbench judges ``rw_ready`` and ``re_valid`` low in a ring reset only after the 4th clk_ring edge after ``rst_ring_n`` falls, not after the 2nd, so the 3rd and 4th edges are not judged, and neither is a ring reset of four cycles, which rises at its 4th edge. Of the twelve runs, eleven judge their first ring reset (five cycles) in one clk_ring cycle and ``test=ring_reset`` one more of its 26 ring resets; ``test=reset_min`` judges none. No multicycle path is used, so none needs an assertion.
