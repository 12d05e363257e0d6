include = ["signoff/kf_lane.limits.toml", "signoff/kf_lane.sources.toml"]
design = "designs/kf_lane.json"
patience = 4

[files]
synth = "build/kf_lane/results/asap7/kf_lane/base/1_2_yosys.v"
odb = "build/kf_lane/results/asap7/kf_lane/eco/6_final.odb"
gds = "build/kf_lane/results/asap7/kf_lane/eco/6_final.gds"

# First split of every path across the lane edge: half the period on each side.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/kf_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kf_lane.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/kf_lane.sdc"]
vars = { MODE = "mbist" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[coverage.exclude]]
module = "kf_kalman"
text = ["else if (p00_sum > 40'sd268435455)", "else if (p11_sum > 40'sd268435455)"]
reason = "P00 and P11 only ever shrink, because each gain is its PH times the positive reciprocal of S, so K0 PH0 and K1 PH1 are never negative and a sum never passes the 28-bit maximum of the old value. The in-range arm has its coverage point on the same line and drops out with it."

[[allow]]
what = "constant_output"
names = ["ret_data[0]", "ret_data[1]", "ret_data[2]", "ret_data[3]", "ret_data[4]", "ret_data[5]", "ret_data[6]", "ret_data[7]"]
reason = "the eight reserved bits of the track word, which the word format fixes at zero"
