top-24: RTL and placement for closure at the top
================================================

The top of top-22 missed setup by 286.7 ps at SS in sign-off, in classes that the RTL put
across the die (see top-22 and the trial top-23). This run merges the trial's local port
buffers with four more changes and judges them at placement and global route. Every attempt was
built by make from synthesis in a worktree of its own at 8 threads, with the partition views of
bank-14.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Class it answers (figure before)
     - Commit
   * - LI and LO as buffers of two entries, gates taking only the incoming valid and the
       module's own registers
     - ``local_req_valid`` into LI's head and skid gate copies (-264.5 ps routed, top-22)
     - aa04ff3
   * - LO's read pointer in four copies, one for each quarter of the response mux; LI's write
       data on four copies of its read pointer
     - ``local_rsp_ready`` into ``out_read_ptr`` (-130.4 ps at global route, top-23)
     - aa04ff3
   * - Remote port's request stage as a buffer of two entries
     - ``u_remote_xq.credit_count`` into the skid gate copies (-104.1 ps, top-23)
     - d022d96
   * - Link FIFOs' read mux on a registered one-hot select in four copies
     - ``u_rx_fifo.rd_bin`` into ``u_remote_port.req_wdata`` (-116.5 ps), ``u_tx_fifo.rd_bin``
       into ``link_tx_flit`` (-87.5 ps, 40 endpoints, top-23)
     - 826c7e4
   * - LI's entries, LO and the last gate ahead of each local output held at the east edge,
       level with their pins, through global placement
     - LI's entries sat at XQ up to 390 um from their pins, LO's count beside XR (top-23)
     - aa04ff3, 6cb3919, a97bc38
   * - 16 top scan chains
     - 15 chains would miss the 95% balance with the XQ trial below
     - 6b7a766

sign-off's function groups (``--only lock,design,bench,coverage,mutants``) pass on the
merged RTL of 6b7a766: bench 21 of 21, coverage 3 of 3, mutants with the two survivors already
listed. The RTL of 87e197b differs from it only by the XQ trial taken out again, and the same
groups pass on it too (bench 21 of 21, coverage 3 of 3, mutants with the same two survivors).

Attempts
--------

Figures at SS in ps from the stages' reports (flow SDC, ideal clocks at placement). The first
global route pass is the router's first pass with no congestion iteration, on the placed
database, with the global route stage's layer adjustments (a scratch session, 45 s); on top-22's
placed database it overflows on 9,926 gcell edges, and that top routed without overflow.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement WNS / TNS
     - First pass overflow
     - Outcome
   * - every local port register at the east edge, packed against it
     - n/a
     - n/a
     - legalization failed on an input buffer (DPL-0036 on ``input688``)
   * - merged RTL with XQ's payload registered twice (one copy for each half's four
       partitions), XR's slots in a block at the die middle, local port half filled
     - -135.8 / -198.2
     - 875,918 (M2 646,441)
     - stopped: the tree stage's balance route had not ended after 51 minutes
   * - the same, with LI's count, read pointers, valid and ready placed freely and the local
       output gates at their pins
     - +3.8 / 0
     - n/a
     - stopped in the tree stage once the attempt above showed the congestion
   * - the same, with XR placed freely
     - +9.8 / 0
     - 338,040
     - stopped: overflow along the whole spine middle
   * - the same, with XQ's bus registers placed freely
     - n/a
     - n/a
     - placement's setup repair aborted (``odb::dbDatabase::commitEco``, the journal fault
       that stopped top-21's ECO), from -169.8 ps into ``u_local_port.in_ready``
   * - XQ's payload registered once, 15 chains
     - n/a
     - n/a
     - the same abort in placement's setup repair
   * - XQ's payload registered once, 16 chains (87e197b)
     - +10.4 / 0
     - 40,328
     - continued to global route, below

The held block of XR's slots was 140 um wide and 16 rows deep on each side of the spine middle,
so the four merged response buses of 268 bits met in one thin band: the response merges and
XR's inputs were the most frequent nets of the congestion report. With XR free, the overflow
still ran the length of the spine middle, where XQ's bus registers are held: with two copies
the payload ran from LI and from the remote port to both copies and on to the partitions, so it
crossed the spine twice. Without the copies the congestion is at the centre, as in top-22, and
at the east strip (about 850 of 4,600 entries of the report).

The net length after legalization is 1,723,896 um against 1,607,729 um in top-22.

Tree and global route
---------------------

The top of 87e197b went on by make. The tree stage balanced the core registers to 1.4 ps of
the partitions' registers and trimmed the core leaves to 615.2 to 661.2 ps at global route.
Figures at SS in ps (flow SDC):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-22
     - top-23 trial
     - top-24 (87e197b)
   * - placement: setup WNS / TNS
     - +13.1 / 0
     - +17.4 / 0
     - +10.4 / 0
   * - tree and repair: setup WNS / TNS, hold SS / FF
     - -194.3 / -12,213.1, +3.8 / +4.9
     - -91.7 / -4,129.7, -11.9 / +3.3
     - -75.4 / -2,393.0, +4.6 / +4.5
   * - global route: overflow
     - 0
     - 0
     - 559 (stage stopped)

After the tree the worst classes are XQ's write data and byte enables into ``u_bank4``
(-75.4 ps, 19 endpoints) and ``u_bank0`` (-31.6 ps), ``local_req_valid`` into LI's count
(-25.9 ps), ``u_bank4`` and ``u_bank0`` into XR's slots (-25.0 ps, 36 endpoints) and LI's read
pointer into the copies of XQ's data gate (-20.5 ps). The link FIFOs, the remote port and LO
no longer appear among them.

The global route stopped with overflow after its ten congestion iterations::

    M6             1565957        510691           32.61%             3 /  1 / 232
    M7             1359199         59965            4.41%             1 /  5 / 322
    Total         11594676       3558562           30.69%             6 /  6 / 559
    Error: global_route.tcl, 41 global route overflows by 559, see grt_congestion.rpt

All ten congested gcells lie within 25 um of the east edge at y 140 to 160 um, where the
local port pins are, beside the strip of held cells that started 6 um from the core edge. The
strip was then moved to start 12 um from the edge, a third filled (1805ede), and the top built
again by make from placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - 87e197b (strip from 6 um)
     - 1805ede (strip from 12 um)
   * - placement: setup WNS / TNS
     - +10.4 / 0
     - -75.6 / -75.6 (``scan_in[70]`` into an LO entry's SI, one endpoint)
   * - tree and repair: setup WNS / TNS, hold SS / FF
     - -75.4 / -2,393.0, +4.6 / +4.5
     - -86.8 / -3,519.1, +5.2 / +5.0
   * - global route: overflow (M6 / M7)
     - 559 (232 / 322)
     - 431 (77 / 341)

The overflow is again within 25 um of the east edge at y 150 to 160 um (17 gcells), now mostly
on M7, the vertical layer. The local port pins, about 600 of them on M4 and M6, lie between y
145 and 165 um, so the wires from them spread vertically to their cells there. Spreading the
pins along the 90 um spine edge is the next step; it was not tried. After the tree the worst
class is ``u_bank0`` into XR's round robin pointers (-86.8 ps), then ``scan_in[70]`` into an LO
entry (-74.8 ps) and ``u_bank4`` into XR's slots (-36.3 ps, 52 endpoints).

Weaknesses found
----------------

- A separate mutant draw on the remote port change alone left the reset term of entry 0's
  write-data gate stuck at 0 alive: entry 0's write data then keeps its value through a core
  reset, and the next write into entry 0 loads it again, so no port shows the change. The
  project's draw on the merged RTL did not pick this mutant, so it has no row in
  ``signoff/pending``; no bench case can see it from the ports.
- Placement's setup repair aborted in ``odb::dbDatabase::commitEco`` on two of the seven
  netlists, which ends the stage. The flow has no way round it other than a different netlist.

Not run
-------

Routing, the ECO, the final database, sign-off and the own checks on the new RTL. The
aborts in placement's setup repair were not followed further.
