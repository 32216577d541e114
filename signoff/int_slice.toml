# int_slice: the slice partition, hardened once and placed eight times at the top
include = "signoff/int_slice.limits.toml"
design = "designs/int_slice.json"

[files]
synth = "build/int_slice/synth/int_slice.v"
def = "build/int_slice/6_final.def"
gds = "build/int_slice/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/int_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/int_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after placement"

# slice budgets, derived from the top's in the specification (Timing budgets)
[[timing.port]]
name = ["pkt_in_data*", "pkt_in_valid", "pkt_in_sop", "pkt_in_eop", "pkt_in_empty*", "pkt_in_error", "pkt_in_credit", "pkt_in_link"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = ["pkt_out_data*", "pkt_out_valid", "pkt_out_sop", "pkt_out_sop_segment*", "pkt_out_eop", "pkt_out_eop_byte*", "pkt_out_error", "pkt_out_ready"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = ["md_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ts_ns*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*", "tx_util*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "rst_core_n", "scan_en", "scan_in*", "pkt_out_link", "reg_rdata*", "reg_ack", "tx_bytes*", "scan_out*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
