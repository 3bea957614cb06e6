Release 1.3 at 833 ps
=====================

The routed layout of release 1.3 (DEF MD5 f4f38d8b97016b75c344b5e858f1d677) was timed at 833 ps without a new layout, to find what the 1.2 GHz grade must change. ``make grade-timing``, as committed with this record, read the 1.3 DEF with sign-off's SS parasitics of that layout and the grade's constraints of each mode, and reported the worst path to each of the 3,000 worst endpoints of each path group in one OpenROAD session a mode (2.7 minutes at four threads). The hold checks do not depend on the period and were not timed again.

Some lines of ``build/grade_timing/grade_timing.txt``::

   func: 4396 endpoints reported (the worst of each path group), 10 failing, worst -11.8 ps, total -33.5 ps
    worst ps   < 0  < near  start -> end
       -11.8     4      44  u_framer.data_beat[*] -> u_framer.align_fold[*]
        -4.1     4       4  u_classify.g_queue[*].g_head_reg[*].stored_length[*] -> u_arbiter.g_stream[*].u_active_gate.u_icg
        -2.6     1       4  u_framer.data_fold_shift[*] -> u_framer.align_fold[*]
        -0.9     1       3  tl_hdr[*] -> u_classify.tl_ready[*]
         3.7     0       2  u_classify.hdr_fetched[*][*] -> u_classify.g_queue[*].g_wait.head_wait_reg[*]
         4.5     0      24  u_framer.crc_state[*] -> u_framer.egress[*]
         8.2     0       4  u_arbiter.head_cost[*][*] -> u_arbiter.data_available[*][*]
         8.5     0       5  u_arbiter.fc_data_q[*] -> u_arbiter.data_available[*][*]
   shift: 6165 endpoints reported (the worst of each path group), 0 failing, worst 189.0 ps, total 0.0 ps

The layout was repaired at 909 ps, so every path loses 76 ps, and 1.3's worst setup, +64.2 ps, becomes -11.8 ps. Four groups fail, and the PCRC fold holds 48 of the 110 endpoints under 30 ps. The plan (section Release 2.0, the 1.2 GHz grade) takes each group in turn: the fold in eight parts and the configuration registers on the free clock in the RTL, and the port path, the fetch row, the PCRC insertion and the credit loop by the repair of a new layout at 833 ps, with SLVT first.

A first placement of the grade's flow on the 1.3 RTL, with the grade's constraints, had -32.2 ps and -78.1 ps in total at SS with ideal clocks, 25 of its 40 worst endpoints in ``align_fold``, and +17.3 ps after the clock tree and its repair.
