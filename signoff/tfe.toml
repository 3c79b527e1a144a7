include = "signoff/tfe.limits.toml"
design = "design.json"

# The layout stage whose database is judged: the final one, unless the flow
# asks for the parasitics of an earlier stage (-D layout=even)
[vars]
layout = "final"

[files]
synth = "build/synth/tfe/synth.v"
def = "build/tfe/$layout/tfe.def"
gds = "build/tfe/$layout/tfe.gds"

# Fill buffer macros, and the pipes' tag and bank macros inside the hardened block
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/tfe_tb_macros.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/tfe_tb_macros.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/tfe_tb_macros.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The pipe, hardened and placed four times
[[macro]]
name = "tfe_pipe"
lef = "build/tfe_pipe/abstract/tfe_pipe.lef"
gds = "build/tfe_pipe/final/tfe_pipe.gds"
lib = { slow = "build/tfe_pipe/abstract/tfe_pipe_slow.lib", typical = "build/tfe_pipe/abstract/tfe_pipe_typ.lib", fast = "build/tfe_pipe/abstract/tfe_pipe_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tfe_mbist.sdc"]

# Ports that the specification leaves without function
[[allow]]
what = "unread_input"
names = ["reg_wdata[1*]", "reg_wdata[2*]", "reg_wdata[3*]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]"]
reason = "the only writable register bit is MBIST_CTRL bit 0, so reg_wdata[31:1] is never read"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout"

# Resets
# In test mode the pins drive every reset through the synchronizers' bypass,
# as scan needs, so the test modes take that on the reason alone.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins act directly on the scan flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "both resets are asserted asynchronously and released through a synchronizer of their own domain in the strip"

# Crossings between clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_strip.core_in_reset", "u_strip.u_deliver.fill_error", "u_strip.u_mbist.taken", "u_strip.u_mbist.running", "u_strip.u_mbist.done"]
reason = "levels into two-stage synchronizers. The register block takes the five bits as one state only when two successive samples agree, so bits that change at one core edge are never read partly old and partly new"

[[crossing]]
scheme = "synchroniser"
from = ["u_strip.u_counters.acknowledge", "u_strip.u_counters.request", "u_strip.u_regs.mbist_request"]
reason = "single-bit handshake levels into two-stage synchronizers, each held until the other side has answered or a reset clears it"

[[crossing]]
scheme = "qualified"
from = ["u_strip.u_counters.snapshot"]
to = ["u_strip.u_counters.copy"]
reason = "the snapshot loads at the edge at which acknowledge rises and holds while it is high, and the copy loads only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_strip.u_mbist.fail"]
to = ["u_strip.u_regs.reg_rdata"]
reason = "the fail bits load at the edge at which done rises and hold until the next run ends, and a read returns them only once two samples of the synchronized done agree and until a new request"

# A stuck bit in the model of the 256 x 64 data macros must fail MBIST on the
# flat layout netlists of the top and its four partitions
[[fault]]
name = "mbist_stuck_bit"
patch = "tests/faults/mbist_stuck_bit.patch"
command = "make mbist-netlist"
says = "mbist-netlist: FAIL, every macro must pass"
needs = ["build/tfe_pipe/final/tfe_pipe.odb", "build/tfe/final/tfe.odb", "build/netlist/tfe_pipe/final.v", "build/netlist/tfe/final.v", "build/netlist/models/sg13g2_stdcell.v", "build/synth/tfe_pipe/synth.v", "build/synth/tfe/synth.v"]
