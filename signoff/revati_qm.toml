# Sign-off of the top level, with the four banks as one hardened block
include = ["signoff/revati_qm.limits.toml", "signoff/revati_qm.budgets.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/revati_qm/synth.v"
odb = "build/revati_qm/final.odb"
gds = "build/revati_qm/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "qm_bank"
lef = "build/qm_bank/views/qm_bank.lef"
gds = "build/qm_bank/final.gds"
lib = { slow = "build/qm_bank/views/qm_bank_slow.lib", fast = "build/qm_bank/views/qm_bank_fast.lib", typical = "build/qm_bank/views/qm_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/revati_qm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revati_qm/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/revati_qm/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/revati_qm/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"

[power]
mode = "func"
macro_mw.fakeram7_128x64 = 2.5

# Coverage: code that no input sequence reaches
[[coverage.exclude]]
module = "qm_enq_sched"
text = ["assign limit = (queue_limit[8*q +: 8] > 8'(QUEUE_CAP))"]
reason = "the register file resets every QLIMIT to 224 and clamps every write to 224, so the scheduler never sees a limit above the cap"

[[coverage.exclude]]
module = "qm_regfile"
text = ["default: begin"]
reason = "the three-bit handshake state leaves reset as WAIT_REQ and every transition names one of its five codes, so the other three never occur"
