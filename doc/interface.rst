Interfaces and registers
========================

Johnstone-Dir connects the home agent of one CXL x16 port to its CXL controller. This document states what is seen at the ports of ``dir_top`` and of its two partitions, and what every register does. It gives every encoding, order and reset rule that verification needs. Widths, encodings and depths are also defined in ``rtl/dir_pkg.sv``, which the RTL and the testbench share.

All core signals are sampled on the rising edge of ``core_clk``. A transfer on a valid/ready port happens at an edge where both are high. A credited port transfers one item at each edge where its valid is high, and the receiver returns one credit by holding the credit input high for one cycle per credit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ha_req_valid``
     - in
     - 1
     - core
     - host request valid
   * - ``ha_req_ready``
     - out
     - 1
     - core
     - host request ready, driven by a register
   * - ``ha_req_data``
     - in
     - 70
     - core
     - host request
   * - ``ha_rsp_valid``
     - out
     - 1
     - core
     - host response valid, one response per cycle high
   * - ``ha_rsp_data``
     - out
     - 56
     - core
     - host response
   * - ``ha_rsp_credit``
     - in
     - 1
     - core
     - one response credit returned per cycle high
   * - ``cxl_m2s_req_valid``
     - out
     - 1
     - core
     - M2S request valid
   * - ``cxl_m2s_req_data``
     - out
     - 80
     - core
     - M2S request
   * - ``cxl_m2s_req_credit``
     - in
     - 1
     - core
     - one M2S request credit returned per cycle high
   * - ``cxl_s2m_ndr_valid``
     - in
     - 1
     - core
     - S2M NDR header valid
   * - ``cxl_s2m_ndr_data``
     - in
     - 32
     - core
     - S2M NDR header
   * - ``cxl_s2m_drs_valid``
     - in
     - 1
     - core
     - S2M DRS header valid
   * - ``cxl_s2m_drs_data``
     - in
     - 32
     - core
     - S2M DRS header
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring slot occupied
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring slot occupied
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - ring packet
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - held high in scan test; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are held low. In the RTL ``scan_out`` is driven low and ``scan_in`` is unused, because the chains are stitched after synthesis. In the netlists each ``scan_out`` bit carries the last flop of its chain, which in functional use is a data register and can be unknown until it is first loaded.

Field layouts
-------------

.. list-table::
   :header-rows: 1

   * - bus
     - fields, most significant first
   * - ``ha_req_data``
     - opcode [69:66], requesting cluster [65:61], host tag [60:46], line address [45:0]
   * - ``ha_rsp_data``, ``rsp_t``
     - host tag [55:41], requesting cluster [40:36], snoop vector [35:4], status [3:0]
   * - ``cxl_m2s_req_data``
     - MemOpcode [79:76], SnpType [75:73], MetaField [72:71], MetaValue [70:69], Tag [68:53], Address [52:7], LD-ID [6:3], TC [2:1], spare [0]
   * - ``cxl_s2m_ndr_data``
     - Opcode [31:29], MetaField [28:27], MetaValue [26:25], Tag [24:9], LD-ID [8:5], DevLoad [4:3], spare [2:0]
   * - ``cxl_s2m_drs_data``
     - Opcode [31:29], MetaField [28:27], MetaValue [26:25], Tag [24:9], Poison [8], LD-ID [7:4], DevLoad [3:2], spare [1:0]
   * - ``ring_in_data``, ``ring_out_data``
     - hop count [47:44], command [43:42], status [41:40], register address [39:32], data [31:0]
   * - ``bank_req_t``
     - opcode [50:49], requesting cluster [48:44], host tag [43:29], tag [28:8], set [7:0]
   * - ``bank_msg_t``
     - kind [91:90], entry [89:85], wait_entry [84:80], opcode [79:78], requesting cluster [77:73], host tag [72:58], tag [57:37], set [36:29], victim valid [28], victim state [27:26], victim tag [25:5], victim entry [4:0]
   * - ``fill_t``
     - kind [68], entry [67:63], tag [62:42], set [41:34], state [33:32], sharers [31:0]
   * - ``replay_t``
     - kind [68], entry [67:63], tag [62:42], set [41:34], opcode [33:32], requesting cluster [31:27], host tag [26:12], spare [11:0]

The line address holds bits 51 to 6 of the byte address. It splits into the bank (bits 1:0), the set (bits 9:2), the tag (bits 30:10) and the window (bits 45:31). The last five layouts are those of the partition ports, whose tag and set are these bits of the line and whose bank is that of the port. A field that a message kind does not use is free, and the spare bits of a replay are zero.

Encodings
---------

.. list-table::
   :header-rows: 1

   * - field
     - value
     - meaning
   * - request opcode
     - 1
     - read for sharing (RdShared)
   * -
     - 2
     - read for ownership (RdOwn)
   * -
     - 3
     - eviction notice: the requesting cluster has dropped its copy (Evict)
   * -
     - other
     - answered with status 9, no directory access
   * - response status
     - 0
     - answered from the directory
   * -
     - 1
     - answered after a device read
   * -
     - 8
     - line address outside the window
   * -
     - 9
     - unknown opcode
   * - bank request opcode
     - 0, 1, 2
     - RdShared, RdOwn, Evict (3 is not used)
   * - directory state
     - 0, 1, 2, 3
     - I, S, E, P
   * - message kind
     - 0, 1, 2, 3
     - MISS, PHIT, RELEASE, FILL_DONE
   * - fill or replay kind
     - 0, 1
     - fill (``fill_t``), replay (``replay_t``)
   * - MemOpcode
     - 0000, 0001
     - MemInv, MemRd
   * - SnpType
     - 000
     - No-Op, in every request
   * - MetaField
     - 00
     - Meta0-State, in every request
   * - MetaValue
     - 00, 10, 11
     - Invalid, Any, Shared (01 is reserved)
   * - NDR Opcode
     - 000
     - Cmp
   * - DRS Opcode
     - 000
     - MemData

The encodings follow the Compute Express Link Specification, Revision 2.0, in its CXL.mem message definitions (M2S Request, S2M No Data Response and S2M Data Response). LD-ID, TC and the spare bit of every M2S request are zero. The directory reads only Opcode, MetaField, MetaValue and Tag of an S2M header.

Directory function
------------------

The directory holds, for each line that it tracks, a state and a vector of 32 sharer bits, one for each host core cluster. A line that the directory does not hold is covered by its meta-state in the device. The snoop vector of a response names the clusters that the home agent must snoop before it completes the request: for a read for sharing it downgrades a possible modified copy, and for a read for ownership it invalidates every other copy. The requesting cluster is never in the snoop vector.

Every accepted request gets exactly one response on ``ha_rsp``, with the request's host tag and requesting cluster.

Hits
~~~~

A request whose line is held in state S or E is answered from the directory with status 0 and updates the entry as follows. R is the requesting cluster and V the entry's sharer vector.

.. list-table::
   :header-rows: 1

   * - request
     - entry before
     - snoop vector
     - entry after
   * - RdShared
     - S, V
     - none
     - S, V with R
   * - RdShared
     - E, owner R
     - none
     - E, owner R
   * - RdShared
     - E, owner O other than R
     - O
     - S, O and R
   * - RdOwn
     - S, V
     - V without R
     - E, owner R
   * - RdOwn
     - E, owner O
     - O unless O is R
     - E, owner R
   * - Evict
     - S or E, V
     - none
     - V without R; the line is freed when no bit remains

An eviction notice for a line that is not held, or whose entry is pending (state P), is answered at once with status 0 and changes nothing. A sharer bit that stays set after such a notice only causes an extra snoop later.

Misses
~~~~~~

A RdShared or RdOwn whose line is not held installs the line in state P and sends one MemRd with MetaField Meta0-State and MetaValue Any. The MemRd is sent once no other M2S request for the line is outstanding or queued ahead of it. When its DRS MemData header returns, the response is sent with status 1 and the snoop vector that the old meta-state (the DRS MetaValue) gives. A MetaField other than Meta0-State, or a reserved MetaValue, is taken as Any.

.. list-table::
   :header-rows: 1

   * - request
     - old meta-state
     - snoop vector
     - entry after the fill
   * - RdShared
     - Invalid
     - none
     - S, R
   * - RdShared
     - Shared
     - none
     - S, every bit set
   * - RdShared
     - Any
     - every cluster but R
     - S, every bit set
   * - RdOwn
     - Invalid
     - none
     - E, owner R
   * - RdOwn
     - Shared or Any
     - every cluster but R
     - E, owner R

A RdShared or RdOwn that finds its line in state P waits until the pending request has completed and the fill has been written, and is then carried out again as if it had just arrived.

Replacement and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~

Each set holds ``WAYS`` lines (8). A miss takes the first free way, else the first way whose not-recently-used bit is set. A way in state P can be chosen. Every RdShared or RdOwn that hits or installs a way clears that way's bit, and when no way of the set is then left with its bit set, the bits of all other ways are set. A request that finds its line in P, an eviction notice and a fill change no bit, and freeing a way, by an eviction notice or for an uncorrectable error, does not itself change its bit.

A line in state S or E that loses its way is written to the device with a MemInv whose MetaValue is Shared (from S) or Any (from E). A line in state P that loses its way is written with a MemInv once its MemRd has returned, with Shared if the fill would have written S and Any if it would have written E; the fill then changes nothing. At most one M2S request is outstanding for a line at a time, and the meta-state writes for a line reach the device in the order in which the directory made them. A MemInv completes with its NDR Cmp.

Every line held in the directory was read with MetaValue Any, so the device's meta-state of a held line covers every cluster. An entry with an uncorrectable error is therefore freed without a MemInv.

Order
~~~~~

The outcome is fixed, or the order is free, wherever requests meet.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two requests for one line
     - carried out in the order in which they were accepted at ``ha_req``, except that a request that waits on a pending line is carried out after requests for that line that arrive while it waits and hit; their responses leave ``ha_rsp`` in the order in which they were carried out, except as the next row states
   * - an eviction notice that finds its line in P, and the pending read
     - the notice is answered at once, without waiting for the read, and the two responses leave in either order
   * - a response from a device read and earlier directory responses for the same bank
     - the device response leaves after every directory response of that bank that was waiting when it became ready
   * - a device response and later hits on the filled line
     - the device response leaves first, because the fill is written only after it has left
   * - requests for different lines
     - responses may leave in any order
   * - two lines in one set
     - carried out one at a time in the order in which the bank selects them, and the second waits until the first's write, if any, is done. A bank selects its host requests in the order in which they were accepted, and a fill or replay that can start goes ahead of them. The order of fills of different entries is free, and so is where a fill or replay falls among the host requests of its set accepted after the miss that it fills or the request that it replays.
   * - requests that need a tracker entry while all 32 are held
     - wait in their bank; no request is dropped
   * - NDR and DRS headers in the same cycle
     - both are taken
   * - a credit pulse sampled at the edge at which the peer samples a response or M2S request
     - both take effect
   * - host tags
     - not checked: the home agent keeps them unique

Flow control
~~~~~~~~~~~~

``ha_req_ready`` is driven by a register and never depends on ``ha_req_valid`` or ``ha_req_data``. It is low during reset, during the directory clear, while a memory test is draining, running or clearing, and whenever a bank's input queue or the merge's error buffer could fill.

``ha_rsp`` and ``cxl_m2s_req`` are credited. After every core reset the directory holds ``HA_RSP_CREDITS`` (16) response credits and ``M2S_CREDITS`` (16) M2S request credits, so neither peer sends initial credits. A credit pulse that would take a count above its initial value is ignored, the count being that at the edge that samples the pulse, after any transfer that the peer samples at the same edge. The S2M NDR and DRS ports have no back-pressure.

Latency
~~~~~~~

With no contention, a miss is in the M2S port register ten register stages after the request: one for the edge at which ``ha_req_valid`` and ``ha_req_ready`` are sampled high, and one for each later edge up to and including the edge after which ``cxl_m2s_req_valid`` is high. The specification's limit is 12. The figure does not depend on the cycle in which the request arrives. A hit response is high on ``ha_rsp_valid`` after the eighth edge following the request's edge. With credits returned promptly, one request is accepted in every cycle on interleaved traffic whose requests pass both checks and whose misses stay within the tracker's bound. ``ha_req_ready`` is low at the second edge after each edge that samples a request that fails a check, so such requests pass at most two in every four cycles. When every request fails, 500 requests are accepted per 1,000 cycles, and when one request in eight fails among interleaved hits, 800 to 889 are, depending on where the failing requests fall. Misses are bounded by the tracker, because each holds a tracker entry until its fill has been written and each tracker credit that a bank holds keeps two entries. Interleaved misses to new lines reach about 300 per 1,000 cycles with a device that answers in 1 to 4 cycles. These rates come from simulations of the RTL outside the testbench.

Errors
~~~~~~

A request whose line address bits 45:31 differ from the window base register gets status 8, and one with an unknown opcode status 9, whatever its address. Both have an empty snoop vector, touch no bank and are counted.

Every way of a set that an operation reads is checked, free ways included. A single-bit error is corrected and the corrected way is written back. A way with a double-bit error is written back in state I, so a request for its line is carried out as a miss. Each way is counted.

An S2M header whose Opcode is not Cmp (NDR) or MemData (DRS), whose Tag does not name a tracker entry that waits for that kind of header (DRS for a MemRd, NDR for a MemInv), or whose Tag is 32 or above, is dropped and counted. Headers that arrive while the core domain is in reset are ignored and not counted.

Reset
-----

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the ports and pass two-stage synchronizers in their own domains. The top registers the synchronized core reset once for its own logic and once for each partition, and gates each copy with the synchronizer's output, so every core register enters reset at the same edge and leaves it at the same edge.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Every core register is reset: outstanding requests, tracker entries, credits, counters, the window base and the memory test result are lost. ``ha_req_ready``, ``ha_rsp_valid`` and ``cxl_m2s_req_valid`` are low from the first edge at which the synchronized reset is asserted. S2M headers and credit pulses are ignored while the core domain is in reset. After reset each bank writes state I with valid check bits to all 256 sets (256 cycles), and ``ha_req_ready`` rises after that: it is first sampled high at the 263rd rising edge of ``core_clk`` after ``core_rst_n`` rises. The credit counts restart at their initial values. A ring request already taken by the node is carried out after the reset ends.
   * - ``ring_rst_n`` alone
     - The ring node and the ring side of the register crossing are reset. Ring packets arriving while ring reset is asserted, and in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises, are dropped, and ``ring_out_valid`` is low meanwhile. Core traffic and register contents are not affected. A register request in progress is abandoned, and its write, if any, is either done or not.
   * - both
     - as each alone

The home agent's response channel and the CXL controller's M2S and S2M channels must be reset together with ``core_rst_n``. A request that has no response when ``core_rst_n`` is asserted never gets one. The home agent must snoop every other cluster that may hold its line before it completes such a request in any other way, because the directory may already have recorded, and written to the device, a state that only that response's snoops make true (for example a downgrade of a modified copy followed by an eviction with MetaValue Shared). ``core_rst_n`` must stay asserted until the controller has received and discarded the device's response to every M2S request sent before the reset, because the tracker reuses its tags from zero. :doc:`integration` gives these requirements.

Register ring
-------------

The ring is a daisy chain on ``ring_clk`` that cannot stall. A packet of command 0 (read) or 1 (write) whose hop count is zero is for this node: the node takes it off the ring and answers it later with a response (command 2) in a free slot. A read or write with a non-zero hop count passes with its hop count lowered by one. A response, or a packet of the reserved command 3, passes unchanged whatever its hop count. A packet that passes leaves ``ring_out`` two ``ring_clk`` cycles after it was on ``ring_in``. A slot is free when ``ring_in_valid`` is low in it or when the node takes its packet off.

The node answers one request at a time. A request for the node that arrives while it still has one in progress is answered at once in its own slot with status 1 (busy). A response has hop count zero, the request's register address and status 0 (done) or 2 (no such register). A read response carries the register value, and a write response the request's data. A write to a read-only register is ignored and answered with status 0. Bits that the table does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - function
   * - 0x00
     - ID
     - read
     - 0x4A440100
   * - 0x01
     - WINDOW_BASE
     - read, write
     - bits 14:0: line address bits 45:31 of the tracked window; reset 0. A write that changes the value clears the directory, as at the end of a memory test: ``ha_req_ready`` is low and STATUS bit 1 reads 1 while each bank clears its 256 sets, one a cycle. The entries go without a MemInv, because every line that the directory holds was read with MetaValue Any. A write of the value already held changes nothing else. Change it only while the directory is idle.
   * - 0x02
     - ECC_INJECT
     - read, write
     - bits 1:0: 1 arms a one-bit error, 2 or 3 a two-bit error and 0 nothing, in the bank in bits 3:2. The error goes into that bank's first write that changes the way that its operation hits, installs, fills or frees, not into other ways whose NRU bits the write sets, and flips bit 0, or bits 0 and 1, of that way's codeword. An error still armed when a memory test runs goes into the first such write after it. The field reads 0 once the bank has been armed, which takes a few cycles.
   * - 0x03
     - STATUS
     - read
     - bit 0 ``ha_req_ready``, bit 1 directory clear in progress, bit 2 tracker empty, bit 3 every bank idle
   * - 0x04
     - ECC_CORRECTED
     - read, write
     - bits 15:0: corrected ways, saturating; a write clears it
   * - 0x05
     - ECC_UNCORRECTABLE
     - read, write
     - bits 15:0: ways with an uncorrectable error, saturating; a write clears it
   * - 0x06
     - S2M_DROPPED
     - read, write
     - bits 15:0: dropped S2M headers, saturating; a write clears it
   * - 0x07
     - REQUEST_ERRORS
     - read, write
     - bits 15:0: requests answered with status 8 or 9, saturating; a write clears it
   * - 0x08
     - BIST_CONTROL
     - write
     - writing bit 0 as 1 starts the memory test, except while one runs. It reads 0.
   * - 0x09
     - BIST_STATUS
     - read
     - bits 2:0: 0 idle, 1 draining, 2 running, 3 clearing, 4 done; bit 4: every SRAM passed
   * - 0x0A
     - BIST_DONE
     - read
     - bits 17:0: each SRAM's test has finished
   * - 0x0B
     - BIST_PASS
     - read
     - bits 17:0: each SRAM's test has passed
   * - 0x0C
     - BIST_CYCLES
     - read
     - bits 15:0: ``core_clk`` edges after the one at which BIST_STATUS turns to 2 (running), up to and including the one at which it turns to 4 (done), saturating. It reads 2,825 at ``WAYS`` = 8 in every run.

The status bit of each SRAM is ``4 * b + k`` for SRAM k of bank b, 16 for the tracker's payload SRAM and 17 for its eviction queue SRAM.

Memory test
-----------

A write of 1 to BIST_CONTROL starts the sequence. The directory first drains: ``ha_req_ready`` falls, and the sequencer waits until every bank is idle, the tracker holds no entry and no response waits. The home agent must go on returning response credits, and the device must answer outstanding requests. Each partition's controller then runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all its SRAMs at once. The banks then clear their sets, and ``ha_req_ready`` rises again. Every register but the memory test's keeps its value. The whole sequence takes about 3,000 core cycles.

Partition ports
---------------

The partitions connect only through the top. Every partition output comes from a register, and every partition input but ``core_rst_n`` and the scan inputs ends in a register, so each crossing of the strip has a cycle of its own. The bank and tracker ``core_rst_n`` is synchronous, active low and comes from a register in the top.

``dir_bank``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``req_valid``, ``req_data``
     - in
     - 1, 51
     - host request (``bank_req_t``) into the input queue
   * - ``req_credit``
     - out
     - 1
     - one input queue slot freed
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 56
     - directory response to the response merge (``rsp_t``)
   * - ``rsp_credit``
     - in
     - 1
     - one slot of the bank's merge buffer freed
   * - ``msg_valid``, ``msg_data``
     - out
     - 1, 92
     - message to the tracker (``bank_msg_t``)
   * - ``token_valid``, ``token_entry``
     - in
     - 1, 5
     - a tracker credit naming one entry
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 69
     - fill or replay from the tracker (``fill_t``, ``replay_t``)
   * - ``ecc_inject``
     - in
     - 2
     - one cycle: 1 or 2 bit errors into the next write
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1, 1
     - one cycle per entry corrected or freed
   * - ``idle``
     - out
     - 1
     - no request queued or in the pipeline, no fill or replay queued
   * - ``clearing``
     - out
     - 1
     - the directory clear is running
   * - ``clear_start``
     - in
     - 1
     - one cycle: clear the directory (a change of WINDOW_BASE)
   * - ``mbist_start``
     - in
     - 1
     - one cycle: run March C- and then clear
   * - ``mbist_done``, ``mbist_pass``
     - out
     - 1, 4
     - test and clear finished, and the result of each SRAM; held until the next start or reset. ``mbist_done`` falls at the edge after the one that samples ``mbist_start``. A bit with no SRAM behind it (bit 3 at ``WAYS`` = 6) reads 1.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``BANK_SCAN_CHAINS``, ``BANK_SCAN_CHAINS``
     - scan

``dir_tracker``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``bankN_msg_valid``, ``bankN_msg_data``
     - in
     - 1, 92
     - messages from bank N (N is 0 to 3)
   * - ``bankN_token_valid``, ``bankN_token_entry``
     - out
     - 1, 5
     - credits to bank N
   * - ``bankN_fill_valid``, ``bankN_fill_data``
     - out
     - 1, 69
     - fills and replays to bank N
   * - ``rsp_valid``, ``rsp_data``, ``rsp_bank``
     - out
     - 1, 56, 2
     - device responses to the merge, with the line's bank
   * - ``rsp_credit``
     - in
     - 1
     - a tracker response has been loaded into the ``ha_rsp`` port register
   * - ``cxl_m2s_req_*``, ``cxl_s2m_ndr_*``, ``cxl_s2m_drs_*``
     -
     -
     - the top's CXL ports, wired straight through
   * - ``window_base``
     - in
     - 15
     - the window base register
   * - ``s2m_dropped``
     - out
     - 2
     - S2M headers dropped in the cycle (0 to 2)
   * - ``idle``
     - out
     - 1
     - no entry held, no message queued, no fill or replay outstanding
   * - ``mbist_start``, ``mbist_done``, ``mbist_pass``
     - in, out, out
     - 1, 1, 2
     - memory test of the payload SRAM (bit 0) and eviction queue SRAM (bit 1)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``TRACKER_SCAN_CHAINS``, ``TRACKER_SCAN_CHAINS``
     - scan

Bank and tracker protocol
~~~~~~~~~~~~~~~~~~~~~~~~~

A bank starts a host request only while it holds a tracker credit and a merge buffer credit, and takes both when it selects the operation. A tracker credit names one free entry and reserves one more entry and one eviction queue slot. Which of the credits that it holds a bank takes for an operation is free. An operation that sends nothing to the tracker keeps its tracker credit for a later operation, and one that sends no response gives its merge credit back at once.

.. list-table::
   :header-rows: 1

   * - message
     - sent when
     - tracker action
   * - MISS
     - a RdShared or RdOwn misses and installs P with the credit's entry (``entry``); the victim, if any, is described
     - the entry sends its MemRd once nothing for the line is outstanding or queued; a victim in S or E takes the reserved entry for its MemInv, unless its line is pending, when it joins the eviction queue of the line's last pending entry; a victim in P joins that entry's queue; the unused reservations are released
   * - PHIT
     - a RdShared or RdOwn finds its line in P; ``wait_entry`` is the index in the P way
     - the entry holds the request and waits on ``wait_entry``, keeping its reservations
   * - RELEASE
     - a replay hits, so its entry and reservations are no longer needed
     - the entry and its reservations are freed
   * - FILL_DONE
     - the bank has carried out a fill, whether or not the P way was still there
     - the entry retires: its waiting requests are replayed, and it passes itself to the first eviction queued on it

A P way holds the requesting cluster in sharer bits 9:5 and its tracker entry in bits 4:0. A fill names the entry and line, and writes only the P way of that line that holds the entry's index. Fills and replays go to the bank in one ordered queue and are always accepted. A replay carries its entry, so it needs no new tracker credit, and it is answered with RELEASE, MISS or PHIT. A replay starts only while the bank holds a merge credit, and the fills behind it wait. The tracker's queue for each bank is ``BANK_TOKENS + BANK_FILL_SLOTS`` (8) messages deep, because the messages of all credits and the FILL_DONE or replay answers of all outstanding fills and replays can be queued at once. The tracker sends a fill only after the entry's response has been loaded into the ``ha_rsp`` port register, and at most ``BANK_FILL_SLOTS`` (4) fills and replays are outstanding at a bank. A bank returns FILL_DONE on the same path as its other messages, so a PHIT that read P before the fill's write reaches the tracker ahead of the FILL_DONE.
