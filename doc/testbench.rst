Testbench
=========

The testbench ``idetx_tb`` drives every port of ``idetx`` and judges what comes out against a reference model written from the interface specification. The module in ``tb/idetx_tb.sv`` holds the clocks, the drivers and the monitors. The runs and the timed tasks they share are methods of the class ``test_steps``, which is declared inside the module and drives its signals directly. The package in ``tb/idetx_tb_pkg.sv`` holds the reference model of the core, the scoreboard and a model of the ring node's registers. Each run is chosen by a plusarg and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Drivers change the inputs at the falling edge of their clock, and the monitors judge at the falling edge what the rising edge before it produced. Every TLP carries a serial number in header DW 2, so each TLP that leaves on ``cph_`` is matched to the TLP that entered. The bench reads ``NUM_STREAMS`` from the ``ID`` register, so the same bench serves any stream count.

Running it
----------

You run one test in the four-state simulator with ``make sim TEST=NAME``, and a random run with ``make sim TEST=random SEED=N``. The command lines are in ``tools/sim.mk``, and ``make sim`` fails unless the run prints ``BENCH PASS``. These commands and ``make bench`` run the release 1.0 bench, and Release 1.1 below says how you run the other. ``make bench`` runs sign-off's design and bench checks, which build the bench in Verilator and run all twelve runs. ``make function-checks`` adds the mutant and coverage checks, as every landing does.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, one of the names below (release 1.1 also takes ``tee`` and a comma list)
   * - ``+seed=N``
     - seed of the traffic and of the ``ring_clk`` phase (default 1)
   * - ``+period_ns=P``
     - ``clk`` period (default 0.909); ``ring_clk`` always runs at 5 ns
   * - ``+debug``
     - one line for every TLP that leaves, with its M bit and counter

Sign-off builds the release 1.0 bench in about 25 s at ``make -j 4`` (6 s to verilate and 17 s to compile the C++). Keep every new timed task in ``test_steps``. Verilator copies the body of a module-level task into each of its callers, and with the runs at module level the same build took 26 s to verilate and about 9 minutes to compile.

In the release 1.0 ``make bench`` on commit 6dd3ccf a run took between 0.25 and 5.2 s in the sign-off build, and all twelve took 8.2 s. The longest is ``test=reset_sweep`` with 271,746 ``clk`` cycles. Every run has a watchdog of 400,000 ``clk`` cycles, counted from time zero, so in release 1.1 the runs latency and ordering share one. Both resets are held at time zero, and no output is judged before the reset has acted, so a run may start from any state.

What the scoreboard checks
--------------------------

These checks are active in every run:

* A ``tl_ready`` bit never falls without a transfer of its sub-stream, stays high inside a TLP, and is low from the fourth edge after ``rst_n`` is sampled low until E3.
* A ``tl_ready`` bit is high after every edge at which its sub-stream has room for a TLP of maximum size and also had room at the edge before, with room counted as the interface page gives it under Queue room. The scoreboard takes room at the transfers on ``tl_`` and frees it only at the bounds on ``cph_``: the last beat of the TLP itself, or for a discard at the head the last beat of a later TLP that must follow it. It counts no room in the cycle in which a core reset starts.
* Every TLP that leaves has the egress format of the interface, with its prefix, header, payload, PCRC and MAC slot, ``cph_last_dw``, zeros after the last DW, ``cph_mac``, ``cph_mac_dw``, ``cph_stream`` and ``cph_substream``, and a sideband that is constant over the TLP.
* The ``cph_`` outputs hold while ``cph_ready`` or ``cph_valid`` is low, and ``cph_valid`` never falls without a transfer.
* Order within each sub-stream, the posted-order rule with RO honoured on completions only, and the discards of disabled, out-of-range and exhausted streams, at ingress or at the head.
* Each TLP fits a limit in force while it waited, modulo the width that the scale gives, unless the field is infinite, and nothing of a type leaves before its ``fc_init``. Updates from the edge that samples ``rst_n`` low until E3 are ignored.
* Nothing leaves inside an open group, a group never exceeds its level, every group is closed once its queue is empty, and a group never closes early while the next TLP of its stream is known to be present with infinite credit.
* Each group carries the counter value that the model expects, which covers the advance, the restart at 1 on an enable, a loaded value used once, and exhaustion at the top value.
* Every ring packet that leaves is forwarded or answered as the interface says, with its status, data and register value. Outside test mode, the edge that samples ``ring_rst_n`` low forwards or answers its packet as usual, and ``ring_out_valid`` is low from the next edge until E3.
* The bench notes at every ``ring_clk`` edge whether the core logic was in reset. ``STATUS.core_in_reset`` and the status 1 of snapshot reads must show that level two edges before the answer. The stream enables, the write queue, a pending snapshot and ``STATUS.core_reset_seen`` must change as the interface says at the edge where the ring node takes a core reset, also after both resets together. A ring edge that meets a change of the core reset within 50 ps may see either level.
* With ``test_mode`` high, ``tl_ready``, ``cph_valid`` and ``ring_out_valid`` are low from the edge that samples their reset low, and E1 is the first edge that is judged as out of reset.
* A ``CORE_STATUS`` bit must be set when a discard is known to have happened before the snapshot was asked for, and may be set only when a discard may have happened since the last core reset or ``CONTROL`` write.

Where the interface leaves the exact cycle of an event open, the scoreboard accepts every outcome the interface allows. A stream whose settings are on their way may use the old or the new settings for a new group, and TLPs of a stream that is being disabled may leave or be discarded. The release 1.1 bench narrows the first rule once ``STATUS.busy`` reads clear (see Release 1.1).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 14

   * - run
     - what it drives and checks beyond the scoreboard
     - review cases
   * - ``test=workload``
     - Backlogged traffic on four streams and all sub-streams, with one stream of one-beat posted TLPs at level 8 and every group kept to its level. It prints ``FIGURE window_cycles``, ``FIGURE egress_beats`` and ``FIGURE macs`` for a window of 3,000 cycles and fails on a group closed early. The posted queue runs full, and the run prints how often each ``tl_ready`` bit was judged with room.
     - R4, R5
   * - ``test=latency``
     - TLPs of every kind and of several lengths, each sent into an idle block with credit. It prints ``FIGURE empty_queue_latency_cycles`` and fails above 12 edges.
     - R14
   * - ``test=ordering``
     - RO on requests and completions while a posted write waits for credit, random mixes with posted credit withheld and returned, and a wait of at most 90 edges for requests and completions behind continuous posted traffic. Model cases C2, C3, C4, C6 and C7.
     - R3, S3
   * - ``test=credits``
     - ``fc_init`` of each type in turn, requests and completions starved while 320 posted writes pass and then released with posted traffic idle, zero limits in ``fc_init``, the consumed counts wrapped at every scale for each type, and limits above the narrowest widths. Model cases C1, C5, C8 and C9.
     - R2, R6
   * - ``test=backpressure``
     - Non-posted credit withheld until the header queue is full of requests, and again until the payload rows are full, with two-beat requests paused between their beats while their bit is high. Posted and completion TLPs must keep entering and leaving, the non-posted bit must not rise while nothing can leave, and the scoreboard must judge it with room after the requests leave. Then the cipher takes 10 to 90% of the beats while the transaction layer pauses inside TLPs. The run prints, for each bit, the edges judged with room and how many of them came right after room returned.
     - R1, S1
   * - ``test=aggregation``
     - Every stream with different levels on each sub-stream, PCRC on and off, in two passes, with the levels of four streams changed while their groups are queued. Closing TLPs are sized so that the MAC slot starts at every DW from 0 to 13 and also spills into one more beat. Last, each sub-stream in turn gets a finite data limit and a finite header limit, at header scale 3 for posted, 2 for non-posted and 1 for completion TLPs. 24 one-beat TLPs of one stream at level 8 are queued while the type has no header credit, and then 124 header credits are given, which they never use up. They must leave as three groups of eight with M on every eighth TLP only. Eight more TLPs given three credits must close their group at exactly the third, and the five left must close only at the last.
     - R5
   * - ``test=ring``
     - Reads of every register, writes to read-only registers, unknown addresses and stream registers from ``NUM_STREAMS`` on, forwarded packets, 12 writes on consecutive edges against the queue of 8, load values refused behind a queued load, snapshots and their status 3, a snapshot taken while the counter crosses bit 32, loads near the top value, exhaustion on every stream, a load of an enabled stream, a load and an enable in both orders, ``CONTROL``, and discards at ingress and at the head without credit. Last, every counter of every stream is loaded with a value 1 to 3 below the top value and held through 2,000 cycles of non-IDE TLPs, snapshots and new ``CNT_LOAD_LO`` and ``CNT_LOAD_HI`` values before its stream is enabled. Each counter must read its load after the enable, its groups must carry the loaded value up to the top value, and one more TLP must be discarded as exhausted, so that ``CORE_STATUS`` shows both bits of every stream.
     - S2, S4
   * - ``test=core_reset``
     - A 32-cycle core reset in mid-traffic with a TLP offered through it and credit updates inside it and at E2 and E3. Nothing may leave before the ``fc_init`` of its type, ``STATUS.busy`` must show the stream registers being sent again, every enable reads 0 and ``core_reset_seen`` reads 1. Counters restart at 1 on the next enable. TLPs queued behind withheld credit must not leave after a reset, also with a reset inside TLPs and cipher stalls. Counter reads answer status 1 in the middle of a long reset.
     - R7, R8
   * - ``test=ring_reset``
     - Three 8-cycle ring resets in mid-traffic with a request on every ring edge around each, one of them with writes queued. TLPs must keep leaving during the reset, ``STATUS.busy`` must show the reset values being sent, every register reads 0, and the core discards IDE TLPs once the reset values have arrived. Then ``test_mode`` is raised with ``scan_en`` low. The registers and the traffic must carry on, a ring reset must answer a read of ``ID`` at its E1, and a core reset must take the ``fc_init`` updates sent at E1, E2 and E3 and the TLP held through it by E8. After ``test_mode`` falls, nothing may reset, and a read at E1 of the next ring reset must not be answered.
     - R7
   * - ``test=reset_sweep``
     - Both resets at their minimum length, up to 30 cycles apart, from four random states of traffic, credit and cipher. Then a ``STREAM_CFG`` write, a ``CNT_LOAD`` and a ``CNT_SELECT`` are each crossed by the resets at every cycle of their transfer, as the reset sweep below describes. Last, the core reset follows the ring reset by 0 to 32 cycles, and the counters of stream 1 must start from their last loads on the next enable.
     - R7, R8
   * - ``test=random +seed=1`` and ``+seed=2``
     - 24,000 cycles of random events under random traffic on every stream: settings changed under traffic, credit starved and returned, counters driven to exhaustion, core and ring resets, register accesses, requests held without credit, new credit scales, and sticky-bit checks.
     -

The cases R9 to R13 of the design review are covered by the flow and its checks, not by the testbench. The table lists the runs of release 1.0. Release 1.1 runs ``test=latency`` and ``test=ordering`` in one simulation and adds ``test=tee``.

Reset sweep
-----------

Each case of ``test=reset_sweep`` writes one register on a ring edge of its own and places the resets at a fixed offset from that edge, one offset a case. The bench first measures how many ``ring_clk`` cycles a stream register write keeps ``STATUS.busy`` set (9 with seed 1). The core reset is then swept over six ``clk`` cycles for each of those ring cycles and six more, the ring reset over each ring cycle and two more, and both resets together start within one ring cycle of each other. Every reset has its minimum length. ``STATUS`` is read on every free ring edge until the ring node has seen the whole core reset, and in the snapshot cases ``CNT_LO`` too, so their status and ``core_in_reset`` are judged throughout.

The ``STREAM_CFG`` cases run while stream 0 carries traffic. Every TLP must carry the old or the new settings whole, and the register must read as the interface says. A write that the ring node takes after it has seen the core reset must reach the core with its enable, and the stream must work again after the next write.

The counter cases run with every stream disabled and use the three counters of stream 1 in turn. Before each case the bench discards an IDE TLP of stream 1, so that its ``dropped`` bit is set. After each case a new load and a new snapshot must read whole, with the ``CORE_STATUS`` that the model expects.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 8 42

   * - write
     - reset
     - offsets
     - cases
     - outcome that must follow
   * - ``STREAM_CFG``
     - core
     - -40 to 60 ``clk`` cycles
     - 101
     - the new settings, with the enable clear unless the write came after the ring node took the reset (31 cases)
   * - ``STREAM_CFG``
     - ring
     - 1 to 12 ``ring_clk`` edges
     - 12
     - the old or the new settings whole, then the reset values
   * - ``CNT_LOAD``
     - core
     - -40 to 60 ``clk`` cycles
     - 101
     - the counter reads 1, or the load when written after the ring node took the reset (68 and 33 cases)
   * - ``CNT_LOAD``
     - ring
     - 0 to 11 ``ring_clk`` edges
     - 12
     - the earlier value or the whole load (2 and 10 cases)
   * - ``CNT_LOAD``
     - both
     - 0 to 60 ``clk`` cycles
     - 61
     - the counter reads 1
   * - ``CNT_SELECT``
     - core
     - 0 to 60 ``clk`` cycles
     - 61
     - the loaded value with the ``dropped`` bit, or 1 with ``CORE_STATUS`` 0 when the snapshot was taken again (33 and 28 cases)
   * - ``CNT_SELECT``
     - ring
     - 0 to 11 ``ring_clk`` edges
     - 12
     - the snapshot and ``CORE_STATUS`` read 0
   * - ``CNT_SELECT``
     - both
     - 0 to 60 ``clk`` cycles
     - 61
     - the snapshot and ``CORE_STATUS`` read 0
   * - none
     - both
     - core 0 to 32 ``clk`` cycles after the ring
     - 33
     - ``core_reset_seen`` as E3 of the core reset falls before or after E2 of the ring reset (21 and 12 cases)

A core offset counts ``clk`` cycles from the ``ring_clk`` edge before the one that takes the write, and a negative offset asserts the core reset first and sends the write that many cycles later. Both resets together start at a core offset, with the ring reset from the next ``ring_clk`` edge. A ring offset counts edges from the one that takes the write to the one that samples ``ring_rst_n`` low, so at 0 one edge does both. The counts of outcomes are those of the release 1.0 ``make bench`` on commit 6dd3ccf.

Protocol model cases
--------------------

The counterexample cases of the protocol models are directed cases at the end of two runs. In release 1.1 the cases of ``test=ordering`` run in the second part of ``test=latency,ordering``. The bench sweeps the spacing of the colliding events as each case asks.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is judged
   * - C1
     - ``test=credits``
     - one IDE read waits without header credit while 300 one-beat writes leave, then leaves on one credit
   * - C2
     - ``test=ordering``
     - a completion with RO is passed by at most 16 writes that arrived after it was queued
   * - C3
     - ``test=ordering``
     - a read with RO to the address of a write held for credit stays behind it
   * - C4
     - ``test=ordering``
     - the writes that leave after a disable, swept over 11 offsets, are whole groups from the start of the queue
   * - C5
     - ``test=credits``
     - after a core reset, 8 queued one-beat writes leave on 8 consecutive cycles as one group
   * - C6
     - ``test=ordering``
     - a completion 1 to 4 cycles behind a write leaves within 12 cycles of its ingress
   * - C7
     - ``test=ordering``
     - posted credit returned 0 to 3 cycles after a completion with RO passed a held write, with no hang
   * - C8
     - ``test=credits``
     - after an ``fc_init`` of one header credit, at most one more write leaves than arrived before it
   * - C9
     - ``test=credits``
     - two ``fc_init`` updates on consecutive cycles: the first write closes its group, the second waits

Release 1.1
-----------

Release 1.1 adds the stream setting ``tee`` in bit 9 of ``STREAM_CFG``. The core copies it into its active settings at the stream's next group boundary and places it in bit 21 (T) of every IDE prefix, and ``ID`` reports version 8'h02. The release 1.0 bench in ``tb/`` is frozen, because it remains the bench of a product. The release 1.1 bench is the same bench with the patch ``eco/tee/bench.patch``, which ``make eco-sources`` applies with the RTL patch to copies in ``build/eco/tee/src``.

Changes to the model and the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The model builds the expected prefix with T from the stream's settings at the group boundary, so T is judged on every IDE TLP of every run, like the other prefix fields. Every run ends with a line that counts the IDE TLPs that left with T clear and with T set.
* The ring model keeps bit 9 of ``STREAM_CFG`` (the register reads back bits 9:0 and 23:16) and expects version 8'h02 in every ``ID`` read.
* After a stream register write, the bench notes the ``clk`` edge at which it reads ``STATUS.busy`` clear, since the core holds the new settings by then. A group whose first TLP arrived after that edge must carry the new settings whole, T included. The settings before the write, which the model also keeps for every TLP queued before the write settled, are accepted only for TLPs that arrived up to that edge. An open group keeps its settings, as before.
* The shared set-ups set ``tee`` on some streams, so that most runs send TLPs with T set. The common stream settings set it on streams 2 and 3, ``test=workload`` on streams 1 and 2, ``test=aggregation`` on half the streams of each pass and on streams 2 and 3 when the levels change under traffic, and the ``STREAM_CFG`` cases of ``test=reset_sweep`` in setting B and in half of the settings C.
* In ``test=random`` the ``tee`` bit of every setting is the parity of its Stream ID. The random draws, and with them the traffic, are therefore those of release 1.0.
* One ``+test`` plusarg may name several runs separated by commas, which run in turn in one simulation. The simulation ends with one verdict, after the model has resolved every queue, and its watchdog counts from time zero.

The run test=tee
~~~~~~~~~~~~~~~~

The run keeps infinite credit and runs its cases in the order of the table. It fails at the end unless it has seen both values of T.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - case
     - what it drives
     - what must follow
   * - registers
     - A read of ``ID``, then three writes to every ``STREAM_CFG``, each sent to the core: all ones without the enable, ``tee`` alone, and all ones without the enable and ``tee``.
     - Version 8'h02, and the reads 32'h00FF_03FE, 32'h0000_0200 and 32'h00FF_01FE.
   * - side by side
     - Every stream enabled with mixed levels, PCRC and K, and ``tee`` set on the odd streams. Random traffic on every stream (80% IDE) for 3,000 cycles with the cipher taking 70% of the beats. Then every stream's ``tee`` is inverted under traffic for 2,000 more cycles before the queues drain.
     - TLPs with T clear and with T set both leave in the first part. The scoreboard judges T of every TLP under the rule above.
   * - open group
     - Run twice, on the posted sub-stream of stream 1 with ``tee`` clear and on the completion sub-stream of stream 2 with ``tee`` set, at level 8. With the cipher stalled, six non-IDE TLPs fill the framer and seven IDE TLPs are queued behind them, all present before the first of them is picked. The cipher takes the fillers and one beat of the first IDE TLP and stalls again. The inverted ``tee`` is then written, read back once ``STATUS.busy`` is clear, and nine more IDE TLPs are queued before the cipher resumes.
     - The first IDE TLP started to leave before the write. The seven and the first of the nine leave as one group of eight with the old T and M on the eighth only. The other eight leave as one group with the new T and M on the last.
   * - ring reset
     - Streams 0 and 1 with ``tee`` set and stream 2 with it clear, under traffic with the cipher taking 90% of the beats. An 8-cycle ring reset, after which stream 0 is written again with ``tee`` set. Later stream 1 is written with ``tee`` clear and stream 2 with it set.
     - TLPs with T set leave during the reset, because the core keeps its settings. ``STREAM_CFG[0]`` reads the new write and ``STREAM_CFG[1]`` reads 0. TLPs with T set leave again after the recovery.
   * - core reset
     - Stream 0 with ``tee`` set and streams 1 and 2 with it clear, under traffic. A 32-cycle core reset, with a posted write of stream 1 offered 12 cycles into it and held through it. Once ``STATUS.core_in_reset`` reads 1, ``STREAM_CFG[1]`` is written with the enable and ``tee`` set. Streams 0 and 2 are enabled again later with ``tee`` inverted.
     - The held TLP is taken from E4 on. The write reaches the core after the stream registers that the ring node sends again and keeps its enable. ``STREAM_CFG[0]`` reads the enable clear and ``tee`` still set, ``STREAM_CFG[1]`` reads the write, and ``STREAM_CFG[2]`` reads the enable and ``tee`` clear.

The run test=latency,ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off accepts at most twelve runs, so the release 1.1 bench runs ``test=latency`` and then ``test=ordering`` in one simulation, with the plusarg ``+test=latency,ordering``. The ordering cases start from the state that the latency cases leave, without a reset in between, and set their own stream settings and credit as before. The run prints ``FIGURE empty_queue_latency_cycles`` as ``test=latency`` did, and a failure in either part fails the run.

Running the release 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run one test of the release 1.1 bench in the four-state simulator with ``SIM_DESIGN`` set to the release's design file. ``make sim`` then makes the patched copies first and writes its log to ``build/sim/tee``.

.. code-block:: sh

   make sim SIM_DESIGN=eco/tee/design.json TEST=tee
   make sim SIM_DESIGN=eco/tee/design.json TEST=latency,ordering
   make sim SIM_DESIGN=eco/tee/design.json TEST=random SEED=2

Sign-off's design and bench checks of release 1.1 read the patched copies and the register file view, which they do not build. Make both first:

.. code-block:: sh

   make eco-sources macro-views
   signoff run signoff/idetx_tee.toml --only lock,design,bench

On commit 0e7f5a1 this sign-off run passed all twelve runs, and its bench check took 36 s with the build. The same command on ``signoff/idetx.toml``, which ``make bench`` runs, took 39 s just after it. The table gives each run's wall time from the simulator's report and its count of IDE TLPs by T. Every run that both benches share ended at the same simulated time, with the same counts of TLPs sent, checked and discarded, as in release 1.0, and ``test=reset_sweep`` gave the same counts of outcomes as the table under Reset sweep.

.. list-table::
   :header-rows: 1

   * - run
     - wall time (s)
     - T clear
     - T set
   * - ``test=workload``
     - 0.41
     - 1,870
     - 1,020
   * - ``test=latency,ordering``
     - 0.65
     - 1,720
     - 146
   * - ``test=credits``
     - 1.69
     - 309
     - 29
   * - ``test=backpressure``
     - 0.32
     - 334
     - 343
   * - ``test=aggregation``
     - 0.12
     - 507
     - 262
   * - ``test=ring``
     - 0.48
     - 221
     - 0
   * - ``test=core_reset``
     - 0.46
     - 478
     - 332
   * - ``test=ring_reset``
     - 0.54
     - 659
     - 485
   * - ``test=reset_sweep``
     - 4.98
     - 5,080
     - 6,041
   * - ``test=random +seed=1``
     - 0.68
     - 1,267
     - 977
   * - ``test=random +seed=2``
     - 0.85
     - 460
     - 653
   * - ``test=tee``
     - 0.43
     - 1,176
     - 1,571

In the four-state simulator, ``make sim SIM_DESIGN=eco/tee/design.json TEST=tee`` passed with 1,090 IDE TLPs with T clear and 1,596 with T set, and ``make sim SIM_DESIGN=eco/tee/design.json TEST=latency,ordering`` passed with an empty-queue latency of 10 cycles. ``make sim TEST=workload`` passed with and without the release 1.1 setting and gave the same figures in both (3,002 beats in a window of 3,002 cycles, and 639 MACs).

Assumptions
-----------

The interface does not bound the time a write takes to reach the core. The bench assumes it takes more than one ``ring_clk`` cycle, so that 12 writes on consecutive edges find the queue full, a load value written behind a queued load is refused, and a counter read on the edge after ``CNT_SELECT`` answers status 3. It also assumes that ``STATUS.busy`` is set within 10 ``ring_clk`` cycles after a reset ends.

Not checked
-----------

* The edges at which the block frees room, which no port shows. The scoreboard frees room at the later transfer on ``cph_``, and the last row of a TLP is read at least five edges before its last beat leaves, so a bit that rises up to five edges late after such a read is not seen.
* That a bit is high only when the next TLP will fit. An overflow would show only as wrong data at the egress.
* The room rule at the non-posted and completion limits in ``test=workload``, where only the posted queue fills. Those limits are reached in ``test=backpressure``.
* Room held by a TLP discarded at the head with no later TLP of its sub-stream, or by a TLP of a stream whose settings are on their way. The scoreboard counts it as held, which is safe but judges fewer edges.
* Scan shift. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not judged because it is a chain output on the netlist. ``test_mode`` is 0 outside the test mode case of ``test=ring_reset``.
* Closes of a group where the next TLP may not yet be present, or while the stream's settings are on their way. Under finite credit, closes are judged only in the directed cases at the end of ``test=aggregation``.
* The exact pick edge around an ``fc_init``. C8 leaves unjudged the writes that arrived in the few edges before it.
* Whether an ``fc_init`` under stalled picks holds an open group. Both outcomes are accepted.
* The status of ``CNT_SELECT`` or ``CNT_LOAD`` naming a bad counter while the queue is full (2 and 3 are both accepted).
* ``CONTROL`` writes and stream register writes crossed by both resets together, and loads and snapshots of an enabled stream crossed by a reset. The sweeps cross one write at a time, with ``test_mode`` low.
* Transaction-layer traffic that breaks the interface rules.
* The ``at_top`` flag of a counter after a core reset. The flag is read only for picks of an enabled stream, and every stream leaves the reset disabled. The next enable sets it to ``loaded`` and ``at_top``, where the reset has cleared ``loaded``, and a load sets it from the loaded value, so no port shows what the reset left in it.
* The data flag that the classifier keeps for the beats after the first. A TLP without data is one beat, so every later beat belongs to a TLP with data and the flag is always 1 where it is used. No legal traffic shows a fault in it.
* Runs of the RTL from an all-ones state. The RTL's assertions are active from the first edge, and the framer's FIFO assertion fails at time 0, before the reset has acted. Sign-off starts the netlists, which carry no assertions, from all ones and from three random states.

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The reset value of the core's active ``tee``. A mutant that resets it to 1 passes every run, because every stream leaves a core reset disabled and the ring node sends ``STREAM_CFG`` again, with its ``tee`` bit, before the stream can send. No port shows what the reset left in the core's copy.
* The open group case of ``test=tee`` relies on the framer holding few TLPs (a pick queue of two in this RTL). If a later RTL holds more, the case fails with a message instead of passing without testing an open group.
* ``test=ring`` never sends a TLP with T set (T was clear on all 221 of its IDE TLPs in the sign-off run above).

Release 1.3
-----------

Release 1.3 adds ``STATUS.write_refused`` and reports version 8'h03 in ``ID``. Its bench is the release 1.1 bench with ``eco/refused/bench.patch``, which ``make refused-sources`` applies after the 1.1 patches to copies in ``build/eco/refused/src``. You run one test with ``make sim SIM_DESIGN=eco/refused/design.json TEST=NAME``, and ``make bench-refused`` runs sign-off's design and bench checks on it. The patch was written from the interface specification without the RTL patch.

Changes to the model
~~~~~~~~~~~~~~~~~~~~

* The ring model expects version 8'h03 and judges bit 4 of every ``STATUS`` read: set by each write answered with status 3, cleared by a ``STATUS`` write with bit 4 set and by the ring reset, and kept through a core reset.
* The ring model takes the write queue as empty after a ring reset, as the specification says, where it had left the count unknown.
* The ring step can hold requests until a chosen edge (E4 of a ring reset, E1 in test mode, the first edges at which ``core_in_reset`` can read 0 again, or the edge at which the ring node acts on a core reset), and the run checks that each case landed on its edge.

The run test=refused
~~~~~~~~~~~~~~~~~~~~

``design.json`` runs it with ``tee`` as ``+test=tee,refused``, because sign-off takes at most twelve runs. Its cases:

* ``ID`` reads version 8'h03.
* The queue of 8 filled on an idle node, then writes that alternate with ``STATUS`` reads; the read after the first refusal reads 1.
* ``CNT_LOAD_LO`` and then ``CNT_LOAD_HI`` at the edge after a ``CNT_LOAD``: status 3, the bit set at the next read, the register and the loaded counter unchanged.
* Counter reads answered with status 3, writes answered with status 2 and 0, packets of other nodes and answers of this node passing by, each with the bit clear and with it set, leave it unchanged.
* Under TLP traffic with other ring writes in flight: 14 queued writes, at least one refused, and both load value writes refused behind a load that waits behind two writes.
* A core reset of 32 cycles under traffic keeps bits 4 and 0 set. A ``STATUS`` write of 0 changes neither, and a write of every bit but bit 4 clears only bit 0.
* During a long core reset 8 writes are accepted. With the queue full, a refusal followed by a clear at the next edge leaves the bit clear, and a clear followed by a refusal leaves it set. The writes at the first two edges after ``core_in_reset`` falls are refused.
* A second core reset while the queue is still full: the write at the edge where the ring node acts is refused, and the next write is accepted.
* A ring reset under traffic with the bit set and three writes in flight: a ``STATUS`` read at E4 reads 0. Then ``CNT_LOAD`` at E4 and ``CNT_LOAD_LO`` at E5, refused, and the read at E6 reads 1.
* A refusal at the edge that samples ``ring_rst_n`` low answers status 3, and the bit reads 0 at E4.
* In test mode the bit reads 0 at E1, and ``CNT_LOAD`` at E1 with ``CNT_LOAD_HI`` at E2 gives a refusal that the read at E3 shows.

The run takes about 2 s in the four-state simulator and 0.2 s in Verilator. It failed on 12 of 13 wrong ring nodes made for the purpose: the bit not set by a load value refusal, by a queue refusal or while the core is in reset, set by a status 3 read or a status 2 write or one edge late, cleared by a core reset, by any ``STATUS`` write or on bit 0, kept through a ring reset, not set at the edge where a core reset acts, and version 8'h02.

Not checked in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A refusal that takes priority over the ring reset's clear passes every run. No write can be refused at the edges at which the ring logic is in reset, and the set at the edge that samples ``ring_rst_n`` low is cleared at the next edge, which answers nothing.
* The random runs never refuse a write, so they read the bit only while it is clear.
* Queue refusals under normal traffic are not tied to an edge, since the specification does not say how fast the queue drains. Those cases ask for at least one refusal, and the exact edges come from queues filled during a core reset or from a waiting load.
* A write answered with status 1 is not tested, since only counter reads get status 1.

Release 2.0 sources
-------------------

Release 2.0 is the release 1.3 function at a 1.2 GHz grade, with ``clk`` at 833 ps, on a layout of its own. Its sources are those of 1.3 with two more patches, which ``make fast-sources`` applies after the 1.1 and 1.3 patches to copies of ``rtl/`` and ``tb/`` in ``build/fast/src``. The copies are made again only when the content of a source or a patch changes, and a patch that does not apply stops the build.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``fast/rtl.patch``
     - ``RING_VERSION``, the version that ``ID`` reads, from 8'h03 to 8'h04
   * - ``fast/bench.patch``
     - the version that the ring model expects, from 8'h03 to 8'h04, and nothing else
   * - ``fast/design.json``
     - the design description of 2.0, naming the copies, with ``clk`` at 0.833 ns and the grade's constraints

The bench of 2.0 is therefore the 1.3 bench with its runs unchanged. Changes that the grade needs to meet its clock go into ``fast/rtl.patch`` as further hunks, and ``fast/bench.patch`` must keep to the version alone, so that the 1.3 bench judges the changed RTL. The grade's RTL is proved equal to the 1.3 RTL, the version aside, by ``make equivalence-fast-rtl`` (Tools, section Equivalence).

You run one test of the 2.0 bench with ``make sim SIM_DESIGN=fast/design.json TEST=NAME``, which makes the copies first and runs at 0.833 ns unless you give ``PERIOD_NS``. ``make bench-fast`` runs sign-off's lock, design and bench checks with ``signoff/idetx_fast.toml``, and sign-off adds ``+period_ns=0.833`` to every run. On commit c70d91c the bench and the mutant and coverage checks gave these results.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, twelve runs at 833 ps
     - all pass, 35 s with the build
   * - throughput window
     - 3,002 beats and 639 MACs in 3,002 cycles
   * - empty-queue latency
     - 10 cycles
   * - coverage
     - 1,199 of 1,199 lines and 499 of 499 branches
   * - mutants
     - 30 of 30 caught, and 19 of 20 in control logic

The surviving control mutant is the one of release 1.0, the data flag of later beats (``u_classify.packet_has_data`` stuck at 1), which no legal traffic reaches (see Not checked).

Release 3.0
-----------

Release 3.0 mends the functions of the core that the interface specification lists for it (IDETX interface, section Releases) and reports version 8'h06 in ``ID``. Its bench is the release 1.3 bench with ``rectangle/bench.patch``, which ``make rectangle-sources`` applies after the 1.1 and 1.3 patches to copies in ``build/rectangle/src``. You run one test with ``make sim SIM_RELEASE=rectangle TEST=NAME``, and ``make bench-rectangle`` runs sign-off's design and bench checks on it.

The bench judges the mended functions by these rules:

* A stream setting written while a group of the stream is open is applied at the edge at which the group closes. When a disable and a later write of the stream both wait, the disable is applied at that edge and the later write at the next, so the disable is in force for exactly one edge. An IDE TLP of the stream picked there is discarded without credit and sets the stream's ``dropped`` bit. The enable that follows sets the counters to 1, and a ``CNT_LOAD`` between the two is ignored, because the core's active setting is still enabled when it arrives. No run reaches this case (see Not checked in release 3.0).
* A group closes at a TLP that nothing else closes when the group's next TLP has not been picked by the edge at which the framer issues that TLP's first beat (IDETX interface, section Ordering, groups and arbitration). The framer has room for the next TLP by then, so a group whose next TLP was present, ready and covered by credit at the pick of its last TLP closes early only when an ``fc_init`` takes that credit away. A group start waits for nothing. The bench reads the framer rules so that no beat issues at an edge at which the egress is held (``cph_valid`` high and ``cph_ready`` low). Behind a held egress the framer then holds at most three picked TLPs that have not issued their last beat.
* An ``fc_init`` takes effect for picks two edges after the edge that samples it. A TLP picked at the edge in between is judged on the credit before it and counts in the new consumed count, also where its cost passes the new limit. A field gives credit only while (limit - consumed) mod 2^W is below 2^(W-1) and at least the cost, so a count past the limit holds the type until an update covers the count and the next cost.
* In functional operation the core logic takes its reset at every ``clk`` edge from the one after the edge that samples ``rst_n`` low (S) through E3. ``tl_ready`` is low after S, stays low at E4 and is high after E4, so the first beat can transfer at E5. In test mode the logic takes its reset at every edge at which ``rst_n`` is low, ``tl_ready`` is low while ``rst_n`` is low and at E1, and it is high after E1. No beat transfers at an edge at which the logic is in reset.

Changes to the model and the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``tl_ready`` rule of the release 1.0 scoreboard, low from the fourth edge after ``rst_n`` is sampled low until E3, is replaced by the rule above in both modes. A monitor at the rising edge of ``clk`` judges the value that each edge samples, because in test mode ``rst_n`` gates the bits directly and the falling-edge checks see them only after the edge. With the queues empty after a reset, every bit must be high after E4, or after E1 in test mode.
* A new group under an enabled setting written directly after a disable must carry the restart value, also when both writes met an open group. The model used to accept the old count as well. A disable of an enabled stream also ends a pending load, so the restart value is then 1.
* The credit check takes the rule above. The model keeps the credit of each type that was in force before its last ``fc_init``. A TLP that arrived by the sampling edge, and whose pick may lie up to the next edge by the model's lower bound on pick edges, is judged on that credit, but only ahead of the first TLP that needs the new credit. Of the TLPs whose last beat leaves after the sampling edge, at most 25 can be such picks: the 24 picked TLPs that the block may hold there and the one picked at the next edge. The last of them may be that pick, so the model keeps the new consumed counts with and without it until a later TLP fits only one. Such a TLP is not held to the full-group rule. A directed case may lower the 25.
* The full-group check of ``test=workload``, ``test=aggregation`` and ``test=whole_groups`` fails every group that closes early at a TLP whose next TLP was certainly present, ready and covered by infinite credit at its pick, unless the TLP may have been picked on the credit before an ``fc_init``. A TLP counts as present from the third edge after its first beat entered. The pick edge cannot be seen, so the model bounds it from below. A TLP is picked at the earliest at the edge after its first beat entered, one edge after the TLP before it, after the TLP 24 places earlier has left, and once the TLP three places earlier has issued its last beat. Beats issue one an edge from the edge after the pick, and each TLP issues as many beats as it has at the egress. The bound counts every TLP that leaves, IDE or not.
* A TLP that a later TLP of its sub-stream passed at the egress was certainly discarded, so it now sets a bit that ``CORE_STATUS`` must show.
* Each TLP keeps the prefix and the counter it left with, for the runs to judge.

The new runs
~~~~~~~~~~~~

Sign-off takes at most twelve runs, so ``rectangle/design.json`` runs the seven after ``tee`` and ``refused`` as ``+test=tee,refused,group_restart,group_credit,reset_ready,init_group,init_wrap,wait_rows,whole_groups``. The list ends at 52.9 us in the four-state simulator, about 58,200 ``clk`` cycles of the watchdog's 400,000. Each run starts with both resets at their minimum length and an ``fc_init`` of each type with zero limits.

How many requests the block may pick behind a stalled cipher depends on the edge at which the egress is first held, which the specification leaves to the pipeline. ``test=group_credit`` and ``test=init_group`` note that edge at the ports. Every TLP whose beats could all issue before it, at one beat an edge from the edge after its first beat entered, may be picked, and three more that the framer holds. The runs tell the model that only these requests and the messages ahead of them may use the credit before the ``fc_init``. A request that may be picked during the hold may close its group because the next one was not yet present, and every other group must be whole.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - what it drives
     - what must follow
   * - ``test=group_restart``
     - First, twice, two ``STREAM_CFG[0]`` writes with new Stream IDs on consecutive ring edges while 96 one-beat IDE messages of stream 0 leave at level 1. Then each stream that ``ID`` reports in turn, both passes from both resets, because every stream has its own copy of the settings logic. Stream s is set to level 8 on every sub-stream with K 0 and Stream ID 8'h07 + 16s. With no posted header credit, 12 one-beat IDE messages of stream s, one non-IDE message and 8 more IDE messages are queued, and 8 header credits are given. ``STREAM_CFG[s]`` is then written with the enable clear, and once ``STATUS.busy`` reads clear, with the enable, K 1 and Stream ID 8'h15 + 16s. The second pass loads 64'h0000_0005_0000_0100 into the stream's posted counter between the two. Last, 9 more header credits and one IDE completion of stream s.
     - The run prints how far apart the two writes take effect at the egress. IDE messages 1 to 8 leave as one group with the old Stream ID in the prefix (32'h93000007 on stream 0), M on the 8th and counter 1. Messages 9 to 12, at the head of the queue while the stream is disabled, are discarded without credit, and ``CORE_STATUS`` bit s is set. The last 8 leave as one group with K and the new Stream ID (32'h93400015 on stream 0), M on the 8th and counter 1, or the loaded value in the second pass, and the completion leaves with counter 1. The posted counter of stream s then reads 2, or the loaded value plus 1.
   * - ``test=group_credit``
     - Stream 0 at non-posted level 8 and level 1 elsewhere. With the cipher stalled, 6 one-beat messages and then 6 IDE DMWr requests of 16 DW (four data credits and two egress beats each) on consecutive edges. 100 cycles later an ``fc_init`` of non-posted with header limit 10, data limit 1 and both scales 0. 50 cycles later a non-IDE MWr of 8 DW, and 20 cycles after that the cipher resumes. After 400 cycles the data credit of the rest is returned. A second pass sends the ``fc_init`` with data limit 0.
     - On data limit 1 no request leaves in 400 cycles but those that could be picked during the hold (four on this input), and the last of them closes its group. The MWr leaves. Once credit returns, the rest leave as one group. With data limit 0 all six leave, and only a request that could be picked during the hold may close a group before the sixth.
   * - ``test=reset_ready``
     - A one-beat posted message offered at every edge with the cipher taking every beat, through a core reset of 32 cycles and on past it, first in functional operation and then in test mode (``test_mode`` high, ``scan_en`` low).
     - The scoreboard's rule at every edge of the reset. The last beat before the reset enters at the edge before S, and the first after it at E5, or at E2 in test mode.
   * - ``test=init_group``
     - Stream 0 at non-posted level 8 and level 1 elsewhere, set while ``STATUS.busy`` reads 0. With the cipher stalled, 7 one-beat messages and then 6 one-beat IDE MRd of stream 0 on consecutive edges. 100 cycles later an ``fc_init`` of non-posted with header limit 1, data limit 0 and both scales 0, with no update, and 50 cycles later the cipher resumes. The second pass sends header limit 2. The third sends 6 IDE DMWr of 16 DW and header limit 10 with data limit 1. After 300 cycles the credit of the rest is returned. Last, 7 messages, and once the egress is held, 128 IDE MRd that take every header entry of the non-posted queue.
     - Past the requests that could be picked during the hold (four MRd or three DMWr on this input), exactly what the new limits cover from zero consumed leaves: 1 MRd, 2 MRd and no DMWr. The others stay for 300 cycles. Once credit returns they leave in order with counters from 1. A group closes at the last request that the new limits covered and at the sixth, and otherwise only at a request that could be picked during the hold. In the last pass the 128 MRd leave in groups of eight, except where one of the three that could be picked during the hold closes a group. The run prints whether ``tl_ready[1]`` rose during the hold, which shows a pick.
   * - ``test=init_wrap``
     - Six rounds, each from both resets, with the cipher taking every beat. 60 non-IDE MWr of 16 DW (four data credits and two egress beats each) on consecutive edges, so the block picks one every other edge. An ``fc_init`` of posted with header limit 100, data limit 2 and both scales 0 is sampled 30 to 35 edges after the first MWr entered, one offset a round. 300 cycles later an update to data limit 4, and 100 cycles later one that covers the rest.
     - Only the MWr picked before the ``fc_init`` took effect leave before the first update. The update to 4 lets exactly one more leave when no pick counted in the new consumed count, and none when the MWr picked at the edge after the sampling edge did, since the count of 4 then leaves no credit for the next. From one round to the next, the MWr that left before the updates increase by exactly the picks at that edge that the update found, because the rounds start alike. The rest then leave.
   * - ``test=wait_rows``
     - Every type is held at its header limit by one non-IDE TLP that takes the only credit of an ``fc_init`` at header scale 3. Three one-beat MRd and three Cpl without RO are queued without credit. Four rounds then each send one-beat messages up to a posted row, of which all but the last leave first, and 64 MRd and 64 Cpl behind it, give that row one credit, and then give credit to all but the last three of each queue, which the next round holds. The rows are 1, 67, 126 and 60. Two more rounds start from empty queues. Each queues a row and six TLPs of one queue, then the next row and six TLPs of the other, and gives the two queues credit. In the first round completions wait for row 61 and requests for row 62. In the second, requests wait for row 65 and completions for row 66, behind three of each queue that wait for nothing and leave first. After 50 cycles the rows get one credit each in turn, 50 cycles apart.
     - No request or completion leaves before its row. Once an update releases n TLPs, all of them leave within 2 + 12 + n edges of the edge that sampled it (two edges before it acts, the latency bound for the first, then one beat a cycle), or the run fails.
   * - ``test=whole_groups``
     - Stream 0 at level 8 with PCRC off and the cipher taking every beat, each case from both resets. First 24 IDE MWr of 59 DW at a 4DW header (four egress beats, and a fifth for the MAC slot) enter back to back with ``cph_ready`` low, which rises 100 cycles after the last. Then 64 such writes offered back to back, and 64 of 49 to 59 DW. Then 120 one-beat IDE messages, queued while the posted type has no header credit and released by an ``fc_init`` with zero limits, with ``cph_ready`` high in 75% of the cycles. Last the cases worked by hand: four writes of 4, 16, 4 and 4 DW released in the same way, one write of 16 DW alone on streams at levels 2, 4 and 8, and seven one-beat writes of stream 0 with a closing write that takes DW 0 to 13 (10 DW at a 3DW header, then 9 DW at a 4DW header), followed by eight one-beat writes of stream 1.
     - Behind the stall only the writes that could be picked during the hold (five on this input) may close a group early, and the groups after them are whole. Each write leaves in four beats, or five with M, and all of them in no more cycles than beats plus MACs. The fed writes are judged by the full-group check, and the run prints their groups, MACs and cycles. The 120 messages leave as 15 groups of eight. The four writes leave as one group with M on the fourth and counter 1. Each write alone leaves in two beats with M and counter 1, within 12 edges of its entry. The closing write leaves in two beats with M, its MAC slot in the second, and the eight writes of stream 1 leave as one group with M on the eighth alone and counter 1.

Results of the first three mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs were made on commit c98c629, before the interface change of 4d665db, with the mended RTL and with the RTL before the mends (``rectangle/rtl.patch`` of 6b96c10's parent, which changes the version alone), in the four-state simulator with ``make sim SIM_RELEASE=rectangle TEST=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - RTL before the mends
     - mended RTL
   * - ``test=group_restart``
     - BENCH FAIL: the 9th to 12th leave with prefix 32'h93400015 and counter 2 ("cph_counter 0000000000000002, expected 0000000000000001 in the first group after a disable"), and the counter reads 3
     - BENCH PASS: the 9th discarded in both passes, the other three with counter 1
   * - ``test=group_credit``
     - BENCH FAIL: request 3 and the MWr stay queued behind the open group ("left 0, M 0, expected to close the group open at the fc_init"); with data limit 0 request 3 leaves without M
     - BENCH PASS: request 3 with M, none of requests 4 to 6 on data limit 1, the MWr leaves
   * - ``test=reset_ready``
     - BENCH FAIL: "tl_ready 111 with a beat offered at edge 833, S+1 of the core reset", and in test mode at S itself
     - BENCH PASS: first beat again at E5 and at E2

On the RTL before the mends, ``make bench-rectangle`` failed 7 of its 12 runs. These are the runs with a core reset after their start, and each failed first on the ``tl_ready`` rule. The list stopped at the error limit in ``test=group_credit``. Each new run was also run against the mended RTL with one mend taken out by hand. ``test=group_restart`` failed only without the restart of the settings, ``test=group_credit`` only without the waiting ``fc_init``, and all three failed without the gated ``tl_ready``, because each starts with a core reset. A copy whose ``fc_init`` never took its data limit made the credit check fail on request 4 with the new consumed count at 0.

Sign-off's mutant check left one mutant of release 3.0 alive, ``pending_disable[s]`` stuck at 0 in the logic of ``u_arbiter.next_enable`` (``idetx_arbiter.sv`` line 663), drawn in the instance of stream 3. ``test=group_restart`` drove stream 0 alone, so the fault went unseen, and the run now takes both passes on every stream. The mutant was run by hand in the four-state simulator on copies of the mended RTL in which one stream ignores the waiting disable (``assign next_enable[s] = pending_enable_q & ~(pending_disable[s] & (s != 3));``, and the same with stream 0). In the release run of 17b680c sign-off's mutant check caught it with the new run, and 29 of 30 mutants and 19 of 20 in control logic were caught.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - RTL
     - bench of c98c629
     - bench with every stream
   * - mended
     - BENCH PASS
     - BENCH PASS: the 9th discarded in both passes on each of the 4 streams, the other three with counter 1
   * - stream 3 ignores the disable
     - BENCH PASS
     - BENCH FAIL on stream 3 in both passes: the 9th to 12th leave with prefix 32'h93400045 and counter 2 ("cph_counter 0000000000000002, expected 0000000000000001 in the first group after a disable"), and the counter reads 3. Streams 0 to 2 pass.
   * - stream 0 ignores the disable
     - BENCH FAIL on stream 0, 12 errors
     - BENCH FAIL on stream 0, the same 12 errors. Streams 1 to 3 pass.

The bench has no make setting for the stream count. A copy of the bench whose ``dut`` takes ``NUM_STREAMS`` 10, run by hand in the four-state simulator, read 10 streams from ``ID``. ``test=group_restart`` ran its passes on all 10 streams and passed in 22.6 us, and the whole list passed in 61 us.

With every stream in ``test=group_restart``, ``make bench-rectangle`` passed all 16 bench items, 46 s with the build, and the list ran 38,935 ``clk`` cycles in 1.1 to 1.7 s in Verilator. Every one of the twelve entries passed in the four-state simulator too, in under 4 s each.

Changes for the RTL of a43982f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface change of 4d665db (worded against the pick edge in c547a28) closes a group when the framer has no room for its next TLP. A group is then open only while its TLPs are picked on consecutive edges, for at most seven edges, and never behind a stalled cipher. The change also reads a limit that is 2^(W-1) or more ahead of the consumed count as no credit. Four runs relied on the earlier rules and were changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - change
   * - ``test=tee``
     - The open group case no longer stalls the cipher. The sub-stream of the stream is set to level 8, and 96 one-beat IDE TLPs (messages, or completions without data) are queued while the type has no header credit. Credit for all of them is then given, and ``tee`` is inverted while they are picked as twelve groups of eight. This is done four times on each of the two streams. M must be on every eighth TLP alone, and T must change once, at the first TLP of a group other than the first. The run prints where T changed.
   * - ``test=group_restart``
     - The state that it drove no longer exists, so it now runs as the table under The new runs gives.
   * - ``test=backpressure``
     - The non-posted credit that releases the held requests is header limit 1000 and data limit 10000. It was 4000 and 60000 after an ``fc_init`` at scale 3, which reads as no credit, so the run ended at the watchdog.
   * - ``test=latency,ordering``
     - The posted update that releases the write held in the RO case has data limit 400. It was 4000 after an ``fc_init`` at data scale 0, so the write and the TLPs behind it never left.

No other run sends a limit that far ahead. A copy of the model that printed every such limit printed none in the twelve entries and in ``test=random`` with seeds 3 to 12, run on the RTL of 7db9476, where every run goes to its end.

In ``test=group_restart`` the two writes on consecutive ring edges took effect 44 edges apart (8 ``ring_clk`` cycles) in every try, with seeds 1 to 9. Under the rule of a43982f a group was open for at most seven edges, so no run could then have a disable and a later write of a stream wait behind one open group. Groups are open across edges again since the interface change of ab6d8cf (see Not checked in release 3.0).

No port shows the edge at which a write reaches the core, so ``test=tee`` cannot tell whether a write met an open group. A probe of the arbiter's group state, added by hand to a scratch copy of the bench, found that 6 of the 8 ``tee`` writes with seed 1 arrived while a group of the stream was open before and after that edge. The other 2 arrived at the first or the last pick of a group, and waited until the group that started at that edge or the next had closed. With seeds 1 to 5 it was 31 of 40.

The runs were made in the four-state simulator with ``make sim SIM_RELEASE=rectangle TEST=NAME``, and by hand on copies with other RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - run
     - RTL of 7db9476
     - RTL of a43982f
   * - ``test=tee``
     - BENCH PASS
     - BENCH PASS: T changed at TLP 24 or 32 of 96 in each of the 8 tries
   * - ``test=group_restart``
     - BENCH PASS
     - BENCH PASS: writes 44 edges apart, 4 discards and the counters restarted on every stream in both passes
   * - ``test=backpressure``
     - BENCH PASS
     - BENCH PASS
   * - ``test=latency,ordering``
     - BENCH PASS
     - BENCH PASS

On the RTL of a43982f with the disable mend taken out (``assign next_enable[s] = pending_enable_q;``), ``test=group_restart`` passes, so no run catches that fault now. Sign-off's mutant check was not run, and it can be expected to leave ``pending_disable[s]`` stuck at 0 alive. On the RTL before the mends (6b96c10's parent) the run fails on the ``tl_ready`` rule alone, at each of its core resets.

Results of the close and credit mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of a43982f also keeps a consumed count past its limit from wrapping. ``test=init_wrap`` shows the mend, run in the four-state simulator with the present bench on that RTL and by hand on a copy of ``build/rectangle/src`` with the RTL before it (``rectangle/rtl.patch`` of 7db9476).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - RTL before a43982f
     - RTL of a43982f
   * - ``test=init_wrap``
     - BENCH FAIL at offsets 30, 32 and 34: all 60 MWr leave without an update because the data credit wraps, and the credit check fails each MWr that entered after the ``fc_init`` ("left without data credit (consumed 4)"). At 31, 33 and 35, 15, 16 and 17 MWr leave and then one more on data limit 4, as they must, and only the comparison with the round before fails.
     - BENCH PASS: a pick at the edge after the sampling edge at offsets 30, 32 and 34, with 15, 16 and 17 MWr before the updates and none on data limit 4. None at 31, 33 and 35, with 15, 16 and 17 MWr and then one more on data limit 4.

On the RTL before a43982f ``test=backpressure`` also fails the credit check on the requests that the wrapped count let leave.

The wait of each entry
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check on the 3.0 sources left one mutant alive, ``entry_row[1]`` stuck at 0 in ``entry_row == cleared_row`` (``idetx_classify.sv`` line 593), in the logic of ``u_classify.g_queue[2].g_wait.g_wait_entry[71].entry_wait``. Each non-posted and completion entry records the youngest posted row queued at its arrival, and its wait clears when that row leaves (IDETX units guide, section idetx_classify). An entry of the header array decides its own wait only while three older entries of its queue sit in the head registers. All twelve entries of the list passed with the fault.

``test=wait_rows`` (see The new runs) covers the compare of every entry of both queues. A compare wrong in bit b clears the wait at a row 2^b away from the recorded one, or at none. In each round only the recorded row leaves while the entries wait, so with such a fault the entry keeps its wait, and the run fails when it does not leave. The older messages leave before the entries arrive, because a row 2^b older would clear a faulty compare early, and with the entries held without credit that would not show. Over the two laps every entry records complementary rows, so each bit of its compare sees both values. The head rounds do the same for the three head registers of each queue, which have their own compare. A queue picked at the edge after its row leaves fetches its fourth entry at that edge, and the compare that applies the clear of the edge before is then judged as well. The second queue of a head round waits while the row before its own leaves, so it always gets an even row.

The coverage rests on two facts of the design that no port shows: the queues fill their entries and rows in turn from entry 0 after a core reset, and the head registers hold the three oldest entries. The expected outcomes come from the interface alone. The run takes 1,796 ``clk`` cycles after its resets, and 2,186 cycles with them at the end of the list.

The runs were made in the four-state simulator, with ``make sim SIM_RELEASE=rectangle TEST=wait_rows`` on the RTL of a43982f and by hand on copies of ``build/rectangle/src`` with one compare changed, such as ``(entry_row & ((q == 2 && e == 71) ? 7'h7D : 7'h7F)) == cleared_row`` for the mutant.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - RTL
     - ``test=wait_rows``
   * - a43982f
     - BENCH PASS, the 128 TLPs of each round within 134 edges of their update (bound 141), the six behind each row of the head rounds within 14 (bound 20)
   * - RTL before a43982f (``rectangle/rtl.patch`` of 7db9476)
     - BENCH PASS
   * - completion entry 71, bit 1 stuck at 0 (the mutant)
     - BENCH FAIL in the round of row 67: "TLP 211 CPL stream 0 len 0 3DW behind posted row 67 had not left by edge 1432, 141 edges after the update that released it with 127 more", and 61 completions never left
   * - completion entry 71, bit 1 stuck at 1
     - BENCH FAIL in the round of row 60, at the completion of entry 71
   * - non-posted entry 37, bit 0 stuck at 0
     - BENCH FAIL in the round of row 1
   * - non-posted entry 0, bit 6 stuck at 1
     - BENCH FAIL in the round of row 60
   * - non-posted head register 2, bit 0 stuck at 0
     - BENCH FAIL in the second head round, behind row 65
   * - completion head register 0, bit 6 stuck at 1
     - BENCH FAIL in the first head round, behind row 61

A copy that takes the fault from plusargs then ran single-bit faults, bits 0 to 6 stuck at 0 and at 1, on both sides of the entry and head compares and on the row side of the two compares that correct the wait of an entry as it is fetched.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - compare
     - faults
     - BENCH FAIL
     - BENCH PASS
   * - ``entry_row == cleared_row``, 128 entries of each queue
     - 7,168
     - 7,168
     - 0
   * - ``wait_row[k] == posted_head_row``, 3 head registers of each queue
     - 168
     - 168
     - 0
   * - ``fetch_wait_row == cleared_row``, the row side, each queue
     - 28
     - 28
     - 0
   * - ``fetch_wait_row == posted_head_row``, the row side, each queue
     - 28
     - 0
     - 28

With ``test=wait_rows`` the last entry of the list fails on the mutant, and the other eleven entries pass on it.

Results of whole groups
~~~~~~~~~~~~~~~~~~~~~~~

The interface change of ab6d8cf decides the M bit of a group's last picked TLP at the edge that issues its first beat, and 8f4fbab brings the RTL to it. ``test=whole_groups`` takes the place of ``test=room_close`` at the end of the list and takes about 5,900 ``clk`` cycles there. The runs were made in the four-state simulator, with ``make sim SIM_RELEASE=rectangle TEST=NAME`` on the RTL of 8f4fbab and by hand on copies of ``build/rectangle/src`` with the RTL of a43982f and of 7db9476.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - run
     - RTL
     - outcome
   * - ``test=whole_groups``
     - 8f4fbab
     - BENCH PASS. Behind the stall, groups 1, 2, 3, 4-11, 12-19 and 20-24, 6 MACs and 102 beats in 102 cycles. Fed writes of 59 DW in 15 MACs, 271 beats in 271 cycles, and of 49 to 59 DW in 22 MACs, 266 beats in 266 cycles. 15 MACs for the 120 messages, 120 beats in 147 cycles. The four writes as one group, M/counter 0/1 0/1 0/1 1/1.
   * - ``test=whole_groups``
     - 7db9476
     - BENCH PASS, with the same groups and figures
   * - ``test=whole_groups``
     - a43982f
     - BENCH FAIL. Behind the stall, groups 1, 2, 3-4, 5-6 and so on in twos, 13 MACs and 109 beats in 109 cycles ("TLP 5 ... left 1, M 1, counter 0000000000000004, expected M 0"). Run with no error limit: fed writes of 59 DW in 34 MACs and 290 cycles, 18 groups of two judged short by the full-group check. Fed writes of 49 to 59 DW in 36 MACs, none judged. 23 MACs for the 120 messages. The four writes as M/counter 0/1 0/1 1/1 1/2. The write alone and the MAC beat cases pass.
   * - ``test=group_credit``, ``test=init_group``
     - 8f4fbab
     - BENCH PASS: 2 requests on data limit 1, then the other four as one group. 2, 3 and 1 requests on the new limits, and the 128 MRd in 16 groups of eight, with ``tl_ready[1]`` rising during the hold.
   * - ``test=group_credit``, ``test=init_group``
     - 7db9476
     - BENCH PASS: 3 requests on data limit 1, and 3, 4 and 2 on the new limits, within the bounds of 4, 4, 4 and 3 for picks during the hold
   * - ``test=group_credit``, ``test=init_group``
     - a43982f
     - BENCH FAIL: the requests of 16 DW leave in groups of two ("TLP 7 NP IDE stream 0 len 16 4DW in the pass with data limit 1: left 1, M 1, ... expected M 0", groups 1-2 3-4 5-6)
   * - ``test=aggregation``
     - a43982f
     - BENCH FAIL on groups closed short after a multi-beat TLP ("TLP 13 CPL IDE stream 0 len 0 4DW closed its group at 2 of 4 TLPs while TLP 14 ... was queued"). It passes on 8f4fbab and 7db9476.
   * - ``test=workload``
     - all three
     - BENCH PASS, 3,002 beats and 639 MACs in a window of 3,002 cycles

``test=group_credit`` and ``test=init_group`` failed on the RTL of 7db9476 only while the bench let no group start behind a held egress. With the bound above they pass there, and the last entry stops on that RTL in ``test=init_wrap`` and on a43982f in ``test=group_credit``. On the RTL of 8f4fbab every one of the twelve entries passed with ``make sim``, ``test=random`` also with seed 2, and ``make bench-rectangle`` passed its lock and design checks and all 16 bench items in 57 s, the last entry ending at 54.1 us in Verilator.

Not checked in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``test=group_credit``, ``test=init_group`` and the stall case of ``test=whole_groups`` bound the picks during a held egress by the beats that could issue before it and the three TLPs of the framer. The specification gives no pick edge outside an idle block and no depth of the pipeline after the framer, so the bench cannot tell which requests were picked during the hold, and it accepts a close for want of the next TLP at any of them. Behind the stall the specification therefore does not fix how many writes leave alone. The groups from the first write after the bound (the sixth) are checked exactly, and on this RTL writes 1, 2 and 3 left alone.
* The bench reads the framer rules so that no beat, the first included, issues at an edge at which the egress is held, and takes the egress as held only with ``cph_valid`` high and ``cph_ready`` low. The interface is open on both points. Were first beats to issue during a hold, one-beat TLPs could fill the pipeline and the bounds above would not hold.
* On this RTL the 9th IDE message of ``test=group_restart`` was picked at the edge with the disable in force and discarded in both passes on every stream. The outcome in which it is sent with the new group is accepted but was not seen.
* Elsewhere the model does not know the pick edge around an ``fc_init``. A TLP queued before it that fits the old credit is judged on it within the 25, and the new consumed count is accepted with and without the last of these. The second write of C9 is therefore judged by the case alone, and the MWr of ``test=init_wrap`` by the run's own counts.
* The full-group check judges a close only where its lower bound on the pick shows the next TLP present, and only with infinite credit. With the cipher taking every beat, the fed writes of ``test=whole_groups`` build a backlog of a few beats, so on the RTL of a43982f it judged 18 closes of the writes of 59 DW and none of those of 49 to 59 DW. A block that closes short while the backlog is small passes that case.
* A disable and a later write of a stream that both wait behind one open group. A probe of the arbiter, added by hand to a scratch copy of the RTL of 8f4fbab, printed every edge at which the active setting took a waiting disable with a later enable behind it. It printed none in the twelve entries, so no run reaches the case and the disable mend of the arbiter is untested.
* Whether the ``tee`` writes of ``test=tee`` met an open group. No port shows the edge at which a write reaches the core.
* The model asks for the restart only from the setting written directly after a disable. A longer chain behind an open group, such as a disable and two enables, is not run.
* In test mode the bench's own bookkeeping takes a beat offered at S as transferred and lost, since it samples ``tl_ready`` before it drives ``rst_n`` low. The rising-edge monitor judges the value that the block samples.
* Faults of an entry's wait outside its compare. ``test=wait_rows`` holds the array entries without credit until their row has left, so a wait that is never set or that clears while its row heads the posted queue does not show. A copy with the wait of completion entry 100 never set, and one with non-posted entry 5 clearing without a posted pick, both passed. Catching them takes each entry at the head of its queue with credit while its own row stays queued, one posted row an entry.
* The compare that applies a posted pick at the same edge as a fetch (``fetch_wait_row == posted_head_row``). No run fetches at the edge of a posted pick, and the 28 faults of its row side passed.
* The bound of ``test=wait_rows`` reads the latency bound, given for a TLP that enters an idle block, as applying from the edge at which an update acts to TLPs already queued.
