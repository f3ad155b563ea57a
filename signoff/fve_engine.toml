include = "signoff/fve_engine.limits.toml"
design = "designs/fve_engine.json"

[files]
synth = "build/fve_engine/synth.v"
def = "build/fve_engine/final.def"
gds = "build/fve_engine/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fve_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fve_engine.shift.sdc"]

# PORT BUDGETS
# From the mean clock arrival at the engine's registers. Each side of a boundary
# path keeps 70 ps for the clock that the two levels do not share, and the
# engine takes the hold margin of both directions.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.045, 0.4]
output_ns = [-0.045, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.045, 4.0]
output_ns = [-0.045, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are put in after placement; functional mode holds scan_en at 0"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "bcast_data[156]", "bcast_data[157]", "bcast_data[158]", "bcast_data[159]", "bcast_data[160]",
  "bcast_data[161]", "bcast_data[162]", "bcast_data[163]", "bcast_data[164]", "bcast_data[165]",
  "bcast_data[166]", "bcast_data[167]", "bcast_data[168]", "bcast_data[169]", "bcast_data[170]",
  "bcast_data[171]", "bcast_data[172]", "bcast_data[173]", "bcast_data[174]", "bcast_data[175]",
  "bcast_data[176]", "bcast_data[177]", "bcast_data[178]", "bcast_data[179]", "bcast_data[180]",
  "bcast_data[181]", "bcast_data[182]", "bcast_data[183]", "bcast_data[184]", "bcast_data[185]",
  "bcast_data[186]", "bcast_data[187]", "bcast_data[188]", "bcast_data[189]", "bcast_data[190]",
  "bcast_data[191]"
]
reason = "reserved bits of the broadcast word, sent as 0 and never read"

[[allow]]
what = "unread_input"
names = [
  "bcast_data[128]", "bcast_data[129]", "bcast_data[130]", "bcast_data[131]", "bcast_data[132]",
  "bcast_data[133]", "bcast_data[134]", "bcast_data[135]", "bcast_data[152]"
]
reason = "the engine takes a pixel's validity from its depth (0 is invalid) and needs no first-word flag, so these bits are not read"

[[allow]]
what = "unread_input"
names = ["load_data[32]", "load_data[33]"]
reason = "reserved bits of the model-load beat"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine holds no reset synchronizer, so nothing in it depends on test_mode; the port keeps the test controls of both levels alike"

# POWER
[power]
workload = "test=workload"

[[coverage.exclude]]
module = "fve_dispatch"
text = ["default: begin"]
reason = "the dispatcher's state register holds fourteen named codes, and after reset it is only ever given one of them, so no input leads to the two unused codes of this arm"

[[coverage.exclude]]
module = "fve_xbar"
text = ["write_age != 5'd31", "centre_age != 5'd31"]
reason = "these ages count only while a window write or centre read waits, and the crossbar's forced access grants a write within ten cycles and a centre read within eleven, so neither age reaches its ceiling of 31 (the a_write_wait and a_centre_wait assertions watch this in every run)"
