include = "signoff/fhg_top.limits.toml"
design = "build/eco/sync_1_1/src/design.json"
patience = 4

# axil_aclk is core_clk divided by two outside the block, with rising edges
# aligned at the ports, and the SDC times the two together
related_clocks = [["core_clk", "axil_aclk"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fhg_link"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"
