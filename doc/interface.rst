IDETX interface
===============

IDETX takes TLPs from the transaction layer, queues them by selective IDE stream and sub-stream, picks them under PCIe ordering and link credit, and hands them to the cipher partition framed as IDE TLPs: an IDE prefix, the header, the payload, a PCRC and a reserved 96-bit MAC slot. This page gives everything that can be seen at the ports and in the registers. It describes release 3.0 and says where the earlier releases differ (see Releases). It is the reference for the testbench and the reference model.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``NUM_STREAMS``
     - 4
     - selective IDE streams, 4 to 10
   * - ``NODE_ID``
     - 8'h2C
     - register ring node ID

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 1.1 GHz (909 ps), 1.2 GHz (833 ps) in release 2.0
   * - ``ring_clk``
     - in
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous input
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous input
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16 scan chain inputs; chain 15 is on ``ring_clk``
   * - ``scan_out``
     - out
     - 16 scan chain outputs, low in the RTL

Each reset is synchronized in its own clock by three flops. Call E1 the first rising edge of a clock at which its reset input is sampled high. The logic of that domain leaves reset after E3 and handles its inputs from E4 on.

* Core reset. ``rst_n`` must be held low for at least 32 ``clk`` cycles while both clocks run. The core logic takes its reset at every ``clk`` edge from the one after the edge that samples ``rst_n`` low through E3. ``tl_ready`` is low after the edge that samples ``rst_n`` low and rises after E4, so no beat transfers while the logic is in reset and the first beat can transfer at E5. A TLP that was accepted before the reset took effect is lost, with everything queued. ``cph_valid`` is low from the fourth edge after ``rst_n`` is sampled low until the first beat after the reset. Credit updates are ignored until E4, and no TLP of a type leaves before an ``fc_init`` update of that type has been sampled after the reset. Every stream comes out of a core reset disabled, with its ``tee`` setting clear in the core, every invocation counter returns to 1 and forgets its load, and the core's sticky bits (``dropped`` and ``exhausted``) are cleared. The ring node sees the core reset, clears every stream enable in its registers, sets ``STATUS.core_reset_seen`` and sends every stream register to the core again (see Register ring for the edge at which it acts).
* Ring reset. ``ring_rst_n`` must be held low for at least 8 ``ring_clk`` cycles. While the ring logic is in reset, ``ring_out_valid`` is low and ring packets are neither consumed nor forwarded. The core keeps its configuration and keeps sending TLPs. After the ring reset the ring node sends its reset values (every stream disabled) to the core.
* The two resets may be asserted together or in any order. Each must meet its own minimum length.
* Test mode. With ``test_mode`` high and ``scan_en`` low, the three flops are bypassed and each reset input acts on its own domain directly. The logic of a domain is in reset at every rising edge of its clock at which its reset input is low. ``tl_ready`` is low while ``rst_n`` is low and rises after E1, and ``cph_valid``, or ``ring_out_valid``, is low after each such edge. The logic handles its inputs from E1 on. Everything else is as in functional operation, the minimum lengths included. ``test_mode`` may change only while both reset inputs are high and at least three edges of each clock have passed since its E1, and such a change resets nothing.

Transaction layer (``tl_``)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tl_valid``
     - in
     - 1
     - a TLP beat is offered
   * - ``tl_ready``
     - out
     - 3
     - one bit a sub-stream: bit 0 posted, bit 1 non-posted, bit 2 completion
   * - ``tl_data``
     - in
     - 512
     - payload beat, payload DW 0 in bits 31:0
   * - ``tl_sop``
     - in
     - 1
     - first beat of a TLP
   * - ``tl_eop``
     - in
     - 1
     - last beat of a TLP
   * - ``tl_hdr``
     - in
     - 128
     - header DW 0 to 3 (DW n in bits 32n+31:32n), valid with ``tl_sop``
   * - ``tl_ide``
     - in
     - 1
     - the TLP belongs to selective IDE stream ``tl_stream``
   * - ``tl_stream``
     - in
     - 4
     - stream index, valid with ``tl_sop``

A header DW holds PCIe byte 0 in bits 31:24, so Fmt is in bits 31:29, Type in bits 28:24, Attr[1] (relaxed ordering) in bit 13 and Length in bits 9:0 of DW 0.

A beat transfers at a rising edge of ``clk`` where ``tl_valid`` is high and the ``tl_ready`` bit of its TLP's sub-stream is high. The sub-stream of a beat with ``tl_sop`` comes from its header; later beats belong to the TLP in progress. TLPs never interleave. The sub-stream is decoded from Fmt and Type:

.. list-table::
   :header-rows: 1

   * - TLP
     - sub-stream
   * - Type 0_1010 or 0_1011 (Cpl, CplD, CplLk, CplDLk)
     - completion
   * - Type 1_0xxx (messages), or Type 0_0000 with data (MWr)
     - posted
   * - every other type
     - non-posted

A TLP with data (Fmt bit 1 set) carries Length DW of payload, 1 to 128 DW (512 bytes at most), in ceil(Length/16) beats. A TLP without data is one beat, whose ``tl_data`` is ignored. DWs of the last beat beyond Length are ignored too. The first beat carries ``tl_sop`` and the last ``tl_eop``. The transaction layer must keep to these rules; the block's behaviour otherwise is not defined.

The ``tl_ready`` bits come from flops, held low by a core reset as Clocks and resets gives, and follow these rules, with room counted as `Queue room`_ gives it:

* A bit is high only when the next TLP of its sub-stream will fit whole, whatever its length.
* When a beat with ``tl_sop`` transfers, the bit of its sub-stream stays high until its ``tl_eop`` beat has transferred. A bit never falls without a transfer of its sub-stream, except through a core reset.
* A bit is high after every edge at which its sub-stream has room and also had room at the edge before. A bit therefore rises at most one edge after room is freed.

Because each sub-stream has its own bit, posted TLPs keep entering while non-posted TLPs wait for credit with their queue full.

An IDE TLP whose stream index is ``NUM_STREAMS`` or more, or whose stream is disabled when its first beat transfers, is accepted and discarded with its payload, and sets the stream's ``dropped`` bit (stream indices above the range set no bit). A non-IDE TLP is never discarded.

Queue room
~~~~~~~~~~

Each sub-stream has its own header queue and its own payload rows. A header entry holds one header and a payload row holds one beat of payload (512 bits).

.. list-table::
   :header-rows: 1

   * - sub-stream
     - header entries
     - payload rows
     - room for a TLP of maximum size while
   * - posted
     - 128
     - 128, bank P
     - at most 127 entries and 120 rows are taken
   * - non-posted
     - 128
     - 16, rows 0 to 15 of bank NC
     - at most 127 entries and 8 rows are taken
   * - completion
     - 128
     - 112, rows 16 to 127 of bank NC
     - at most 127 entries and 104 rows are taken

A TLP of maximum size takes one header entry and 8 rows (512 bytes of payload). A sub-stream has room at an edge when the entries and rows that its TLPs take after that edge are within the last column. A TLP takes room from the edge at which its ``tl_sop`` beat transfers:

* Up to and including the edge at which its ``tl_eop`` beat transfers, it takes one entry and 8 rows, whatever its length.
* After that edge it takes one entry and one row for each beat that carries payload. A TLP without data takes one entry and no row, and a TLP discarded at ingress takes nothing.
* Its entry is freed at the edge at which the arbiter picks it, whether it is sent or discarded at the head of its queue. Each row is freed at the edge at which the framer reads it. The framer steps over the rows of a TLP discarded at the head in pick order without reading them, and frees them in the same way.

The ports do not show these edges, but each comes before a transfer on ``cph_`` that they do show. The room of a TLP that is sent is free at the latest at the edge at which its last beat transfers on ``cph_``. The room of a TLP discarded at the head is free at the latest at the edge at which the last beat of a later TLP of its sub-stream transfers. For a posted TLP, the last beat of a later non-posted TLP, or of a later completion without RO, also bounds it. Room counted with these bounds is never more than the block has, so a bit is also high after every edge at which that count shows room at that edge and the one before.

Link credits (``fc_``)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fc_valid``
     - in
     - 1
     - a credit update
   * - ``fc_type``
     - in
     - 2
     - 0 posted, 1 non-posted, 2 completion; 3 is ignored
   * - ``fc_hdr``
     - in
     - 12
     - header credit limit
   * - ``fc_data``
     - in
     - 16
     - data credit limit
   * - ``fc_init``
     - in
     - 1
     - the update is the type's initial one
   * - ``fc_hdr_scale``
     - in
     - 2
     - header scale, taken only with ``fc_init``
   * - ``fc_data_scale``
     - in
     - 2
     - data scale, taken only with ``fc_init``

An update is sampled at a ``clk`` edge where ``fc_valid`` is high. Limits are absolute. The scale sets the width W of the type's counters: 8, 8, 10 and 12 bits for header scales 0 to 3, and 12, 12, 14 and 16 bits for data scales 0 to 3. Limits and consumed counts are kept modulo 2^W, and only the low W bits of ``fc_hdr`` and ``fc_data`` are used.

* An ``fc_init`` update sets the scales and the limits, clears the consumed counts, and enables the type. A limit whose low W bits are zero makes that field infinite until the next ``fc_init`` of the type.
* Any other update sets both limits of the type. A field that is infinite ignores it. An update of a type that has not had ``fc_init`` is ignored. As in PCIe, an update must not set a limit below the consumed count or 2^(W-1) or more ahead of it. The block gives no outcome for such an update.
* A TLP costs 1 header credit and ceil(Length/4) data credits (none without data). The prefix, PCRC and MAC cost nothing.
* A TLP may be sent when, for both fields, the field is infinite or (limit - consumed) mod 2^W is below 2^(W-1) and at least its cost. Its cost is added to the consumed counts when it is picked. A consumed count past the limit therefore gives no credit until an update covers the count and the next cost. This is the PCIe rule, under which a link partner keeps its limit less than 2^(W-1) credits ahead of the consumed count. A limit further ahead reads as a count past the limit.
* An update takes effect for picks two edges after the edge that sampled it. A TLP picked one edge after the edge that sampled an ``fc_init`` counts in the new consumed count, even where its cost passes the new limit.
* A TLP picked while an ``fc_init`` of its type waits to be applied closes its group, because the new limit may not cover the next TLP. A TLP leaves M clear only once the group's next TLP has been picked, so an open group never waits for credit.

Cipher interface (``cph_``)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cph_valid``
     - out
     - 1
     - an egress beat is offered
   * - ``cph_ready``
     - in
     - 1
     - the cipher takes the beat
   * - ``cph_data``
     - out
     - 512
     - beat, DW n in bits 32n+31:32n
   * - ``cph_sop``
     - out
     - 1
     - first beat of a TLP
   * - ``cph_eop``
     - out
     - 1
     - last beat of a TLP (the MAC slot included)
   * - ``cph_last_dw``
     - out
     - 4
     - last valid DW of the beat
   * - ``cph_ide``
     - out
     - 1
     - the TLP is an IDE TLP
   * - ``cph_stream``
     - out
     - 8
     - Stream ID of the TLP's stream (0 for a non-IDE TLP)
   * - ``cph_substream``
     - out
     - 2
     - 0 posted, 1 non-posted, 2 completion
   * - ``cph_counter``
     - out
     - 64
     - invocation counter of the TLP's aggregation group (0 for a non-IDE TLP)
   * - ``cph_mac``
     - out
     - 1
     - the beat holds the MAC slot
   * - ``cph_mac_dw``
     - out
     - 4
     - first DW of the MAC slot (0 when ``cph_mac`` is low)

A beat transfers at a ``clk`` edge where ``cph_valid`` and ``cph_ready`` are high. While ``cph_valid`` is high and ``cph_ready`` low, every ``cph_`` output holds. While ``cph_valid`` is low, every other ``cph_`` output holds the values of the last beat offered. After a core reset and until the first beat, ``cph_sop``, ``cph_eop``, ``cph_ide`` and ``cph_mac`` are low and ``cph_last_dw`` and ``cph_mac_dw`` are 0, while ``cph_data``, ``cph_stream``, ``cph_substream`` and ``cph_counter`` are undefined. ``cph_ide``, ``cph_stream``, ``cph_substream`` and ``cph_counter`` are constant over the beats of a TLP.

Egress format
~~~~~~~~~~~~~

Every TLP starts at DW 0 of a beat. Its DWs follow in this order, packed without gaps:

1. The IDE prefix, for an IDE TLP only.
2. The header, 3 DW (Fmt bit 0 clear) or 4 DW, as received.
3. The payload, Length DW, for a TLP with data.
4. The PCRC, for an IDE TLP with data whose stream has ``pcrc_enable`` set.
5. The MAC slot, 3 DW of zeros, on the last TLP of an aggregation group. If it would start after DW 13 of a beat, the rest of that beat is zero and the slot takes DW 0 to 2 of one more beat.

DWs after the last valid DW of a beat are zero. ``cph_last_dw`` gives the last valid DW: 15 on a full beat, on the last beat the PCRC, the last payload or header DW, or the last MAC DW, and on a beat whose rest is zero because the MAC slot moved to the next beat the last DW before the zeros (13 or 14).

The IDE prefix:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - 8'h93, the IDE prefix code
   * - 23
     - M, the TLP holds the MAC of its group
   * - 22
     - K, the stream's key set
   * - 21
     - T, the stream's ``tee`` setting in release 1.1, and 0 in release 1.0
   * - 20
     - P, the TLP carries a PCRC
   * - 19:18
     - sub-stream
   * - 17:8
     - 0
   * - 7:0
     - Stream ID

The PCRC is a CRC-32 with generator 32'h04C11DB7 over the payload DWs in order, bit 31 of each DW first. The register starts at 32'hFFFF_FFFF, and the PCRC DW is the complement of the final register, bit 31 in bit 31.

Ordering, groups and arbitration
--------------------------------

Within a sub-stream, TLPs leave in arrival order. Between sub-streams:

* A posted TLP may leave whatever the other queues hold.
* A non-posted TLP leaves only after every posted TLP that arrived before it has left.
* A completion leaves only after every posted TLP that arrived before it has left, unless its RO bit (Attr[1]) is set. RO never lets a non-posted request pass.
* A completion may pass non-posted requests.
* A discarded TLP counts as having left.

An aggregation group is a run of IDE TLPs of one stream and one sub-stream that share one MAC and one invocation counter value, and it leaves with nothing between its TLPs. The last TLP of a group has M set and carries the MAC slot. A group closes at a TLP when the group has reached the aggregation level of its stream and sub-stream (1, 2, 4 or 8 TLPs), or when the next TLP of its queue is absent when the TLP is picked, is of another stream or not IDE, would lack credit after this TLP, or must wait for posted TLPs, or when an ``fc_init`` of its type has been sampled and not yet applied, or when the group's next TLP has not been picked by the edge at which the framer issues the TLP's first beat (below). A non-IDE TLP is never part of a group and has no MAC.

The framer issues the beats of each picked TLP into its pipeline, one beat an edge, in pick order, and it holds up to three picked TLPs whose last beat it has not issued. A TLP can be picked at edge e only when at most one TLP picked before e still has a beat to issue after edge e-1, where a TLP picked at e-1 counts in any case. A TLP picked at edge e issues its first beat at e+1, or at the edge after the previous TLP's last beat if that is later, and its further beats at the following edges, each at an edge at which the egress is not held by ``cph_ready`` and the beat's payload has been written. A MAC slot that takes a beat of its own counts as a beat of its TLP. The M bit of a TLP that no other reason closes is decided at the edge that issues its first beat: M is clear when the group's next TLP is picked at that edge or earlier, and set otherwise. A group closes at the pick of its last TLP, or at the edge that issues that TLP's first beat when M is decided there. While a group is open, only its queue is picked from, and the framer has room for the group's next TLP at the latest at the edge that issues the first beat of the group's last picked TLP. A group whose next TLP was present, ready and covered by credit at the pick of its last TLP therefore closes early only when an ``fc_init`` takes that credit away before the next TLP is picked.

When no group is open, the next TLP is taken round robin among the sub-streams whose first TLP may leave: after a TLP (or a discard) of sub-stream s, the search starts at s+1, and it starts at posted after a core reset. A sub-stream whose first TLP may leave therefore waits at most two picks, or two groups.

For the close rule, a TLP counts as present in its queue from the third edge after its first beat transferred. The block holds at most 24 picked TLPs whose last beat has not yet left.

An IDE TLP whose stream is disabled in the core when the TLP reaches the head of its queue, or whose invocation counter is exhausted, is discarded there, without credit. It sets its stream's ``dropped`` bit, and a discard caused by an exhausted counter also sets the stream's ``exhausted`` bit. TLPs of a disabled stream that are still queued when it is enabled again leave under the new settings.

Latency and throughput
----------------------

A TLP that enters while the block holds no other TLP, and whose type has credit, makes its first egress transfer (with ``cph_ready`` high) at most 12 ``clk`` edges after the edge that transferred its first beat on ``tl_``. With TLPs queued, credit, and ``cph_ready`` high, the block offers one beat every cycle, except for at most one idle cycle for each MAC slot.

Invocation counters
-------------------

Each stream has one 64-bit invocation counter for each sub-stream. Every TLP of a group carries the counter's value in ``cph_counter``, and the counter advances by one after the group closes, before the next TLP of its stream and sub-stream is picked.

* Enabling a stream, a write that sets the enable of a stream whose active setting is disabled, sets its three counters to 1. A write that keeps the enable set leaves the counters running, so a key change takes a disable and then an enable. A counter loaded through ``CNT_LOAD`` since the stream was last disabled starts from its loaded value instead, once. The next disable, a write that clears the enable of a stream whose active setting is enabled, clears that exception, so the reset values that the ring node sends to a stream that is already disabled keep its load.
* A core reset returns every counter to 1 and forgets its load, so a snapshot taken after it reads 1 until the counter is loaded or advances.
* A load is taken only while the core's active setting of the stream is disabled. A load of an enabled stream is ignored, and so is a load that arrives while a disable waits behind an open group.
* A load and an advance of one counter at the same edge: the load wins.
* A group that uses the value 64'hFFFF_FFFF_FFFF_FFFF is the last one of that counter. The counter is then exhausted: it keeps its value, and later TLPs of that stream and sub-stream are discarded and set the stream's ``dropped`` and ``exhausted`` bits, until the stream is enabled again.

Register ring (``ring_``)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a ring packet
   * - ``ring_in_data``
     - in
     - 64
     - the packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_in_valid`` one ``ring_clk`` edge later
   * - ``ring_out_data``
     - out
     - 64
     - the packet, forwarded or answered, one edge later

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - node ID
   * - 55
     - response
   * - 54
     - write (1) or read (0)
   * - 53:52
     - status: 0 done, 1 core in reset, 2 unknown address, 3 not ready
   * - 51:48
     - 0
   * - 47:32
     - register address
   * - 31:0
     - data

In functional operation, the ``ring_clk`` edge that samples ``ring_rst_n`` low still forwards or answers its packet as usual, but the reset then clears whatever a write there has set. ``ring_out_valid`` is low from the next edge until E3 of that reset. At every ``ring_clk`` edge outside reset, ``ring_out_valid`` and ``ring_out_data`` take ``ring_in_valid`` and ``ring_in_data``. A valid request (response bit clear) whose node ID is ``NODE_ID`` is answered instead: it leaves with the response bit set and a status, and a read returns the register in the data field while a write returns its data unchanged. A write with a status other than 0 has no effect on the register that it names (a write answered with status 3 sets ``STATUS.write_refused``, see Refused writes), and a read with a status other than 0 returns data 0. A write to a read-only register has no effect and answers status 0.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - fields
   * - 16'h0000
     - ``ID``
     - R
     - 31:16 16'h1DE7, 15:8 ``NUM_STREAMS``, 7:0 version (8'h03 in release 1.3, 8'h02 in releases 1.1 and 1.2, 8'h01 in release 1.0)
   * - 16'h0001
     - ``STATUS``
     - R/W1C
     - 0 ``core_reset_seen`` (sticky, W1C), 1 ``core_in_reset``, 2 ``busy`` (a transfer to the core is pending), 3 ``snapshot_valid``, 4 ``write_refused`` (sticky, W1C)
   * - 16'h0002
     - ``CNT_SELECT``
     - R/W
     - 3:0 stream, 5:4 sub-stream; a write takes a snapshot of that counter and of ``CORE_STATUS``
   * - 16'h0003
     - ``CNT_LO``
     - R
     - counter snapshot, bits 31:0
   * - 16'h0004
     - ``CNT_HI``
     - R
     - counter snapshot, bits 63:32
   * - 16'h0005
     - ``CORE_STATUS``
     - R
     - snapshot of the core's sticky bits: 9:0 ``dropped`` by stream, 25:16 ``exhausted`` by stream
   * - 16'h0006
     - ``CONTROL``
     - W
     - 0 clear the core's sticky bits (reads return 0)
   * - 16'h0007
     - ``CNT_LOAD_LO``
     - R/W
     - value to load, bits 31:0
   * - 16'h0008
     - ``CNT_LOAD_HI``
     - R/W
     - value to load, bits 63:32
   * - 16'h0009
     - ``CNT_LOAD``
     - W
     - 3:0 stream, 5:4 sub-stream: load that counter with ``CNT_LOAD_HI``:``CNT_LOAD_LO`` (reads return 0)
   * - 16'h0010+s
     - ``STREAM_CFG[s]``
     - R/W
     - 0 ``enable``, 1 ``pcrc_enable``, 3:2 posted level, 5:4 non-posted level, 7:6 completion level (0 to 3 for 1, 2, 4, 8 TLPs), 8 key set (K), 9 ``tee`` (from release 1.1; release 1.0 reads 0 there and ignores writes), 23:16 Stream ID

Every register resets to 0 with the ring reset. Unused bits read 0 and ignore writes. An address not listed, or a stream register at or above ``NUM_STREAMS``, answers status 2.

Reads of ``CNT_LO``, ``CNT_HI`` and ``CORE_STATUS`` answer status 1 while ``STATUS.core_in_reset`` reads 1, and otherwise status 3 (data 0) from a ``CNT_SELECT`` write until the snapshot has arrived. A snapshot is one consistent copy of the 64-bit counter, taken between two advances. A ring reset clears the snapshot and ``CORE_STATUS``, and a snapshot on its way is lost.

Writes that the core must see (``STREAM_CFG``, ``CNT_SELECT``, ``CNT_LOAD``, ``CONTROL`` with bit 0 set) wait in a queue of 8 and are sent to the core one at a time, in the order written. ``STATUS.busy`` is set while any is pending. Once a read returns ``busy`` 0, the core holds every write answered before that read, and a stream's new settings are in force unless a group of the stream is open. A write leaves the queue when the ring node starts to send it to the core, so a load waits in the queue until then. Such a write that finds the queue full answers status 3 and has no effect, and so does a write of ``CNT_LOAD_LO`` or ``CNT_LOAD_HI`` while a load waits in the queue. ``CNT_SELECT`` or ``CNT_LOAD`` naming a stream at or above ``NUM_STREAMS``, or sub-stream 3, answers status 2, also when the queue is full. A stream's new settings take effect in the core at the stream's next group boundary, never inside a group. When a disable and a later write of the same stream both wait for that boundary, the disable takes effect at the edge at which the group closes and the later write at the next edge, so an IDE TLP of the stream picked at that next edge is discarded and an enable among the later writes sets the counters to 1. A write that repeats a register's value is still sent.

Refused writes
~~~~~~~~~~~~~~

Software that issues many writes without reading each response finds a refused write in ``STATUS.write_refused``. Every write to this node that is answered with status 3 sets the bit at the edge that answers it. These are the two refusals of the paragraph above: a write that the core must see and that finds the queue full, and a write of ``CNT_LOAD_LO`` or ``CNT_LOAD_HI`` while a load waits in the queue. A read never sets the bit, whatever its status, and neither does a write answered with status 0, 1 or 2, or a packet of another node.

The bit is sticky. A write to ``STATUS`` with bit 4 set clears it at the edge that answers the write, and a write with bit 4 clear leaves it as it is, so bits 0 and 4 are cleared independently. A write to ``STATUS`` is always answered with status 0, so a clear and a refusal never meet at one edge, and a refusal at the next edge sets the bit again. The bit is kept through a core reset.

``write_refused`` has no reset of its own. It is cleared at every ``ring_clk`` edge at which the ring logic is in reset, like the other ring registers, so its value is defined only after the first ring reset. In functional operation this means:

* A refused write at the edge that samples ``ring_rst_n`` low sets the bit, and the next edge clears it.
* The bit is 0 after E3 of the reset. A refused write at E4 or later sets it at the edge that answers the write. The ring reset empties the queue, so the earliest refusal is a write of ``CNT_LOAD_LO`` or ``CNT_LOAD_HI`` at E5 behind a ``CNT_LOAD`` taken at E4, and a read answered at E6 then returns 1.
* ``ring_clk`` must run during the reset, as the minimum length already requires.

In test mode the ring logic is in reset at every edge at which ``ring_rst_n`` is low, so the bit is 0 after such an edge. The logic handles its inputs from E1 on, so the earliest refusal is a write of ``CNT_LOAD_LO`` or ``CNT_LOAD_HI`` at E2 behind a ``CNT_LOAD`` taken at E1.

After a core reset the bit needs no special case. Writes taken while the ring node sees the core in reset wait in the queue, so the queue can be full at the first edge at which ``core_in_reset`` reads 0 again, and a write there that the core must see is refused and sets the bit.

The ring node and a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is in reset from the ``clk`` edge that samples ``rst_n`` low until E3 of that reset (in test mode, while ``rst_n`` is low), and its logic takes the reset at the edges that Clocks and resets gives. The ring node samples this state through two ``ring_clk`` flops, so ``STATUS.core_in_reset`` shows the state at the second ``ring_clk`` edge before the edge that answers the read. A change that meets a ``ring_clk`` edge may be seen at that edge or one edge later.

The ring node acts on a core reset at the first edge where ``core_in_reset`` would read 1, if its own logic is out of reset then. At that edge it clears every stream enable in its registers, empties the write queue, the write taken at that edge included, sets ``STATUS.core_reset_seen`` and queues every stream register to be sent with its enable clear. These stream registers, and those sent after a ring reset, take no place in the queue of 8 and go before it. So a ``CNT_LOAD`` or ``CONTROL`` write taken up to that edge is lost, and a load that had already reached the core is undone by the reset. Writes taken after that edge wait while the core is in reset and are sent after the stream registers, so a stream register write keeps its enable and a ``CNT_LOAD`` is taken by the core. A ``CNT_SELECT`` whose snapshot has not arrived by that edge is sent again after the stream registers, so the snapshot then holds the counter as the reset left it, with ``CORE_STATUS`` of after the reset.

In functional operation, a core reset that is still in progress at E2 of a ring reset is acted on at E4 of the ring reset, when the ring logic handles its inputs again. After both resets together, ``core_reset_seen`` therefore reads 1 when E3 of the core reset comes after E2 of the ring reset, and 0 when it comes before, until software clears it.

When two requests meet
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - credit update and pick of the same type at one edge
     - the pick is judged on the old limit; the update counts from the edge after it is applied
   * - ``fc_init`` applied at the edge of a pick
     - the pick's cost is counted in the new consumed count, even where it passes the new limit
   * - ``STREAM_CFG`` write while the stream has an open group
     - applied at the edge at which the group closes
   * - disable and a later ``STREAM_CFG`` write of the stream, both behind an open group
     - the disable at the edge at which the group closes, the later write at the next edge
   * - stream disabled while its TLPs are queued
     - a TLP that reaches the head of its queue while the core holds the stream disabled is discarded there, after an open group closes; TLPs still queued at the next enable leave under its settings
   * - ``fc_init`` sampled while a group of its type is open
     - a TLP of the group picked at the next edge closes the group and counts in the new consumed count; otherwise the group's next TLP is judged on the new credit, and the group closes at its last picked TLP if that TLP's first beat issues before the next TLP is picked
   * - ``CNT_SELECT`` snapshot during an advance
     - the order is free: the snapshot holds the value before or after the advance
   * - ``CNT_LOAD`` of an enabled stream
     - ignored
   * - enable written while a load is pending
     - the load and the enable arrive in the order written
   * - ``tl_`` TLP of a stream that is being enabled
     - judged on the enable that the core holds when the first beat transfers
   * - core reset during a ring transfer
     - the transfer is dropped and every stream register is sent again after the reset, so a counter that was being loaded reads 1
   * - write taken while the ring node sees the core in reset
     - sent after the stream registers once the core is out of reset
   * - ``CNT_SELECT`` pending when the ring node sees a core reset
     - sent again after the reset, so the snapshot holds the counter after the reset
   * - ring reset during a ring transfer
     - the core keeps the last complete transfer, so a counter that was being loaded holds its earlier value or the whole load, and a snapshot on its way is lost
   * - posted TLP and the release of a waiting request at one pick
     - the request may leave at the next pick
   * - write refused with status 3 and ``STATUS.write_refused`` already set
     - the bit stays set
   * - read answered with status 3
     - ``write_refused`` unchanged
   * - ``STATUS`` write with bit 4 set at the edge after a refused write
     - the bit is set at the first edge and clear after the second
   * - refused write at the edge that samples ``ring_rst_n`` low
     - answered with status 3; the bit is set and cleared at the next edge
   * - ``CNT_LOAD`` at E4 of a ring reset and ``CNT_LOAD_LO`` at E5
     - the second write is answered with status 3 and sets the bit, which a read answered at E6 returns
   * - core reset while ``write_refused`` is set
     - the bit stays set
   * - write refused at the edge where the ring node acts on a core reset
     - answered with status 3 and sets the bit; the queue is emptied at that edge as well

Releases
--------

Release 1.1 adds one stream setting, ``tee``, and changes nothing else at the ports. You set it in bit 9 of ``STREAM_CFG[s]``, where it reads back as written and returns to 0 with the ring reset. It travels to the core with the other fields of the register and, like K, takes effect at the stream's next group boundary. Every IDE TLP of stream s then carries the core's active ``tee`` of the stream in bit 21 (T) of its prefix, so all TLPs of one group carry the same T. A core reset clears the active copy together with the enable, and the stream register that the ring node sends again after the reset carries the ``tee`` bit held in the ring node.

Release 1.2 changes nothing at the ports or in the registers. Release 1.3 adds ``STATUS.write_refused`` (see Refused writes), and changes nothing else. Release 2.0 is the function of 1.3 with ``clk`` at 1.2 GHz (833 ps). Its ``ID`` reads version 8'h04, and nothing else differs at the ports or in the registers, cycle for cycle. Release 2.1 is the function of 1.3 at 1.1 GHz, laid out again for lower power. Its ``ID`` reads version 8'h05, and nothing else differs, cycle for cycle. Release 3.0 is the function of 2.1 in a rectangular outline for a second top, with mends that releases 1.0 to 2.1 lack: a disable that waits behind an open group with a later write of its stream, a group whose M bit is decided at the pick while its next TLP waits for the framer, so that an ``fc_init`` can meet it, a consumed count that passes its limit, and ``tl_ready`` at the first edge at which the core logic is in reset. This page describes the mended behaviour, and the table gives the earlier one. Its ``ID`` reads version 8'h06, and nothing else differs at the ports or in the registers. The pin positions are new (IDETX integration notes, section Release 3.0).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - releases 1.1 and 1.2
     - release 1.3
     - release 2.0
     - release 2.1
     - release 3.0
   * - ``clk``
     - 909 ps
     - 909 ps
     - 909 ps
     - 833 ps
     - 909 ps
     - 909 ps
   * - ``ID`` bits 7:0 (version)
     - 8'h01
     - 8'h02
     - 8'h03
     - 8'h04
     - 8'h05
     - 8'h06
   * - ``STREAM_CFG[s]`` bit 9
     - reads 0, ignores writes
     - ``tee``, read/write
     - ``tee``, read/write
     - ``tee``, read/write
     - ``tee``, read/write
     - ``tee``, read/write
   * - prefix bit 21 (T)
     - 0
     - the stream's active ``tee``
     - the stream's active ``tee``
     - the stream's active ``tee``
     - the stream's active ``tee``
     - the stream's active ``tee``
   * - ``STATUS`` bit 4
     - reads 0, ignores writes
     - reads 0, ignores writes
     - ``write_refused``, sticky, W1C
     - ``write_refused``, sticky, W1C
     - ``write_refused``, sticky, W1C
     - ``write_refused``, sticky, W1C
   * - disable and a later write of the stream, both behind an open group
     - the later write replaces the disable, so the counters go on under the new settings
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - the disable for one edge, then the later write
   * - group whose next TLP the framer cannot take at the next edge
     - stays open and waits for the framer, so an ``fc_init`` applied meanwhile can leave it waiting for credit with every other queue held
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - stays open; the M bit of its last picked TLP is decided at the edge that issues that TLP's first beat, and is set there if the next TLP has not been picked
   * - credit check
     - cost at most (limit - consumed) mod 2^W, so a consumed count past the limit after an ``fc_init`` wraps and the type's TLPs leave without credit
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - (limit - consumed) mod 2^W below 2^(W-1) and at least the cost
   * - ``tl_ready`` at the first edge at which the core logic is in reset
     - high for that edge (the edge after the one that samples ``rst_n`` low, or in test mode that edge itself)
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - low
