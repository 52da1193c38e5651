bank-05: seven chains and the flow's own checks
===============================================

From the flop count of bank-02 (6,185) the bank's chain count was set to 7 in the shared
package (cc77f62). The scan stage reads the count from the RTL's ``scan_in`` ports, so this
run needed no change of its own: it stitched 7 chains of 883 or 884 flops.

The same run added three checks to the flow, so that a run through placement stops on them:

- ``read_checked_sdc`` fails when an SDC command names nothing (OpenSTA only warns, for
  example ``[WARNING STA-0366] port 'nothing' not found.``).
- ``check_constraints`` runs ``check_setup`` before placement and fails on an unclocked
  register, an unconstrained endpoint or a loop. A trial netlist with one output left without
  an output delay stopped with ``Warning: There is 1 unconstrained endpoint.``
- ``check_supplies`` fails on any supply pin without a net, after the grid, after scan
  insertion and after placement. Before this run the buffers that repair inserted during
  placement had no supply connection, because ``global_connect`` was not run after repair.

Results
-------

Synthesis gave 33,382 cells, and the floorplan came out as in bank-02 (151.632 x 102.060 um,
54.1%). All three checks passed, as did ``check_floorplan.py`` (23 passed, 0 failed) and
``signoff run --early`` on the placed database.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - after global placement and ``repair_design``
     - -93.7
     - -57,827
     - 1,002
   * - after ``repair_timing`` (25 ps margin) and legalization
     - +5.8
     - 0
     - 0

This placement came out worse than bank-04 (+15.1 ps), although the RTL differs only in its
scan ports. The margin was not reached on 255 endpoints. The worst path now runs from
``local_req_line[1]`` through the arbiter into ``u_remote_queue/g_entry[0].value_q[292]``, 17
levels. The worst internal path has 20.1 ps (``rd_raw_data_q[94]`` to
``u_remote_response/g_entry[2].value_q[257]``, 20 levels).

Port budgets
------------

Every input has 300 ps outside and every output 300 ps, which leaves 670 ps inside for a port
path and 370 ps for the feedthrough from ``P_rsp_ready`` to the response fields
(``constraints/spm_bank/interface.sdc`` has the arithmetic). On this placement:

.. list-table::
   :header-rows: 1

   * - Paths
     - Inside (ps)
     - Slack (ps)
   * - input port to register
     - 634
     - +5.8
   * - ``P_rsp_ready`` to response fields
     - 323
     - +46.6
   * - register to output port
     - 249
     - +420.6

The inputs bind and the outputs have room. The budgets were not changed. Moving 50 ps from the
output budget to the input budget would still leave the feedthrough 47 ps, but the top has to
agree to it.
