top-23 (trial): LI and LO as two-entry buffers
==============================================

A trial of the top's RTL, judged at global route, and not merged. The RTL change is the patch
``top-23-li-lo-buffers.patch`` beside this record (a ``git diff`` of ``rtl/top/spm_local_port.sv``
against d47ada1, written by git). It applies to d47ada1 and to the commit that adds this record.

Cause
-----

On the routed top of top-22 (own session on ``routed.odb`` with the ECO's extraction, SS only),
the worst setup paths ran from ``local_req_valid`` into the copies of LI's head and skid clock
gates (-264.5 ps), from ``local_req_wdata`` into the head register (-116.6 ps) and from
``local_rsp_ready`` into LO's head register (-91.4 ps). Each gate enable of LI took ``req_ready``
from XQ's credit check at the spine centre, so the head registers, XQ and the gate copies formed
one loop across the spine (top-17), and LO's head register took ``local_rsp_ready`` in the
select of each of its 268 data bits.

Change
------

Each of LI and LO becomes a buffer of two entries with a write pointer, a read pointer, a count
and a registered valid and ready. An entry's clock gate takes only the port's valid (LI) or XR's
registered valid (LO), the module's registered ready and the write pointer, so the entries can
sit at their pins, and the far side's ready reaches only the count and the read pointer. The
port is ready while fewer than two requests are held after the edge, as with the head and skid
pair, so the ports behave the same cycle for cycle: ``make bench`` (``design`` and ``bench``)
passes its 21 runs on the trial RTL, with ``read_latency_cycles`` of 8. Coverage, mutants,
crossings and the four-state check were not run on it.

Results
-------

Built by make in a worktree of its own at 8 threads, with the partition views of bank-14, to
global route. Figures at SS in ps from the stages' reports (flow SDC):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-22 (d47ada1)
     - top-23 trial
   * - placement: setup WNS / TNS
     - +13.1 / 0
     - +17.4 / 0
   * - tree and repair: setup WNS / TNS, hold SS / FF
     - -194.3 / -12,213.1, +3.8 / +4.9
     - -91.7 / -4,129.7, -11.9 / +3.3
   * - global route: setup WNS / TNS, hold SS / FF
     - -228.3 / -46,637.0, -28.5 / -38.6
     - -130.4 / -16,546.6, -23.3 / -35.4
   * - global route: overflow, cells
     - 0, 66,176
     - 0, 65,553

The leading paths at global route of the trial::

    -130.4   8  local_rsp_ready                          u_local_port.out_read_ptr/D
    -116.5   9  u_link_unit.u_rx_fifo.rd_bin[0]/QN        u_remote_port.req_wdata[135]/D
    -104.1  13  u_remote_xq.credit_count[1][3]/QN         u_remote_port.u_skid_wdata_gate copies /ENA
    -102.7   7  u_bank4/local_rsp_rdata[217]              u_local_xr.rsp_rdata[217]/D
     -97.7   5  u_local_xq.bus_wdata[15]/QN               u_bank4/local_req_wdata[15]

``local_req_valid`` into LI's gates is no longer among them (-68.7 ps at the tree, 10 levels,
from 194.3). LO's read pointer now leads: it selects each of LO's data bits, so it sits away
from the ``local_rsp_ready`` pin. The remote port's skid pair has the same loop as LI had,
through XQ's credit count.

Not done
--------

The trial was not routed, and sign-off did not judge it: the top of top-22 was judged in this
session instead, since a top route, its ECO and sign-off take longer than the session had left.
Next steps that this record supports: a read pointer copy for the pointer logic apart from the
one that selects the data, the same buffer in the remote port, then a top built by make on the
merged RTL with the function checks at both levels.
