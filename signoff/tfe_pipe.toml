include = "signoff/tfe_pipe.limits.toml"
design = "designs/tfe_pipe.json"

[files]
synth = "build/synth/tfe_pipe/synth.v"
def = "build/tfe_pipe/final/tfe_pipe.def"
gds = "build/tfe_pipe/final/tfe_pipe.gds"

# Tag and bank macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/tfe_tb_macros.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/tfe_tb_macros.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Fill buffer macro of the strip, for the top's testbench in which the partition is tested in place
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/tfe_tb_macros.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tfe_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_pipe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tfe_pipe_mbist.sdc"]

# Port budgets, derived from the top's
# Request and texel ports reach the top's pins through one buffer and the
# channel wire, so they take the top's 2.7 and 3.0 ns plus 0.3 ns. Every other
# functional port joins a register of the strip or of the other pipe across the
# top's wires: of the period the sender keeps 40%, the wire 20% and the
# receiver 40%, so each side sees 60% outside it. Test ports and every port in
# shift take the top's 25% plus 5% for its wires.
[[timing.port]]
name = ["req*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tex*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["rst_n", "fill_*", "miss_*", "relay_*", "far_*", "mbist_*", "event_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Ports that the specification leaves without function
[[allow]]
what = "constant_output"
names = ["tex_data[281]", "tex_data[282]", "tex_data[283]", "tex_data[284]", "tex_data[285]", "tex_data[286]"]
reason = "reserved bits of the texel format, which the specification fixes at 0"

[[allow]]
what = "unread_input"
names = ["req_data[126]", "req_data[127]", "test_mode"]
reason = "req_data[127:126] are reserved in the request format, and test_mode acts only on the strip's reset bypass"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout"
