include = "signoff/fve_top.limits.toml"
design = "designs/fve_top.json"

[files]
synth = "build/fve_top/synth.v"
def = "build/fve_top/final.def"
gds = "build/fve_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fve_top.shift.sdc"]

# PORT BUDGETS
# Beside the specification's budgets: the scan ports in functional mode, and
# every port in shift, where the period is 10 ns.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The engine partition, hardened at its own level
[[macro]]
name = "fve_engine"
lef = "build/fve_engine/fve_engine.lef"
gds = "build/fve_engine/final.gds"
lib = { slow = "build/fve_engine/fve_engine_SS.lib", typical = "build/fve_engine/fve_engine_TT.lib", fast = "build/fve_engine/fve_engine_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's four chains are put in after placement; functional mode holds scan_en at 0"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*"]
to = ["u_apb.u_request_sync.stage1*"]
reason = "APB request of the register handshake, held until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_*"]
to = ["u_apb.access_write*", "u_apb.access_addr*", "u_apb.access_wdata*"]
reason = "held direction, address and write data, loaded with the request and still until the acknowledge; taken when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge*"]
to = ["u_apb.u_ack_sync.stage1*"]
reason = "acknowledge of the register handshake, held until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata*", "u_regs.access_error*"]
to = ["u_apb.apb_prdata*", "u_apb.apb_pslverr*"]
reason = "read data and error, registered before the acknowledge rises and still until the next access; taken when the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2*"]
to = ["u_apb.u_core_up_sync.stage1*"]
reason = "core-reset status: the APB side answers with an error while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each taken on both edges by a plain two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in the scan modes, so the pins reach the registers' synchronous resets directly; the tester holds them still while it shifts"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are words, so the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB side takes a transfer on psel alone, so that one whose access phase fell in its own reset is still served"

# POWER
[power]
workload = "test=workload"

# Bumps on a 43.2 um grid for each rail, VDD and VSS in a checkerboard, each fed
# at its centre on an M9 strap of its own net. The points follow the M9 straps of
# the grid (VDD at 7.47 um + 21.6 um steps, VSS at 4.27 um + 21.6 um steps) and
# move with them.
sources.VDD = [
  ["M9", 7.47, 21.60], ["M9", 50.67, 21.60], ["M9", 93.87, 21.60], ["M9", 137.07, 21.60], ["M9", 180.27, 21.60],
  ["M9", 223.47, 21.60], ["M9", 266.67, 21.60], ["M9", 309.87, 21.60], ["M9", 353.07, 21.60], ["M9", 396.27, 21.60],
  ["M9", 439.47, 21.60], ["M9", 482.67, 21.60], ["M9", 525.87, 21.60], ["M9", 7.47, 64.80], ["M9", 50.67, 64.80],
  ["M9", 93.87, 64.80], ["M9", 137.07, 64.80], ["M9", 180.27, 64.80], ["M9", 223.47, 64.80], ["M9", 266.67, 64.80],
  ["M9", 309.87, 64.80], ["M9", 353.07, 64.80], ["M9", 396.27, 64.80], ["M9", 439.47, 64.80], ["M9", 482.67, 64.80],
  ["M9", 525.87, 64.80], ["M9", 7.47, 108.00], ["M9", 50.67, 108.00], ["M9", 93.87, 108.00], ["M9", 137.07, 108.00],
  ["M9", 180.27, 108.00], ["M9", 223.47, 108.00], ["M9", 266.67, 108.00], ["M9", 309.87, 108.00], ["M9", 353.07, 108.00],
  ["M9", 396.27, 108.00], ["M9", 439.47, 108.00], ["M9", 482.67, 108.00], ["M9", 525.87, 108.00], ["M9", 7.47, 151.20],
  ["M9", 50.67, 151.20], ["M9", 93.87, 151.20], ["M9", 137.07, 151.20], ["M9", 180.27, 151.20], ["M9", 223.47, 151.20],
  ["M9", 266.67, 151.20], ["M9", 309.87, 151.20], ["M9", 353.07, 151.20], ["M9", 396.27, 151.20], ["M9", 439.47, 151.20],
  ["M9", 482.67, 151.20], ["M9", 525.87, 151.20], ["M9", 7.47, 194.40], ["M9", 50.67, 194.40], ["M9", 93.87, 194.40],
  ["M9", 137.07, 194.40], ["M9", 180.27, 194.40], ["M9", 223.47, 194.40], ["M9", 266.67, 194.40], ["M9", 309.87, 194.40],
  ["M9", 353.07, 194.40], ["M9", 396.27, 194.40], ["M9", 439.47, 194.40], ["M9", 482.67, 194.40], ["M9", 525.87, 194.40],
  ["M9", 7.47, 237.60], ["M9", 50.67, 237.60], ["M9", 93.87, 237.60], ["M9", 137.07, 237.60], ["M9", 180.27, 237.60],
  ["M9", 223.47, 237.60], ["M9", 266.67, 237.60], ["M9", 309.87, 237.60], ["M9", 353.07, 237.60], ["M9", 396.27, 237.60],
  ["M9", 439.47, 237.60], ["M9", 482.67, 237.60], ["M9", 525.87, 237.60], ["M9", 7.47, 280.80], ["M9", 50.67, 280.80],
  ["M9", 93.87, 280.80], ["M9", 137.07, 280.80], ["M9", 180.27, 280.80], ["M9", 223.47, 280.80], ["M9", 266.67, 280.80],
  ["M9", 309.87, 280.80], ["M9", 353.07, 280.80], ["M9", 396.27, 280.80], ["M9", 439.47, 280.80], ["M9", 482.67, 280.80],
  ["M9", 525.87, 280.80], ["M9", 7.47, 324.00], ["M9", 50.67, 324.00], ["M9", 93.87, 324.00], ["M9", 137.07, 324.00],
  ["M9", 180.27, 324.00], ["M9", 223.47, 324.00], ["M9", 266.67, 324.00], ["M9", 309.87, 324.00], ["M9", 353.07, 324.00],
  ["M9", 396.27, 324.00], ["M9", 439.47, 324.00], ["M9", 482.67, 324.00], ["M9", 525.87, 324.00], ["M9", 7.47, 367.20],
  ["M9", 50.67, 367.20], ["M9", 93.87, 367.20], ["M9", 137.07, 367.20], ["M9", 180.27, 367.20], ["M9", 223.47, 367.20],
  ["M9", 266.67, 367.20], ["M9", 309.87, 367.20], ["M9", 353.07, 367.20], ["M9", 396.27, 367.20], ["M9", 439.47, 367.20],
  ["M9", 482.67, 367.20], ["M9", 525.87, 367.20], ["M9", 7.47, 410.40], ["M9", 50.67, 410.40], ["M9", 93.87, 410.40],
  ["M9", 137.07, 410.40], ["M9", 180.27, 410.40], ["M9", 223.47, 410.40], ["M9", 266.67, 410.40], ["M9", 309.87, 410.40],
  ["M9", 353.07, 410.40], ["M9", 396.27, 410.40], ["M9", 439.47, 410.40], ["M9", 482.67, 410.40], ["M9", 525.87, 410.40],
  ["M9", 7.47, 453.60], ["M9", 50.67, 453.60], ["M9", 93.87, 453.60], ["M9", 137.07, 453.60], ["M9", 180.27, 453.60],
  ["M9", 223.47, 453.60], ["M9", 266.67, 453.60], ["M9", 309.87, 453.60], ["M9", 353.07, 453.60], ["M9", 396.27, 453.60],
  ["M9", 439.47, 453.60], ["M9", 482.67, 453.60], ["M9", 525.87, 453.60], ["M9", 7.47, 496.80], ["M9", 50.67, 496.80],
  ["M9", 93.87, 496.80], ["M9", 137.07, 496.80], ["M9", 180.27, 496.80], ["M9", 223.47, 496.80], ["M9", 266.67, 496.80],
  ["M9", 309.87, 496.80], ["M9", 353.07, 496.80], ["M9", 396.27, 496.80], ["M9", 439.47, 496.80], ["M9", 482.67, 496.80],
  ["M9", 525.87, 496.80], ["M9", 7.47, 540.00], ["M9", 50.67, 540.00], ["M9", 93.87, 540.00], ["M9", 137.07, 540.00],
  ["M9", 180.27, 540.00], ["M9", 223.47, 540.00], ["M9", 266.67, 540.00], ["M9", 309.87, 540.00], ["M9", 353.07, 540.00],
  ["M9", 396.27, 540.00], ["M9", 439.47, 540.00], ["M9", 482.67, 540.00], ["M9", 525.87, 540.00]
]
sources.VSS = [
  ["M9", 25.87, 43.20], ["M9", 69.07, 43.20], ["M9", 112.27, 43.20], ["M9", 155.47, 43.20], ["M9", 198.67, 43.20],
  ["M9", 241.87, 43.20], ["M9", 285.07, 43.20], ["M9", 328.27, 43.20], ["M9", 371.47, 43.20], ["M9", 414.67, 43.20],
  ["M9", 457.87, 43.20], ["M9", 501.07, 43.20], ["M9", 544.27, 43.20], ["M9", 25.87, 86.40], ["M9", 69.07, 86.40],
  ["M9", 112.27, 86.40], ["M9", 155.47, 86.40], ["M9", 198.67, 86.40], ["M9", 241.87, 86.40], ["M9", 285.07, 86.40],
  ["M9", 328.27, 86.40], ["M9", 371.47, 86.40], ["M9", 414.67, 86.40], ["M9", 457.87, 86.40], ["M9", 501.07, 86.40],
  ["M9", 544.27, 86.40], ["M9", 25.87, 129.60], ["M9", 69.07, 129.60], ["M9", 112.27, 129.60], ["M9", 155.47, 129.60],
  ["M9", 198.67, 129.60], ["M9", 241.87, 129.60], ["M9", 285.07, 129.60], ["M9", 328.27, 129.60], ["M9", 371.47, 129.60],
  ["M9", 414.67, 129.60], ["M9", 457.87, 129.60], ["M9", 501.07, 129.60], ["M9", 544.27, 129.60], ["M9", 25.87, 172.80],
  ["M9", 69.07, 172.80], ["M9", 112.27, 172.80], ["M9", 155.47, 172.80], ["M9", 198.67, 172.80], ["M9", 241.87, 172.80],
  ["M9", 285.07, 172.80], ["M9", 328.27, 172.80], ["M9", 371.47, 172.80], ["M9", 414.67, 172.80], ["M9", 457.87, 172.80],
  ["M9", 501.07, 172.80], ["M9", 544.27, 172.80], ["M9", 25.87, 216.00], ["M9", 69.07, 216.00], ["M9", 112.27, 216.00],
  ["M9", 155.47, 216.00], ["M9", 198.67, 216.00], ["M9", 241.87, 216.00], ["M9", 285.07, 216.00], ["M9", 328.27, 216.00],
  ["M9", 371.47, 216.00], ["M9", 414.67, 216.00], ["M9", 457.87, 216.00], ["M9", 501.07, 216.00], ["M9", 544.27, 216.00],
  ["M9", 25.87, 259.20], ["M9", 69.07, 259.20], ["M9", 112.27, 259.20], ["M9", 155.47, 259.20], ["M9", 198.67, 259.20],
  ["M9", 241.87, 259.20], ["M9", 285.07, 259.20], ["M9", 328.27, 259.20], ["M9", 371.47, 259.20], ["M9", 414.67, 259.20],
  ["M9", 457.87, 259.20], ["M9", 501.07, 259.20], ["M9", 544.27, 259.20], ["M9", 25.87, 302.40], ["M9", 69.07, 302.40],
  ["M9", 112.27, 302.40], ["M9", 155.47, 302.40], ["M9", 198.67, 302.40], ["M9", 241.87, 302.40], ["M9", 285.07, 302.40],
  ["M9", 328.27, 302.40], ["M9", 371.47, 302.40], ["M9", 414.67, 302.40], ["M9", 457.87, 302.40], ["M9", 501.07, 302.40],
  ["M9", 544.27, 302.40], ["M9", 25.87, 345.60], ["M9", 69.07, 345.60], ["M9", 112.27, 345.60], ["M9", 155.47, 345.60],
  ["M9", 198.67, 345.60], ["M9", 241.87, 345.60], ["M9", 285.07, 345.60], ["M9", 328.27, 345.60], ["M9", 371.47, 345.60],
  ["M9", 414.67, 345.60], ["M9", 457.87, 345.60], ["M9", 501.07, 345.60], ["M9", 544.27, 345.60], ["M9", 25.87, 388.80],
  ["M9", 69.07, 388.80], ["M9", 112.27, 388.80], ["M9", 155.47, 388.80], ["M9", 198.67, 388.80], ["M9", 241.87, 388.80],
  ["M9", 285.07, 388.80], ["M9", 328.27, 388.80], ["M9", 371.47, 388.80], ["M9", 414.67, 388.80], ["M9", 457.87, 388.80],
  ["M9", 501.07, 388.80], ["M9", 544.27, 388.80], ["M9", 25.87, 432.00], ["M9", 69.07, 432.00], ["M9", 112.27, 432.00],
  ["M9", 155.47, 432.00], ["M9", 198.67, 432.00], ["M9", 241.87, 432.00], ["M9", 285.07, 432.00], ["M9", 328.27, 432.00],
  ["M9", 371.47, 432.00], ["M9", 414.67, 432.00], ["M9", 457.87, 432.00], ["M9", 501.07, 432.00], ["M9", 544.27, 432.00],
  ["M9", 25.87, 475.20], ["M9", 69.07, 475.20], ["M9", 112.27, 475.20], ["M9", 155.47, 475.20], ["M9", 198.67, 475.20],
  ["M9", 241.87, 475.20], ["M9", 285.07, 475.20], ["M9", 328.27, 475.20], ["M9", 371.47, 475.20], ["M9", 414.67, 475.20],
  ["M9", 457.87, 475.20], ["M9", 501.07, 475.20], ["M9", 544.27, 475.20], ["M9", 25.87, 518.40], ["M9", 69.07, 518.40],
  ["M9", 112.27, 518.40], ["M9", 155.47, 518.40], ["M9", 198.67, 518.40], ["M9", 241.87, 518.40], ["M9", 285.07, 518.40],
  ["M9", 328.27, 518.40], ["M9", 371.47, 518.40], ["M9", 414.67, 518.40], ["M9", 457.87, 518.40], ["M9", 501.07, 518.40],
  ["M9", 544.27, 518.40]
]

[[coverage.exclude]]
module = "fve_dispatch"
text = ["default: begin"]
reason = "the dispatcher's state register holds fourteen named codes, and after reset it is only ever given one of them, so no input leads to the two unused codes of this arm"

[[coverage.exclude]]
module = "fve_xbar"
text = ["write_age != 5'd31", "centre_age != 5'd31"]
reason = "these ages count only while a window write or centre read waits, and the crossbar's forced access grants a write within ten cycles and a centre read within eleven, so neither age reaches its ceiling of 31 (the a_write_wait and a_centre_wait assertions watch this in every run)"

[[coverage.exclude]]
module = "fve_meanshift_lane"
text = ["default: begin"]
reason = "the kernel lane's state register holds seven named codes, and after reset it is only ever given one of them, so no input leads to the unused eighth code"

[[coverage.exclude]]
module = "fve_load_rx"
text = ["if (beat_valid && !engine_idle) begin"]
reason = "the top sends a load beat only while run is clear, no frame is in progress and STATUS.idle shows every engine idle, and nothing can start an engine before the beat arrives, so at this level no engine receives a beat while busy (the engine testbench drives this case)"
