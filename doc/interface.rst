Zincite-ECB interface specification
===================================

This document gives what is seen at the ports and the registers of ``ecb``, enough to verify the block from outside. Every valid/ready interface transfers a word at a rising edge of its clock at which both ``valid`` and ``ready`` are high. A ``valid`` that has risen stays high, with its data unchanged, until the transfer. ``ready`` may change at any edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 16 clk_core cycles
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to clk_core
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low, at least 4 clk_ring cycles
   * - ``nc_gnt_valid``, ``nc_gnt_ready``, ``nc_gnt_data``
     - out, in, out
     - 1, 1, 32
     - clk_core
     - local grants and the restart marker
   * - ``nc_pause_valid``, ``nc_pause_ready``, ``nc_pause_data``
     - in, out, in
     - 1, 1, 64
     - clk_core
     - per-port pause vector
   * - ``nc_qtr_phase``
     - out
     - 1
     - clk_core
     - high in each clk_core cycle that begins at a clk_qtr rising edge
   * - ``nq_occ_valid``, ``nq_occ_ready``, ``nq_occ_data``
     - in, out, in
     - 1, 1, 128
     - clk_qtr
     - local occupancy reports
   * - ``sh_clk``
     - out
     - 1
     -
     - clk_half, forwarded to the adapter
   * - ``sh_tx_valid``, ``sh_tx_ready``, ``sh_tx_flit``
     - out, in, out
     - 1, 1, 256
     - ``sh_clk``
     - flits to the remote dies
   * - ``sh_rx_valid``, ``sh_rx_ready``, ``sh_rx_flit``
     - in, out, in
     - 1, 1, 256
     - ``sh_clk``
     - flits from the remote dies
   * - ``rw_valid``, ``rw_ready``, ``rw_data``
     - in, out, in
     - 1, 1, 16
     - clk_ring
     - register ring in, west edge
   * - ``re_valid``, ``re_ready``, ``re_data``
     - out, in, out
     - 1, 1, 16
     - clk_ring
     - register ring out, east edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - test controls, held 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk_core, clk_ring
     - scan chains 0 to 8; ``scan_out`` is 0 before scan insertion

The buffer manager receives clk_core only, so it sees clk_qtr through ``nc_qtr_phase``: an ``nq_occ_`` transfer happens at the clk_core edge that begins a cycle in which ``nc_qtr_phase`` is high. The adapter receives ``sh_clk`` and works on it alone.

Reset and start
---------------

The core reset reaches the logic through a two-flop synchronizer, so it takes effect a few cycles after ``rst_core_n`` falls. After the 7th clk_core edge after ``rst_core_n`` falls and until the core reset sequence has completed, ``nc_gnt_valid``, ``nc_pause_ready``, ``nc_qtr_phase``, ``nq_occ_ready``, ``sh_tx_valid`` and ``sh_rx_ready`` are low, so no word is transferred from the 8th edge until then (the 9th if the synchronizer takes the fall an edge late). A transfer at the first seven edges may or may not happen, and one that happens is lost only if the logic behind it is reset before using it; the block never accepts a transfer while that logic is in reset. At power-up the registers start at random, so at these seven edges ``nc_gnt_valid`` and ``sh_tx_valid`` can offer words that were never granted. At power-up, with ``rst_core_n`` low from the start, the buffer manager and the adapter must not take a transfer at the first seven clk_core edges. The sequence releases the core domain at edge ``R``, the 12th clk_core edge after ``rst_core_n`` rises (the 13th if the synchronizer takes the rise an edge late). ``nc_gnt_valid`` and ``sh_tx_valid`` fall at a core reset without a transfer, and the word they held is dropped. The neighbours may drop their own ``valid`` while the matching ``ready`` is low in reset. ``sh_clk`` may show one short cycle during the sequence.

The ring reset also reaches the node through a two-flop synchronizer. After the second clk_ring edge after ``rst_ring_n`` falls and until it rises, ``rw_ready`` and ``re_valid`` are low, so no word is transferred from the third edge until then. A word transferred at the first two edges is lost with its packet, and at power-up those edges can offer a word from the random state. A packet being received or sent is cut off, so every node of one ring is reset together.

Let ``P`` be the first clk_core cycle after a core reset in which ``nc_qtr_phase`` is high; it begins at edge ``R + 4``. clk_half rises at the start of cycles ``P - 2``, ``P``, ``P + 2`` and so on, and clk_qtr at ``P``, ``P + 4`` and so on. The sweep starts at ``S = P + 520``, with word 0 in cycle 0 at ``S``. Word ``w`` is in cycle 0 at ``S + 128*k + w`` of sweep ``k``.

From ``S``:

* ``nc_gnt_valid`` rises with the restart marker in cycle ``S``, whatever ``nc_gnt_ready`` is, and the marker goes before any grant;
* ``nc_pause_ready`` and ``sh_rx_ready`` rise (``sh_rx_ready`` then falls only when a queue may lack room for the flits in flight, specification section Flit layer);
* at the first write of ``DIE_MAP`` from ``S`` on, a restart flit for each remote die is queued for ``sh_tx`` with the restart number of that write and a die restart count of 0, at one clk_core edge without a ``sh_clk`` edge; RX flits decided before that edge are discarded, and from it on they are decided against the die numbers and the restart number of that write;
* ``nq_occ_ready`` rises at the first clk_qtr edge after the marker has been accepted, and then stays high.

A core reset clears every configuration register to its reset value. All port enables are then 0, so nothing is granted until the ring sets them.

The restart number is kept by the ring node and survives a core reset. What a ring reset does to it, and when the host may give one, is given in section Register ring.

North grants
------------

One transfer on ``nc_gnt`` carries the die 0 part of one grant word, or the restart marker.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - word ``w``
   * - 10:7
     - class 0 count, 0 to 8 (0: no grant)
   * - 14:11
     - class 1 count
   * - 18:15
     - class 2 count
   * - 22:19
     - class 3 count
   * - 30:23
     - 0
   * - 31
     - restart marker; all other bits are 0 in the marker

A grant transfer has at least one non-zero count. Grants leave in the order of their grant words. Without back-pressure, the grant of word ``w`` visited in cycle ``t`` is presented in cycle ``t + 9``. The output buffer holds four grant words behind the output register. When it is full, die 0 is ineligible and the sweep goes on, so grants are delayed by back-pressure but never lost or reordered.

Pause
-----

``nc_pause_data[p]`` high pauses every class of port ``p``. Each transfer replaces the whole vector. A transfer at the edge that ends cycle ``t`` applies to every word that is in cycle 5 in cycle ``t + 2`` or later. Grant words decided earlier still leave. The vector resets to all zeros.

North reports
-------------

One transfer on ``nq_occ`` reports one local word. The depths are written into ``u_occ0`` and the applied counts subtracted from the local in-flight counts at the same clk_core edge, the clk_qtr edge after the transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - word ``w``
   * - 7
     - 0
   * - 23:8, 39:24, 55:40, 71:56
     - depth of classes 0 to 3, in credits
   * - 77:72, 83:78, 89:84, 95:90
     - applied counts of classes 0 to 3: credits applied since the previous report of this word, 0 to 63
   * - 127:96
     - 0

A grant is applied when the buffer manager has taken it off the depth that it reports, at the latest when it accepts the grant. The buffer manager must report each word at least once per 63 credits applied to any of its queues, so an applied count never exceeds 63. A report with an applied count above the local in-flight count sets that count to 0. After accepting the restart marker, the buffer manager clears its applied counts and reports each of the 128 words once.

``nq_occ_ready`` is low only in reset, in initialization, and until the restart marker has been accepted.

South flits
-----------

Flits on both directions are timed from ``sh_clk``. Bits that no field uses are 0 on ``sh_tx_flit`` and ignored on ``sh_rx_flit``. The die field carries the physical die number that ``DIE_MAP`` gives for the remote die.

TX flit:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type: 0 grants, 1 restart
   * - 3:2
     - destination die
   * - 32*k+35:32*k+4, k = 0 to 6
     - grant entry ``k``
   * - 235:228
     - restart flit: restart number; grant flit: 0
   * - 243:236
     - restart flit: die restart count of the destination die; grant flit: 0
   * - 255:244
     - 0

Grant entry: bit 0 valid, bits 7:1 word, bits 15:8 the die's sequence number, bits 31:16 the four class counts of 4 bits each (class ``c`` in bits ``16+4c+3:16+4c``; 0 means no grant to this die). The valid entries of a flit are entries 0 upward, in the order the grant words were made. A restart flit has no valid entry. Sequence numbers to one die rise by one for each grant word to it, from 1 after each restart of the block or of that die, and wrap at 256.

The restart number is that of the ``DIE_MAP`` write that started the current core restart (section Register ring). Each remote die has an 8-bit die restart count, cleared by the core reset and raised by one at each restart of that die alone (section Restart of one remote die). Both wrap at 256.

RX flit:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type: 0 data, 1 restart acknowledge, 2 restart request; 3 is discarded
   * - 3:2
     - source die
   * - 4
     - report valid
   * - 11:5
     - report word
   * - 19:12
     - report sequence seen
   * - 83:20
     - report depths of classes 0 to 3, 16 bits each, class 0 lowest
   * - 99:84
     - credit return 0
   * - 115:100
     - credit return 1
   * - 123:116
     - restart acknowledge: restart number of the restart flit that it answers
   * - 131:124
     - restart acknowledge: die restart count of the restart flit that it answers

Credit return: bit 15 valid, bits 14:9 port, bits 3:0 credits returned (1 to 8).

The sequence seen of a report is the newest sequence number of a grant entry to this die that the die has applied, for any word, or 0 when none since the restart. It never decreases from one report to the next, and the report's depths include every grant to this die up to that entry. After its restart acknowledge, a die reports each of the 128 words once. The report and credit-return fields of a restart acknowledge and of a restart request are ignored. A flit from a die whose physical number is not in ``DIE_MAP`` is discarded, and so is every data flit of a die before its restart acknowledge.

The host must write three different physical die numbers into ``DIE_MAP``. If two remote dies are given one number, every RX flit of that physical die is taken for the lower-numbered of them. The other is sent its restart flits but is never acknowledged, so it is never granted anything.

An RX flit accepted at ``sh_clk`` edge ``A`` is decided at edge ``A + 2``, against the restart state of its die as it stands after the clk_core edge ``A + 1``. A restart acknowledge is taken only when its restart number equals that of the current core restart, its die restart count equals the current die restart count of that die, and no restart of that die alone is in progress (from the edge at which a request is taken until its restart flit is queued, section Restart of one remote die). The die restart count is raised when a request is taken, before the restart flit is queued, so an acknowledge of an earlier restart flit of the die never matches. Any other acknowledge is ignored, and so is an acknowledge from a die whose restart is acknowledged already.

A die must answer every restart flit that it receives with an acknowledge that echoes both numbers, and must number its grants seen from 0 again at each restart flit. It must send the credit returns of the grants that it received before a restart flit ahead of its acknowledge of that flit, or never. The block discards those that arrive before the acknowledge. One that arrives after it is added to the port's bucket like any other return, and for a grant made before a core reset that gives the port bytes that no rate pass earned, because the reset cleared the bucket and a return saturates at ``2^20 - 1``, not at the burst limit.

Within one die, the link keeps the order of flits in each direction.

Restart of one remote die
~~~~~~~~~~~~~~~~~~~~~~~~~

A remote die that is reset alone sends one or more restart requests (type 2) and then waits for a restart flit. It discards every grant flit that arrives before the restart flit, answers the restart flit with an acknowledge, and then reports each of the 128 words once. A restart request is taken only from a die whose physical number is in ``DIE_MAP`` and only after the first ``DIE_MAP`` write since the core reset; before that it is discarded like every RX flit.

A restart request from remote die ``d`` accepted on ``sh_rx`` at edge ``E`` is handled as follows. Edges are clk_core edges, and ``E`` is a ``sh_clk`` edge, so ``E + 1``, ``E + 3`` and so on are edges without one.

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - ``E + 2``
     - ``STATUS`` bit ``d`` is cleared. Die ``d`` is ineligible for every word in cycle 5 after this edge, and its data flits are discarded from here until its new acknowledge.
   * - ``E + 3``
     - The request is taken and the die restart count of die ``d`` is raised by one. From here until the restart flit is queued, the reports of die ``d`` that were accepted but not yet searched are dropped in arrival order without a search: each leaves the report queue at the edge after it reaches its head (``A + 4`` at the earliest for a report accepted at edge ``A``), whatever search is in progress, and no report is searched at that edge. Its acknowledges and further requests are ignored.
   * - ``E + 12``
     - The pending bit of die ``d`` is cleared in every window entry (an entry with no pending bit left is freed, and its credits are never applied), and the sequence numbers of die ``d`` restart from 1. Every grant word that passed eligibility in a cycle 5 closing at ``E + 2`` or earlier, and the overwrite of any search of a report of die ``d``, has been written by then.
   * - ``E + 13`` to ``E + 140``
     - 0 is written to words 0 to 127 of ``u_led`` ``d`` and ``u_occ`` ``d``, one word an edge.
   * - ``Q = E + 147``
     - The restart flit is queued for die ``d`` with the restart number and the new die restart count, behind any grant entries still in the TX queue of die ``d`` (the die discards those). When that queue is full at ``E + 144``, ``Q`` is the third edge after the ``sh_clk`` edge at which the packer next takes entries of die ``d`` out of it.
   * - ``Q + 3``
     - The earliest edge at which the restart flit is transferred on ``sh_tx``. It needs the TX queue of die ``d`` without grant entries, the packer's choice of die ``d`` at ``Q`` (no other die with queued entries comes before it in the order 1, 2, 3 after the die served last), the TX output register empty or its flit transferred at ``Q + 1``, and ``sh_tx_ready`` high at ``Q + 3``. ``sh_tx_valid`` then rises at ``Q + 1``.

A further restart request or an acknowledge of die ``d`` accepted on ``sh_rx`` from ``E + 2`` to ``Q - 3`` is ignored. A request accepted at ``Q - 1`` or later starts the restart of that die again, with the next die restart count, and an acknowledge accepted then is compared with the new count.

The block cannot recover what the die lost, and the following hold after a restart of one remote die:

* the credits of grants to die ``d`` that the die had not applied before its reset are lost to the die, and the block no longer counts them in flight;
* the credit returns of those grants never arrive. The block keeps no count of returns due, so the port buckets of the pacer are short by 256 bytes a credit, until rate passes refill them to their burst limits;
* grant flits that were on the link when the die was reset, and grant entries queued ahead of the restart flit, are discarded by the die;
* a die that is reset alone and sends no restart request is not detected. Its grants are discarded or applied against a new sequence, and only a core reset restarts it.

Register ring
-------------

The ring is a daisy chain. A packet is three 16-bit words: a header, the low data half and the high data half.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15
     - response
   * - 14:11
     - hop count
   * - 10
     - write
   * - 9:8
     - status, in a response: 0 done, 1 core domain in reset or initializing, 2 unknown address
   * - 7:0
     - register address

A request arriving with a hop count above 0 leaves on ``re_`` with the hop count less one. A request with hop count 0 is performed here and replaced by a response, which keeps the address and the write flag, has hop count 0 and carries the read data, or the written data for a write. A response leaves unchanged. The node takes one packet at a time: it accepts the next packet only after the previous one has left. A request with hop count 0 while the core domain is in reset or initializing is answered with status 1 and has no effect.

The node keeps an 8-bit restart number in the ring domain. Only a ring reset clears it. Every ``DIE_MAP`` write request performed here, whatever its status, raises it by one and replaces bits 15:8 of the written data with the new value, so the response carries the number. A write that has no effect, or is answered with status 1, still uses a number. The number wraps at 256, so two core restarts 256 ``DIE_MAP`` writes apart are not told apart while an acknowledge of the older one is still on the link.

Ring reset
~~~~~~~~~~

A ring reset can be given alone or together with a core reset. It clears the node's restart number, so the next ``DIE_MAP`` write takes number 1. A ring reset alone leaves the core side as it is: ``DIE_MAP`` keeps in bits 15:8 the number of the write that started the current core restart, and the restart flits of a restart of one remote die carry that number.

The block cannot tell an acknowledge that carries a reused restart number from one of the current restart. The host therefore gives a ring reset only when ``STATUS`` bits 3:1 have been read as all set with no core reset since, so that no restart acknowledge is on the link. When the ring has failed and ``STATUS`` cannot be read:

* after a ring reset alone, and only if ``DIE_MAP`` has been written since the last core reset, the host reads ``DIE_MAP`` and then writes ``DIE_MAP`` until the number in the response equals the bits 15:8 that it read, with no core reset in between. These writes have no effect on the core side, and the next core restart then takes the number that it would have taken without the ring reset;
* after a ring reset together with a core reset, the host makes the first ``DIE_MAP`` write only when every remote die has answered the restart flits that it received, which the host must learn from the dies, not from this block.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x0ECB0001
     - block identifier
   * - 0x02
     - ``WEIGHTS``
     - read, write
     - 0x00001111
     - bits ``4d+3:4d``: weight of die ``d``
   * - 0x03
     - ``DIE_MAP``
     - read, write
     - 0x00000039
     - bits ``2r-1:2r-2``: physical die number of remote die ``r`` (1 to 3), three different numbers; bits 15:8: restart number of the write that started the current restart, written by the ring node. Only the first write after a core reset takes effect, and it starts the south restart
   * - 0x04
     - ``PORT_ENABLE_LO``
     - read, write
     - 0
     - bit ``p``: port ``p`` enabled, ports 0 to 31
   * - 0x05
     - ``PORT_ENABLE_HI``
     - read, write
     - 0
     - bit ``p - 32``: ports 32 to 63
   * - 0x08
     - ``RATE_DATA_LO``
     - read, write
     - 0
     - bits 15:0 increment, bytes per 64 core cycles; bits 31:16 burst limit bits 15:0
   * - 0x09
     - ``RATE_DATA_HI``
     - read, write
     - 0
     - bits 3:0 burst limit bits 19:16
   * - 0x0A
     - ``RATE_WRITE``
     - write
     -
     - bits 5:0 port: writes ``RATE_DATA`` into that port's rate entry; reads 0
   * - 0x10
     - ``STATUS``
     - read
     -
     - bit 0 sweep running; bits 3:1 restart acknowledged, remote dies 1 to 3, cleared by a restart request of that die; bit 4 restart marker accepted; bits 15:8 window entries in use
   * - 0x11
     - ``REPORT_HWM``
     - read
     - 0
     - bits 2:0 highest report queue fill since reset, counting the report held at its head for the search (0 to 4)

Other addresses answer with status 2. A write to ``ID``, ``STATUS`` or ``REPORT_HWM`` is answered with status 0 and has no effect. Bits that no field uses read 0 and are ignored when written: ``WEIGHTS`` 31:16, ``DIE_MAP`` 7:6 and 31:16, ``RATE_DATA_HI`` 31:4, ``RATE_WRITE`` 31:6, and every bit of ``STATUS`` and ``REPORT_HWM`` outside their fields. A read answered with status 1 or 2 carries data 0. Every register is in the core domain, so every access, ``ID`` and unknown addresses included, is answered with status 1 while the core domain is in reset or initializing. The registers keep their values through a ring reset. A rate entry must be written before its port is enabled. It may be rewritten while the port is enabled: the port's rate passes use the old or the new entry until the write's response leaves the node, and the new entry after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - report and sweep on one remote word
     - every grant counts exactly once in the ledger (section Ledger write port of the specification); the sweep uses the older, consistent pair
   * - report for a word and a grant to it in the same write slot
     - one write: search result plus the grant
   * - local report and sweep read of one word at one edge
     - the sweep sees the depth and the count from before the report
   * - local report and grant on one queue at one edge
     - the count becomes ``max(0, count - applied) + grant``
   * - rate pass, credit return and debit on one port at one edge
     - all apply: ``min(burst, B - debit + increment)`` at a rate pass, plus the return
   * - two classes of one word, or two words of one port, on one bucket
     - later classes and the next word see the allowance less the earlier counts
   * - table read and write of one address at one edge
     - the read returns the old data
   * - ring access and core reset
     - the access answers status 1, or completes before the reset; which one is free. A write answered with status 1 may or may not have taken effect, which matters only for ``RATE_WRITE`` because the reset clears the other registers
   * - ring reset and a core access in progress
     - the access takes effect or not; which one is free
   * - pause transfer and a word in the pipeline
     - words in cycle 5 two or more cycles after the transfer see the new vector
   * - restart acknowledge and data flits of the same die in one queue
     - data flits before the acknowledge are discarded, data flits after it are used
   * - acknowledge of an earlier restart and the latest restart of the same die
     - the acknowledge is ignored, because its restart number or die restart count differs
   * - acknowledge of a restart flit of die ``d`` accepted after a later request of die ``d`` has been taken
     - the acknowledge is ignored, until the new restart flit is queued because a restart of die ``d`` is in progress, and after that because its die restart count is the older one
   * - restart request and grants to that die already past eligibility
     - the grants are queued and entered in the window, then cleared with the rest of the die's state
   * - restart request and reports or credit returns of the same die accepted before it
     - accepted reports not yet searched are dropped; accepted credit returns are applied
   * - two restart requests of one die
     - with ``Q`` the edge at which the restart flit of the first is queued, the second is ignored when it is accepted on ``sh_rx`` at ``Q - 3`` or earlier and starts a new restart when it is accepted at ``Q - 1`` or later
