include = ["signoff/ceiba_spm.limits.toml", "signoff/ceiba_spm.bumps.toml"]
design = "designs/ceiba_spm.json"
patience = 4

# The four scan clocks share one period and stand a quarter period apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/ceiba_spm/synth.v"
odb = "build/ceiba_spm/final.odb"
gds = "build/ceiba_spm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ceiba_spm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceiba_spm/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ceiba_spm/capture.sdc"]

# TEST PORT BUDGETS
# The specification budgets the functional ports in the functional mode only.
# The scan ports carry nothing in the functional mode and get a fifth of a core
# period there, as the test pins at the north edge are up to 430 um from a
# partition's entry latch. Every port gets a quarter of the scan period in the
# test modes, against the mean clock arrival.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*", "local_*", "link_*", "ahb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# PARTITION AND SRAMS
[[macro]]
name = "spm_bank"
lef = "build/spm_bank/views/spm_bank.lef"
gds = "build/spm_bank/final.gds"
lib = { slow = "build/spm_bank/views/spm_bank_slow.lib", typical = "build/spm_bank/views/spm_bank_typical.lib", fast = "build/spm_bank/views/spm_bank_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top chains, their lockup latches, the partitions' scan entry latches and the scan flops are added after synthesis by the flow's own odb script, which also moves each partition's scan_in pins from the top's scan_in ports onto the entry latches. Those pins are held at 0 in the comparison: inside the partition each reaches only the scan input of its chain's first flop, which scan_en = 0 holds on its functional input (make scan-entry-check)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes between the core, link and AHB clock trees"

[[allow]]
what = "latch"
names = ["scan_entry_*"]
reason = "lockup latches at every partition scan input, on the partition's clock pin net, which hold each bit for half a scan period past the rising edge"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
  "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
]
reason = "the slave decodes haddr[11:0] only, ignores hprot and hmastlock, and needs only htrans[1] and no burst type to tell a transfer from an idle"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
]
reason = "no register has a writable field in bits 24 to 30"

[[allow]]
what = "unread_input"
names = ["local_req_addr[0]", "local_req_addr[1]", "local_req_addr[2]", "local_req_addr[3]", "local_req_addr[4]"]
reason = "every request names a whole line, so the byte offset within the line is ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_link_unit.u_rx_fifo.wr_gray",
  "u_link_unit.u_rx_fifo.rd_gray",
  "u_link_unit.u_tx_fifo.wr_gray",
  "u_link_unit.u_tx_fifo.rd_gray",
  "u_link_unit.u_rx_fifo.wr_bin[4]",
  "u_link_unit.u_rx_fifo.rd_bin[4]",
  "u_link_unit.u_tx_fifo.wr_bin[4]",
  "u_link_unit.u_tx_fifo.rd_bin[4]",
]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer in the other domain; synthesis merges the pointer's top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_link_unit.u_ctrl.core_stop",
  "u_link_unit.u_ctrl.link_request",
  "u_link_unit.u_ctrl.link_ack",
]
reason = "link unit reset handshake, one level signal each way"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_regs.u_shadow.pull",
  "u_regs.u_shadow.cfg_hold",
  "u_regs.u_bridge.cack",
  "u_link_unit.u_ctrl.link_up",
]
to = ["u_regs.u_ahb_slave.u_sync.stage1"]
reason = "shadow load request, reload hold, register acknowledge, link and core reset status into the AHB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb_slave.give", "u_regs.u_ahb_slave.dirty"]
to = ["u_regs.u_shadow.u_sync.stage1"]
reason = "shadow load offer, pending write and the AHB reset into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n", "u_ahb_reset.rst_n"]
reason = "the core reset into the AHB status bits, and the AHB reset into the shadow reload, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb_slave.creq"]
reason = "core register request into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_link_unit.u_rx_fifo.g_entry*", "u_link_unit.u_tx_fifo.g_entry*"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.*"]
to = ["u_regs.u_shadow.*", "u_regs.u_bridge.*"]
reason = "settings and register requests held stable while give or creq is high, captured behind their synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.cresp_*"]
reason = "register read data held stable while cack is high, read behind its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_bank*.local_rsp_op", "u_bank*.remote_rsp_op"]
to = ["u_local_xr.g_slot[*].value_q", "u_local_xr.rsp_op", "u_remote_xr.g_slot[*].value_q", "u_remote_xr.rsp_op"]
modes = ["func", "capture"]
reason = "bit 1 of a partition's response op is tied low inside the partition, as a bank answers only reads and writes (op 0 and 1), so the partition's timing model gives that pin no arc"

[[crossing]]
scheme = "static"
from = ["test_mode"]
to = ["u_bank*.test_mode", "u_clock_root.g_trunk[*].u_gate.u_icg.SE"]
modes = ["capture"]
reason = "test_mode is 1 throughout both test modes and changes only between tests, never while the clocks it selects run; the test modes leave the port free and put their case values on the clock muxes' test inputs, so that every register stays clocked, and the SDC bounds the port by set_max_delay 10000 with no hold check"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ahb_n"]
modes = ["func"]
reason = "reset pins, each into the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ahb_n"]
modes = ["shift", "capture"]
reason = "reset pins into the same synchronizers, which run on scan_clk0 in the test modes"
