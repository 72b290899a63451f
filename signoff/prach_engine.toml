include = "signoff/prach_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/prach_engine.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "beam_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through three-flop synchronizers in each domain"
