include = "signoff/rib_slice.limits.toml"
design = "designs/rib_slice.json"

[files]
synth = "build/rib_slice/synth.v"
odb = "build/rib_slice/final.odb"
gds = "build/rib_slice/final.gds"

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/rib_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rib_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rib_slice.bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two scan chains are stitched after global placement"

# The store SRAM is in the top's RTL, which the slice's bench runs around it.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Slice alone at its ports
[[extra_bench]]
top = "rib_slice_tb"
files = ["tb/rib_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=5"]
