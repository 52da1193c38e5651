top-17: LI held at its pins, and hold at the partition entry latches
====================================================================

Two trials on the partition views of bank-13's routed database (written by
``flow/spm_bank/views.tcl`` from ``routed.odb`` ahead of its ECO, in a build folder of their
own), to judge two placement and constraint changes before the top is built by ``make``.

LI held at the east edge
------------------------

In top-16 the local port followed XQ towards the middle of the spine, and ``local_req_valid``
was 61 ps short into the clock gate copies of LI's head registers after the tree. 5bfb794
held LI's skid registers beside their ``local_req`` pins through global placement (314
registers); a second trial also held the head registers 90 um in from the edge (624).

With the skid registers held, the top placed at +7.3 ps (SS, ideal clocks), but after the
tree and its repair it read -362.3 ps, all of it into the head gate copies, and global route
overflowed by 159 at the east edge, where the held registers sat under the pins::

    slow   setup WNS   -362.3 ps  TNS   -24800.5 ps
    -362.3      8  local_req_valid         u_local_port.u_in_head_gate.u_icg_copy37/ENA
    -120.6     14  u_local_port.req_op[1]$_DFF_P_/QN  u_local_port.u_in_skid_gate.u_icg_copy11/ENA
    Total         11594497       3419807           29.50%             9 /  8 / 159

The head gate itself sat at x = 278 um, west of the middle. The cause is in the enables: both
LI gates take ``req_ready`` from XQ's credit check on the head register's bank, so the head
registers, XQ's credit logic (which must stay at the middle, where the partitions' credits
arrive) and both sets of gate copies form one cycle, and holding one end at the pins
stretches it. The second trial (head registers held 90 um in) placed at +8.4 ps and was
stopped before the tree, because the same cycle still crosses about 240 um twice.

2efc09e takes the holding out again. The top keeps top-16's placement, and the -61 ps into
the gate copies is left to be judged on the routed top.

Hold at the partition entry latches
-----------------------------------

The first trial's tree stage left only the entry latches with hold misses after repair (SS
-174.9 ps, FF -126.5 ps, 7 latch positions in every partition). The latches hang on each
partition's clock pin net, a trunk and up to two wire buffers after the top's registers that
the scan port budgets count from::

    2926.4   clock network delay (propagated)    scan_in[42], launch at the phase's mean
    2963.5 v scan_entry_6_0/D (DLLx2_ASAP7_75t_R)
    3086.3   clock network delay (propagated)    scan_entry_6_0/CLK
    -147.6   slack (VIOLATED)

Repair left them because the same paths carry the functional mode's 200 ps budget, where a
latch's setup slack without borrowing was +40.3 ps (max time borrow 492.1 ps). The latches'
outputs reach only the partitions' scan inputs, which the functional mode cuts, so borrowing
there is harmless, and sign-off's modes time it. 62332b4 removes the functional setup to the
latches in the flow's SDC only. The tree's repair, run again on the same tree, then met hold
everywhere::

    slow   setup WNS   -362.3 ps  TNS   -24800.5 ps  hold WNS      7.8 ps
    fast   setup WNS    -54.1 ps  TNS     -489.6 ps  hold WNS      4.7 ps
    [INFO RSZ-0046] Found 2978 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8310 hold buffers.

Setup is unchanged by it. The repair before the change had inserted 8,048 hold buffers on the
same tree (4,096 in top-16), so the count is that of the trial's placement, and it is judged
again on the top built by ``make``.

Not run here: global route of the second change, detailed route, sign-off.
