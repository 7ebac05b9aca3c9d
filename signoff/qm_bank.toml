# Sign-off of the bank partition
include = ["signoff/qm_bank.limits.toml", "signoff/qm_bank.budgets.toml"]
design = "designs/qm_bank.json"
patience = 3

[files]
synth = "build/qm_bank/synth.v"
odb = "build/qm_bank/final.odb"
gds = "build/qm_bank/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qm_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/qm_bank/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/qm_bank/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"

[power]
mode = "func"
macro_mw.fakeram7_256x32 = 2.0

# The bank's reset arrives already synchronized from the top, whose synchronizer takes the
# test-mode bypass, so the bank itself has no use for test_mode. The pin stays so that the bank's
# test ports match the top's and a later in-bank bypass needs no new port.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's reset synchronizer takes the test-mode bypass ahead of the bank's reset port"
