top-05: response arbitration two cycles ahead
=============================================

In top-04 the worst path of the placed top was the response round trip (``u_local_xr.grant[4]``
to ``u_local_xr.rsp_tag[1]``, 16 levels, -523.7 ps). The one-cycle-ahead handshake of the
design review's DR-10 still crossed the spine three times in one cycle: the XR grant register at
the centre drove ``P_rsp_ready`` of the farthest partition, the partition gated its 268 response
bits with it, and the bits came back through the OR of the eight buses into XR. The second path
of top-04 ran from ``u_regs.u_bridge.creg_valid`` into ``u_home_agent.creg_rdata`` (11 levels,
-509.3 ps). The home agent decoded the bridge's request registers, which sit beside the AHB slave,
through its read mux in the same cycle.

The fix keeps the shared AND-OR bus and the 8-cycle read, and makes every path of the handshake
start and end at a register on either side of the spine. For a request that enters BI at edge
``t``:

- ``t+1`` (SA): the bank registers ``P_rsp_valid``, counting its flags of the two cycles before
  as granted.
- ``t+2`` (RD): XR registers its grant at the centre from the flags.
- ``t+3`` (BO): the bank registers ``P_rsp_ready`` beside its port and pushes the response head.
- ``t+4`` (XR): the bus, gated by the bank's own register, is taken into XR, and the bank pops.

XR now has two grants in flight, so its output buffer has three slots. Fence completions and
error responses are taken at their grant and held one cycle, so they arrive at the same edge as
a bank's response would. The home agent registers the bridge's request before decoding it, so a
core register access takes one more core cycle. The top then has 13,733 registers, so it gets
16 scan chains of 858 or 859 (``TOP_SCAN_CHAINS``), against 834 or 835 in a partition chain. The
partition's response outputs get a 700 ps budget and ``P_rsp_ready`` 500 ps, from the wire
delays of top-02, so that the partition's own placement builds a fast fanout from its grant
register. All twelve bench runs pass, with ``local_accept_pct`` and ``flit_accept_pct`` of 100
and ``read_latency_cycles`` of 8, and ``make xcheck`` and the model tests pass.

Trial
-----

The partition was synthesized and placed on the new RTL (``make bank-place``)::

    slow   setup WNS      4.1 ps  TNS        0.0 ps  hold WNS     23.3 ps
    Startpoint: u_local_response/pop$_SDFF_PN0_
    Endpoint: local_rsp_rdata[135] (output port clocked by clk)

Its clock tree was then built (``build/spm_bank/cts_tree.odb``, without the repair stage), and
the slow and fast views were written from that database in sessions of their own, with
propagated clocks and parasitics estimated from placement. Views of the placed database alone
cannot be used. With no tree, the clock net drives every register directly, and the model
carried a clock tree path of 1,672 ps against arcs timed with an ideal clock, so the top saw
every partition output 1.4 ns early. Extraction of an unrouted database finds no wires either.
The top was then synthesized and placed (``make top-place``). The same steps on ae83d60, the
commit before the change, give the figures before it, on the same die of 651.456 x 267.570 um (the
partition is now 146.016 x 98.280 um, smaller than in top-02).

From ``build/ceiba_spm/reports/place.rpt``, with ideal clocks, before::

    slow   setup WNS   -464.2 ps  TNS  -349896.6 ps  hold WNS     22.3 ps
    fast   setup WNS     46.8 ps  TNS        0.0 ps  hold WNS      2.6 ps

and after::

    slow   setup WNS   -261.7 ps  TNS   -26692.8 ps  hold WNS     23.2 ps
    fast   setup WNS     88.6 ps  TNS        0.0 ps  hold WNS      6.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - Slow setup WNS (ps)
     - -464.2
     - -261.7
   * - Slow setup TNS (ps)
     - -349,897
     - -26,693
   * - Failing endpoints (slow)
     - 1,387
     - 251
   * - Instances other than partitions
     - 67,397
     - 69,103
   * - Their area (um2)
     - 9,589
     - 9,749

The worst path of each kind on the response and register paths, at SS in the functional mode.
The last column is a trial setup repair of the placed top (``repair_timing -setup -repair_tns
0`` on placement estimates, in a session of its own, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps, levels)
     - After (ps, levels)
     - After, trial repair
   * - XR grant, through the partition, back into XR
     - -464.2, 14
     - none
     - none
   * - XR grant to ``P_rsp_ready``
     - -191.9, 6
     - +487.3, 2
     - +487.3, 2
   * - ``P_rsp_valid`` to the XR grant register
     - -42.7, 14
     - +55.3, 14
     - +78.2, 14
   * - Response fields through the OR into the XR buffer
     - +115.6, 9
     - -72.2, 9
     - -4.1, 9
   * - Bridge request to the home agent
     - -247.9, 10
     - +560.5, 2
     - +560.5, 2
   * - Into ``creg_rdata``
     - -193.3, 11
     - -33.0, 12
     - +19.0, 12

The round trip is gone, and every path left on the handshake crosses the spine once. The
response field path misses by 72.2 ps from ``u_bank3/remote_rsp_rdata[207]`` (183 ps from the
partition's clock pin) through 330 ps of repeaters and an ``OR4x1`` and an ``OR5x1`` of 187 ps
each, at 226 ps slew, into ``u_remote_xr.rsp_rdata[207]``. No setup repair runs at this stage,
and the trial repair brings the path to -4.1 ps. The register read now starts at the
home agent's own request register (``u_home_agent.request_addr[1]``), and its 33 ps miss is the
read mux with the bank epoch subtraction, inside the centre region.

The same trial repair gives -264.0 ps (TNS -232,455 ps) before the change, still on the round
trip (``u_remote_xr.grant[3]`` to ``u_remote_xr.rsp_rdata[250]``, 8 levels), and -120.6 ps (TNS
-7,734 ps, 137 failing endpoints) after it, on the request line from XQ.

The worst paths after the change, without repair, are no longer on the handshake::

       -261.7      5  u_local_xq.bus_line[3]$_DFF_P_/QN                  u_bank0/local_req_line[3]
       -232.6     11  u_bank4/home_ecc_poisoned                          u_home_agent.poison_pick_q[8]$_SDFF_PN0_/D
       -223.2     14  u_home_agent.corrected_q[6]$_SDFF_PN0_/QN          u_home_agent.corrected_count[9]$_SDFF_PN0_/D

The request line from XQ to the far partitions meets a setup requirement of 493 ps at the
partition pin (the arbiter and the WCB compare), and it missed by 291.3 ps before the change as
well. The ECC event pick and counters are home agent logic that the change does not touch.

Sign-off's early check passes on the placed partition with the new port budgets (``sdc``,
``constrained``, ``exceptions``, ``placement``), and on the top's synthesized netlist with the
trial views, for which a typical view was written in the same way.

Sign-off's mutants on the new RTL catch 25 of 30 at the top, with the same five survivors as
before. In the partition the new response queue moved the draw, and 24 of 30 are caught. The
former survivors come back under new numbers, and survivor 9, a line compare of the arbiter
stuck at 0, is new to the draw. Both stay open in ``signoff/pending``.

Not done or not checked here: setup and hold repair and the clock tree of the top, except the
trial repair above; routed partition views (these rest on a partition with a tree but no
routes, so the figures are *estimates*); sign-off's coverage on the new RTL; the chain
descriptions under ``scan/`` and the bump sources in ``signoff/ceiba_spm.bumps.toml``, which
still describe the 15-chain top on the 673.920 x 275.130 um die and were not regenerated.
