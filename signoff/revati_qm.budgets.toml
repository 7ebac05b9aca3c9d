# Top port entries beyond the specification's limits: drivers, loads, shift-mode budgets and test pins

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["enq*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["deq_req*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["deq_rsp*", "nonempty*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]
