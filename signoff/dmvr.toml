# Caddisfly-DMVR sign-off configuration, revisions a and b
# Both revisions start from revision A's synthesized netlist.

include = "signoff/dmvr.limits.toml"
name = "dmvr-$rev"
design = "design.json"

[vars]
rev = "a"

[files]
synth = "build/flow/dmvr_a/1_synth.v"
odb = "build/flow/dmvr_$rev/6_final.odb"
gds = "build/flow/dmvr_$rev/6_final.gds"

# Both revisions keep the logic and the pin order of revision A's routed
# database before its ECO: revision A through its ECO, and revision B
# because it is revision A's netlist in a shorter outline
[frozen]
start = "build/flow/dmvr_a/5_2_route.odb"
keep = ["logic", "pin_order"]
reason = "revision B is the frozen netlist of revision A in a shorter outline, and an ECO changes only buffers and sizes"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Power from the fully searched 16x16 set of the workload run, ahead of its
# mixed set with early terminations
[power]
workload = "test=workload"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Ports that the format fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["tmv_data[45]", "tmv_data[46]", "tmv_data[47]", "tmv_data[48]", "tmv_data[49]",
         "tmv_data[50]", "tmv_data[51]", "tmv_data[52]", "tmv_data[53]", "tmv_data[54]",
         "tmv_data[55]", "tmv_data[56]", "tmv_data[57]", "tmv_data[58]", "tmv_data[59]",
         "tmv_data[60]", "tmv_data[61]", "tmv_data[62]", "tmv_data[63]",
         "tmv_data[108]", "tmv_data[109]", "tmv_data[110]", "tmv_data[111]", "tmv_data[112]",
         "tmv_data[113]", "tmv_data[114]", "tmv_data[115]", "tmv_data[116]", "tmv_data[117]",
         "tmv_data[118]", "tmv_data[119]", "tmv_data[120]", "tmv_data[121]", "tmv_data[122]",
         "tmv_data[123]", "tmv_data[124]", "tmv_data[125]", "tmv_data[126]", "tmv_data[127]"]
reason = "the refined-vector beat format drives its reserved fields to 0"

[[allow]]
what = "unread_input"
names = ["cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]"]
reason = "the command's BDOF and reserved fields are ignored on input"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are decoded, and a sequential transfer is taken as a nonsequential one"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
         "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
         "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable register, CTRL, holds two bits, and the rest read as 0"

[[allow]]
what = "unread_input"
names = ["ref_data[462]", "ref_data[463]"]
reason = "both halves of a reference beat carry the same framing bits, and only list 0's are read"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters only the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer so that the pin controls the core domain, and shift timing covers the pin"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_ahb_regs.u_fabric_reset_sync.stage1"]
reason = "the fabric reset enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "hresetn is deasserted on an hclk edge as AMBA requires, so the fabric registers take it as a synchronous reset timed with the AHB inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_q", "u_ahb_regs.request_toggle", "u_ahb_regs.acknowledge_toggle"]
reason = "the core reset and each handshake toggle enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.crossing_ctrl", "u_ahb_regs.crossing_select", "u_ahb_regs.snapshot"]
reason = "the handshake holds these registers stable, and the destination loads them only on the synchronized toggle"
