IDETX units and their connections
=================================

This page fixes the module boundaries inside ``idetx`` so that each unit can be written and tested on its own. Signal names are the port names. "Edge n" counts from the edge that loads a TLP's first beat into the ingress register (edge 0). Every port listed as "reg" comes straight from a flop of the unit that drives it. Queue index q is 0 posted, 1 non-posted, 2 completion. All units run on ``clk`` with the synchronous active-high reset ``reset`` (from ``idetx_reset_sync``) except where stated.

Top level
---------

``idetx`` instantiates: ``u_core_reset`` (``idetx_reset_sync`` on ``clk``), ``u_ring_reset`` (``idetx_reset_sync`` on ``ring_clk``), ``u_classify``, ``u_hdrq``, ``u_payload``, ``u_arbiter``, ``u_framer``, ``u_counters``, ``u_ring``. It holds no logic of its own beyond wiring and ``assign scan_out = '0``. Package ``idetx_pkg`` (rtl/idetx_pkg.sv) holds shared constants and types.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports and behaviour
   * - idetx_sram_2p
     - ``clk``, ``read_enable``, ``read_row[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_row[6:0]``, ``write_data[63:0]``. Instance ``u_ram`` of fakeregfile_128x64, both clocks on ``clk``, ``wmask_in`` tied high. ``read_data`` is valid after the edge that samples ``read_enable`` and holds until the next read. A read of the row written at the same edge returns X in the model; the design never does it.
   * - idetx_clock_gate
     - ``clk``, ``enable``, ``reset``, ``scan_en``, ``gated_clk``. Instance ``u_icg`` of ICGx1_ASAP7_75t_R with ENA = ``enable | reset``, SE = ``scan_en``.
   * - idetx_sync
     - parameter ``WIDTH``; ``clk``, ``reset``, ``async_in``, ``sync_out``; two flops ``stage_0`` and ``stage_1`` (both reset to 0). Used for single-bit levels only.
   * - idetx_reset_sync
     - ``clk``, ``async_reset_n``, ``test_mode``, ``reset`` (active high); three flops ``stage_0..2`` shifting 1s in after ``async_reset_n`` rises and set to 0 at the first edge it is low (sampled, not asynchronous). ``reset = test_mode ? ~async_reset_n : ~stage_2``.

The model of fakeregfile_128x64 (pins ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``, ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``) is rtl/models/fakeregfile_128x64.sv.

idetx_classify
--------------

Ingress register, classify register, queue manager, ``tl_ready``, per-entry metadata, the wait bits and the head prefetch.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``tl_*``
     - in
     - the transaction-layer inputs of the top; ``tl_ready[2:0]`` out (reg)
   * - ``stream_enable[NUM_STREAMS]``
     - in
     - active stream enables from ``u_arbiter`` (reg)
   * - ``hdr_write_enable[2:0]``
     - out
     - header write, one-hot by queue, driven from the classify register (sampled by the macro at edge 2)
   * - ``hdr_write_row[6:0]``
     - out
     - row
   * - ``hdr_write_data[127:0]``
     - out
     - header DW 0 to 3
   * - ``hdr_read_enable[2:0]``
     - out
     - header read by queue (combinational from the pick)
   * - ``hdr_read_row[3][6:0]``
     - out
     - row by queue
   * - ``hdr_read_data[3][127:0]``
     - in
     - row read, valid after the edge that sampled the read
   * - ``pay_write_enable``
     - out
     - payload write (sampled by the macros at edge 2 for a TLP's first beat)
   * - ``pay_write_bank``
     - out
     - 0 bank P, 1 bank NC
   * - ``pay_write_row[6:0]``
     - out
     - row
   * - ``pay_write_data[511:0]``
     - out
     - beat
   * - ``pay_written[3][7:0]``
     - out
     - reg; rows written to each queue's payload FIFO, modulo 256
   * - ``pay_read[3][7:0]``
     - in
     - reg from ``u_framer``; rows consumed from each queue's payload FIFO, modulo 256
   * - ``head_valid[3][3]``
     - out
     - reg; entry k of queue q is present (k = 0 is the head)
   * - ``head_stream[3][3][3:0]``
     - out
     - reg; stream index
   * - ``head_ide[3][3]``
     - out
     - reg
   * - ``head_length[3][3][7:0]``
     - out
     - reg; payload DW, 0 for a TLP without data
   * - ``head_four_dw[3][3]``
     - out
     - reg; 4-DW header
   * - ``head_ro[3][3]``
     - out
     - reg; Attr[1]
   * - ``head_wait[3][3]``
     - out
     - reg; waits for an older posted TLP (always 0 for q = 0)
   * - ``head_hdr[3][127:0]``
     - out
     - reg; header of entry 0 of each queue
   * - ``pop[2:0]``
     - in
     - combinational from ``u_arbiter``: entry 0 of queue q is picked (or discarded) at this edge
   * - ``drop_ingress``
     - out
     - reg pulse; a TLP was discarded at ingress
   * - ``drop_ingress_stream[3:0]``
     - out
     - its stream index

Rules the unit keeps:

* Ingress register loads ``tl_data``, ``tl_hdr`` and the sideband at every edge with no enable; a valid bit records the transfer.
* On ``pop[q]`` the entries of queue q shift down by one at that edge, and the next queued entry (if any, and not already in the head registers) is read from the header macro with ``hdr_read_enable`` in the same cycle, so that it arrives in entry 2 (or the lowest free entry) one edge later. With three entries and this read, the arbiter can pick one queue at every edge and always sees entries 0 and 1.
* A TLP written to an empty queue (or to a queue whose head registers have a free entry and whose macro holds no unread entry) is loaded into the head registers directly at edge 2, with the header taken from the classify register.
* Each non-posted and completion entry records the queue index of the youngest posted TLP queued at its arrival (including a posted TLP in the classify register or being written at the same edge) and a wait bit that is set when such a posted TLP exists. When ``pop[0]`` removes posted entry i, every non-posted and completion entry (head registers and the entries still in the macro) whose recorded index is i clears its wait bit at that edge. The wait bits of the entries in the head registers are outputs.
* ``tl_ready`` follows the rules of the interface page, with room counted from ``pay_written``, ``pay_read``, header occupancy and reservations.

idetx_hdrq and idetx_payload
----------------------------

``idetx_hdrq``: six ``idetx_sram_2p`` instances ``u_hdr_p_0/1``, ``u_hdr_np_0/1``, ``u_hdr_cpl_0/1`` (DW 0 and 1 in ``_0``, DW 2 and 3 in ``_1``), with the write and read ports of ``u_classify``.

``idetx_payload``: sixteen instances ``u_bank_p_i`` and ``u_bank_nc_i`` (i = 0..7, bits 64i+63:64i). Ports: the write port of ``u_classify``; ``read_enable``, ``read_bank``, ``read_row[6:0]`` from ``u_framer`` (sampled by the macros at edge 4 for a TLP's first beat); ``read_data[511:0]`` out, the bank selected by a flop that samples ``read_bank`` at the same edge, valid after that edge (combinational from the macros through the bank mux). Non-posted rows are 0 to 15 and completion rows 16 to 127 of bank NC.

idetx_arbiter
-------------

Credit registers, active stream configuration, the pick and the group state.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``fc_*``
     - in
     - the credit inputs of the top (first registered in this unit)
   * - head_* from ``u_classify``
     - in
     - as listed above
   * - ``pop[2:0]``
     - out
     - combinational; the pick of this cycle
   * - ``config_valid``
     - in
     - pulse from ``u_ring``: a ``STREAM_CFG`` value for stream ``config_stream[3:0]``, ``config_value[23:0]``
   * - ``stream_enable[NUM_STREAMS]``
     - out
     - reg; the active enables
   * - ``enable_rise[NUM_STREAMS]``
     - out
     - reg pulse; the active enable of a stream went from 0 to 1
   * - ``enable_fall[NUM_STREAMS]``
     - out
     - reg pulse; from 1 to 0
   * - ``counter_exhausted[NS*3]``
     - in
     - reg from ``u_counters``; index stream*3+sub-stream
   * - ``counter_at_top[NS*3]``
     - in
     - reg from ``u_counters``; the counter holds 64'hFFFF_FFFF_FFFF_FFFF
   * - ``framer_space[3:0]``
     - in
     - reg from ``u_framer``; picks the framer can still accept
   * - ``pick_valid``
     - out
     - reg; edge 3: a TLP was picked
   * - ``pick_drop``
     - out
     - reg; the pick is a discard: the framer consumes its payload rows and sends nothing
   * - ``pick_substream[1:0]``
     - out
     - reg
   * - ``pick_stream[3:0]``
     - out
     - reg; stream index
   * - ``pick_ide``
     - out
     - reg
   * - ``pick_hdr[127:0]``
     - out
     - reg
   * - ``pick_four_dw``
     - out
     - reg
   * - ``pick_length[7:0]``
     - out
     - reg; payload DW
   * - ``pick_close``
     - out
     - reg; M: the TLP closes its group (0 for a non-IDE TLP)
   * - ``pick_stream_id[7:0]``
     - out
     - reg; from the active configuration
   * - ``pick_key``
     - out
     - reg
   * - ``pick_pcrc``
     - out
     - reg; IDE, with data, and ``pcrc_enable``
   * - ``drop_pick``
     - out
     - reg pulse with ``drop_pick_stream[3:0]`` and ``drop_pick_exhausted`` (1 when the cause is an exhausted counter)

Rules the unit keeps:

* The pick, the credit check and the consumed-count update close in one cycle. Its fan-out to the framer's 512-bit muxes goes through the pick register and replicated copies inside the framer.
* A pick needs ``framer_space`` not zero, counting a pick made at the same edge.
* Each stream's pending configuration is loaded into its active configuration when the stream has no open group. ``enable_rise``/``enable_fall`` mark changes of the active enable.
* A group start of stream s, sub-stream ss is a discard when the stream is disabled, ``counter_exhausted`` is set, or ``counter_at_top`` is set while the pick register holds a closing pick of the same counter.

idetx_framer
------------

Payload read sequencing, prefix, alignment, PCRC, MAC slot and the egress skid buffer. Inputs: the pick register of ``u_arbiter``, ``read_data`` of ``u_payload``, ``pay_written`` of ``u_classify``, ``counter_value[63:0]`` of ``u_counters``, ``cph_ready``. Outputs: ``framer_space[3:0]`` (reg), ``read_enable``, ``read_bank``, ``read_row[6:0]`` to ``u_payload``, ``pay_read[3][7:0]`` (reg), ``counter_select_stream[3:0]`` and ``counter_select_sub[1:0]`` (to ``u_counters``, from the framer's copy of the pick, sampled at edge 4), and every ``cph_*`` output.

* The framer keeps one read row pointer for each payload FIFO (P rows 0 to 127, non-posted 0 to 15, completion 16 to 127, each circular) and consumes rows in order. Beat k of a TLP is read only when ``pay_written[q] - pay_read[q]`` (modulo 256) is not zero, so payload is cut through and the egress pauses when the transaction layer pauses inside a TLP.
* A discard consumes its rows without sending anything.
* ``cph_ready`` is first registered. The skid buffer holds what the pipeline has in flight when ``cph_ready`` falls.

idetx_counters
--------------

Invocation counters, sticky status, loads and snapshots.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``counter_select_stream/sub``
     - in
     - from ``u_framer``; ``counter_value[63:0]`` out, combinational from the counter registers
   * - ``advance``
     - in
     - from ``u_arbiter``'s pick register: ``pick_valid & pick_close & ~pick_drop``, with ``pick_stream``, ``pick_substream``; the counter advances at the next edge
   * - ``enable_rise``, ``enable_fall``
     - in
     - from ``u_arbiter``
   * - ``stream_enable``
     - in
     - from ``u_arbiter``
   * - ``counter_exhausted``, ``counter_at_top``
     - out
     - reg
   * - ``load_valid``
     - in
     - pulse from ``u_ring`` with ``load_stream``, ``load_sub``, ``load_value[63:0]``
   * - ``snapshot_valid``
     - in
     - pulse from ``u_ring`` with ``snapshot_stream``, ``snapshot_sub``
   * - ``snapshot_done``
     - out
     - reg pulse one edge later with ``snapshot_counter[63:0]`` and ``snapshot_status[31:0]`` (reg, held until the next snapshot)
   * - ``clear_status``
     - in
     - pulse from ``u_ring``
   * - drop events
     - in
     - ``drop_ingress``/``drop_ingress_stream`` from ``u_classify``, ``drop_pick``/``drop_pick_stream``/``drop_pick_exhausted`` from ``u_arbiter``

The counter bank, sticky bits and snapshot registers are behind ``idetx_clock_gate`` instances.

idetx_ring
----------

The ring node on ``ring_clk`` with reset ``ring_reset``, and its core-side half on ``clk`` with ``reset``. Ports: ``ring_in_*``, ``ring_out_*``; core side: ``config_valid``/``config_stream``/``config_value``, ``load_*``, ``snapshot_valid``/``snapshot_stream``/``snapshot_sub``, ``clear_status`` (all reg pulses on ``clk``), ``snapshot_done``, ``snapshot_counter``, ``snapshot_status`` in. Also ``core_reset`` in (the core's synchronized reset, crossed to ``ring_clk`` by an ``idetx_sync``).

The crossing is a four-phase request/acknowledge handshake. The ring side loads a held command register (operation, stream, sub-stream, 64-bit data), then raises ``request``; the core side synchronizes it with ``idetx_sync``, takes the held command in the cycle it first sees the request high, issues the pulse, and raises ``acknowledge`` once the command is done (for a snapshot, after ``snapshot_done``, with the response data held in core registers). The ring side synchronizes ``acknowledge``, takes the response, drops the request and waits for ``acknowledge`` to fall. The held command and response registers are not reset, so a reset of the other side never changes them under a capture. After its own reset the core side accepts a request only after it has seen the request low. When the ring side sees the core in reset, it drops its request, clears every stream enable, sets ``core_reset_seen``, and queues every stream register to be sent again.

Release 3.0
-----------

The 3.0 sources change these units (``rectangle/rtl.patch``):

* ``idetx_classify`` drives ``tl_ready`` from its ready flop ANDed with the inverted ``reset``, so the port is low at every edge at which the unit takes its reset. ``tl_ready`` is therefore no longer "reg".
* ``idetx_arbiter`` keeps a ``pending_disable`` bit a stream, set by a write that clears the enable and cleared when the active copy loads. When it is set under a pending enable, the active copy takes the enable clear for one edge and loads the pending copy at the next, so ``enable_fall`` and then ``enable_rise`` pulse.
* ``idetx_arbiter`` registers the credit updates in one set of input registers a type, with the flags that an ``fc_init`` field is infinite formed on the way in. Its credit fits and close decision admit a cost only while bit W-1 of the available count is clear.
* ``idetx_arbiter`` drives ``open_unpicked``, high while a group is open and its queue gets no pick at this edge. ``idetx_framer`` then sets the close bit of the last picked TLP (the pick register, or the only FIFO entry) when it issues that TLP's first beat, and drives ``last_first_issue`` at that edge. The arbiter closes the group there and pulses ``counter_advance`` with the stream and queue of the last pick, which ``idetx_counters`` takes in place of the pick register's. The framer's plan keeps the last slot and DW both without and with the MAC slot.
