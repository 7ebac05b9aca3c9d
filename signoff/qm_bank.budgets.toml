# qm_bank port budgets, derived from the top's floorplan and clocking

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["wr_*", "wq_pop*", "rd_*", "alloc_*", "free_*"]
input_ns = [0.0, 0.40]
output_ns = [-0.025, 0.45]

[[timing.port]]
name = ["mbist_*"]
input_ns = [0.0, 0.40]
output_ns = [-0.025, 0.55]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.30]
output_ns = [0.0, 2.35]
