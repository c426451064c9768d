include = ["signoff/hnsf_top.limits.toml", "signoff/hnsf_top.power.toml"]
design = "design.json"

# the top with its four banks is about four times the bank, whose run takes about 25 minutes
patience = 3

# The routed top is judged on the routed bank's hand-off views. CI's early run
# on the synthesis netlist gives the placed views (-D bank_views=...).
[vars]
bank_views = "build/hnsf_bank/handoff"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/hnsf_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/hnsf_sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name = "hnsf_bank"
lef = "$bank_views/hnsf_bank.lef"
gds = "$bank_views/hnsf_bank.gds"
lib = { slow = "$bank_views/hnsf_bank_slow.lib", typical = "$bank_views/hnsf_bank_typical.lib", fast = "$bank_views/hnsf_bank_fast.lib" }

[files]
synth = "build/hnsf_top/1_synth.v"
odb = "build/hnsf_top/final.odb"
gds = "build/hnsf_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/hnsf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hnsf_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained after placement; the RTL leaves their scan_in unread and ties their scan_out low"

# Synthesis replaces a register without reset that only ever loads one
# constant by that constant: the error log's kind bits of the parity and
# protocol sources, whose kind is fixed, and Resp bit 0 of the line-buffer
# read's DAT header, which is 1 for both UD and SC. It removes bit 0 of the
# bank response's state, which nothing reads (E and M differ from I and S in
# bit 1 alone).
[[retimed]]
registers = ["u_engine.u_err.held_kind[0]", "u_engine.u_err.held_kind[4]", "u_engine.u_err.held_kind[11]",
             "u_engine.u_err.held_kind[14]", "u_engine.u_err.held_kind[17]", "u_engine.u_job.response_state[0]",
             "lb_rd_header[18]"]
reason = "synthesis replaces registers without reset that load one constant by that constant, and removes an unread one"

# Ports that the specification gives no budget in functional mode: scan, clocks and
# resets. Scan ports take half the period outside, as the functional SDC writes them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 10 ns: half the period outside on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The peak phase of the workload run (back-to-back stash and snoop traffic, the
# line buffer busy every cycle) is the power window. The supply sources are the
# bump map's, in signoff/hnsf_top.power.toml.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Inputs that the interface specification leaves unread ("Flit formats"):
# reserved bits are ignored on receipt, the node works on whole lines, and an
# incoming response carries no address or DBID.
[[allow]]
what = "unread_input"
names = ["mesh_rxreq_flit[18]", "mesh_rxreq_flit[19]", "mesh_rxreq_flit[20]", "mesh_rxreq_flit[21]", "mesh_rxreq_flit[22]", "mesh_rxreq_flit[23]", "mesh_rxreq_flit[72]", "mesh_rxreq_flit[73]", "mesh_rxreq_flit[74]", "mesh_rxreq_flit[75]", "mesh_rxreq_flit[76]", "mesh_rxreq_flit[77]", "mesh_rxreq_flit[78]", "mesh_rxreq_flit[79]", "mesh_rxreq_flit[80]", "mesh_rxreq_flit[81]", "mesh_rxreq_flit[82]", "mesh_rxreq_flit[83]", "mesh_rxreq_flit[84]", "mesh_rxreq_flit[85]", "mesh_rxreq_flit[86]", "mesh_rxreq_flit[87]", "mesh_rxreq_flit[88]", "mesh_rxreq_flit[89]", "mesh_rxreq_flit[90]", "mesh_rxreq_flit[91]", "mesh_rxreq_flit[92]", "mesh_rxreq_flit[93]", "mesh_rxreq_flit[94]", "mesh_rxreq_flit[95]", "mesh_rxreq_flit[96]", "mesh_rxreq_flit[97]", "mesh_rxreq_flit[98]", "mesh_rxreq_flit[99]", "mesh_rxreq_flit[100]", "mesh_rxreq_flit[101]", "mesh_rxreq_flit[102]", "mesh_rxreq_flit[103]", "mesh_rxreq_flit[104]", "mesh_rxreq_flit[105]", "mesh_rxreq_flit[106]", "mesh_rxreq_flit[107]", "mesh_rxreq_flit[108]", "mesh_rxreq_flit[109]", "mesh_rxreq_flit[110]", "mesh_rxreq_flit[111]", "mesh_rxreq_flit[112]", "mesh_rxreq_flit[113]", "mesh_rxreq_flit[114]", "mesh_rxreq_flit[115]", "mesh_rxreq_flit[116]", "mesh_rxreq_flit[117]", "mesh_rxreq_flit[118]", "mesh_rxreq_flit[119]", "mesh_rxreq_flit[120]", "mesh_rxreq_flit[121]", "mesh_rxreq_flit[122]", "mesh_rxreq_flit[123]", "mesh_rxreq_flit[124]", "mesh_rxreq_flit[125]", "mesh_rxreq_flit[126]", "mesh_rxreq_flit[127]"]
reason = "REQ flit: bits 23:18 are PA[5:0], the byte within a line, which a line-granular node does not read; bits 127:72 are reserved (interface, Flit formats)"

[[allow]]
what = "unread_input"
names = ["mesh_rxrsp_flit[21]", "mesh_rxrsp_flit[22]", "mesh_rxrsp_flit[23]", "mesh_rxrsp_flit[24]", "mesh_rxrsp_flit[25]", "mesh_rxrsp_flit[26]", "mesh_rxrsp_flit[27]", "mesh_rxrsp_flit[28]", "mesh_rxrsp_flit[29]", "mesh_rxrsp_flit[30]", "mesh_rxrsp_flit[31]", "mesh_rxrsp_flit[32]", "mesh_rxrsp_flit[33]", "mesh_rxrsp_flit[34]", "mesh_rxrsp_flit[35]", "mesh_rxrsp_flit[36]", "mesh_rxrsp_flit[37]", "mesh_rxrsp_flit[38]", "mesh_rxrsp_flit[39]", "mesh_rxrsp_flit[40]", "mesh_rxrsp_flit[41]", "mesh_rxrsp_flit[42]", "mesh_rxrsp_flit[43]", "mesh_rxrsp_flit[44]", "mesh_rxrsp_flit[45]", "mesh_rxrsp_flit[46]", "mesh_rxrsp_flit[47]", "mesh_rxrsp_flit[48]", "mesh_rxrsp_flit[49]", "mesh_rxrsp_flit[50]", "mesh_rxrsp_flit[51]", "mesh_rxrsp_flit[52]", "mesh_rxrsp_flit[53]", "mesh_rxrsp_flit[54]", "mesh_rxrsp_flit[55]", "mesh_rxrsp_flit[56]", "mesh_rxrsp_flit[57]", "mesh_rxrsp_flit[58]", "mesh_rxrsp_flit[59]", "mesh_rxrsp_flit[60]", "mesh_rxrsp_flit[61]", "mesh_rxrsp_flit[62]", "mesh_rxrsp_flit[63]"]
reason = "RSP flit in: bits 62:21 carry the line address or DBID only on the node's own outgoing responses and are zero otherwise, bit 63 is reserved (interface, Flit formats)"

[[allow]]
what = "unread_input"
names = ["mesh_rxdat_flit[22]", "mesh_rxdat_flit[23]", "mesh_rxdat_flit[24]", "mesh_rxdat_flit[25]", "mesh_rxdat_flit[26]", "mesh_rxdat_flit[27]", "mesh_rxdat_flit[28]", "mesh_rxdat_flit[29]", "mesh_rxdat_flit[30]", "mesh_rxdat_flit[31]"]
reason = "DAT flit: bits 31:22 are reserved and ignored on receipt (interface, Flit formats)"

# The crossings between clk and ring_clk and the two reset synchronizers
# (specification, Clocks and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.u_config.acknowledge", "u_ring_cdc.u_config.request", "u_ring_cdc.u_status.acknowledge", "u_ring_cdc.u_status.request"]
reason = "request and acknowledge of the ring's two handshakes, each through a two-flop synchronizer (specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.rst_out_n", "u_ring_rst_sync.rst_out_n"]
reason = "each domain's synchronized reset, seen from the other clock through a two-flop synchronizer, holds the far side of the ring's handshakes in reset with it (specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta", "u_ring_rst_sync.rst_out_n"]
reason = "ring_rst_n is asserted asynchronously and released through a two-flop synchronizer (specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.meta", "u_core_rst_sync.rst_out_n"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer (specification, Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.u_status.payload", "u_ring_cdc.u_config.payload"]
to = ["u_ring_cdc.u_status.dst_data", "u_ring_cdc.u_config.dst_data"]
reason = "each handshake's source loads its payload with the request and holds it until the acknowledge returns; the destination captures it on the synchronized request (specification, Clocks and resets)"

# Outputs that the interface specification holds constant ("Node IDs and
# transaction IDs", "Flit formats", "Opcodes").
[[allow]]
what = "constant_output"
names = ["mesh_txrsp_flit[3]", "mesh_txrsp_flit[11]", "mesh_txrsp_flit[20]", "mesh_txrsp_flit[63]"]
reason = "RSP flit out: opcode bit 3, since the node sends opcodes 1 to 5; TxnID bit 7, set only on stash data and its CompAck, which come in; Resp bit 2, since Resp codes are 0 to 3; bit 63 reserved and sent as zero (interface, Flit formats and Opcodes)"

[[allow]]
what = "constant_output"
names = ["mesh_txsnp_flit[10]", "mesh_txsnp_flit[11]"]
reason = "SNP flit TxnID bits 7:6: a snoop carries the node's transaction index, request entries below 32 and victim entries 32 to 47, all below 64 (interface, Flit formats)"

[[allow]]
what = "constant_output"
names = ["mesh_txsnp_flit[60]", "mesh_txsnp_flit[61]", "mesh_txsnp_flit[62]", "mesh_txsnp_flit[63]", "mesh_txsnp_flit[64]", "mesh_txsnp_flit[65]", "mesh_txsnp_flit[66]", "mesh_txsnp_flit[67]", "mesh_txsnp_flit[68]", "mesh_txsnp_flit[69]", "mesh_txsnp_flit[70]", "mesh_txsnp_flit[71]", "mesh_txsnp_flit[72]", "mesh_txsnp_flit[73]", "mesh_txsnp_flit[74]", "mesh_txsnp_flit[75]", "mesh_txsnp_flit[76]", "mesh_txsnp_flit[77]", "mesh_txsnp_flit[78]", "mesh_txsnp_flit[79]", "mesh_txsnp_flit[80]", "mesh_txsnp_flit[81]", "mesh_txsnp_flit[82]", "mesh_txsnp_flit[83]", "mesh_txsnp_flit[84]", "mesh_txsnp_flit[85]", "mesh_txsnp_flit[86]", "mesh_txsnp_flit[87]", "mesh_txsnp_flit[88]", "mesh_txsnp_flit[89]", "mesh_txsnp_flit[90]", "mesh_txsnp_flit[91]", "mesh_txsnp_flit[92]", "mesh_txsnp_flit[93]", "mesh_txsnp_flit[94]", "mesh_txsnp_flit[95]"]
reason = "SNP flit bits 95:60 are reserved and sent as zero (interface, Flit formats)"
