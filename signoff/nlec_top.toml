include = "signoff/nlec_top.limits.toml"
design = "designs/nlec_top.json"
# Four partitions and the top, read flat. The kit's DRC deck took 20 minutes on the top's GDS alone (signoff-1),
# and was stopped at its time-out after 94 minutes while other runs shared the machine (top-route-10), so every
# tool gets eight times its usual time.
patience = 8

[files]
synth = "build/nlec_top/1_synth.v"
odb = "build/nlec_top/6_final.odb"
gds = "build/nlec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlec_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nlec_port"
lef = "build/nlec_port/abstract/nlec_port.lef"
gds = "build/nlec_port/6_final.gds"
lib = { slow = "build/nlec_port/abstract/nlec_port_slow.lib", typical = "build/nlec_port/abstract/nlec_port_typ.lib", fast = "build/nlec_port/abstract/nlec_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's three chains are stitched by placement in the flow"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes SEQ and NONSEQ alike, so only htrans[1] tells an active transfer from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req_reg", "u_regs.cross_ack_reg"]
reason = "four-phase request and acknowledge between the fabric and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_addr[*]_reg", "u_ahb.cross_write_reg", "u_ahb.cross_wdata[*]_reg", "u_regs.cross_rdata[*]_reg",
    "u_regs.cross_error_reg"]
reason = "held address, write data and read data, loaded only while the handshake is idle and taken after the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the slave samples the core reset as data through nlec_sync_bypass, a two-flop fclk synchronizer without reset, which test mode bypasses"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with scan_mode high the slave's core-ready takes rst_n through the test bypass of nlec_sync_bypass, and the tester holds rst_n high while it shifts (integration notes, Resets)"
