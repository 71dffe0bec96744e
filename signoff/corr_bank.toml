include = "signoff/corr_bank.limits.toml"
design = "designs/corr_bank.json"

[files]
synth = "build/corr_bank/synth.v"
odb = "build/corr_bank/routed.odb"
gds = "build/corr_bank/routed.gds"

# The bank is tested where it stands in the top's bench, which needs the top's SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/otdr_sram_fault.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/otdr_sram_fault.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/otdr_sram_fault.sv", "tb/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[mode]]
name = "func_on"
sdc = ["constraints/corr_bank.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/corr_bank.sdc"]

# Every port is timed against a register in the top's spine, 3.5 ns outside the bank.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
