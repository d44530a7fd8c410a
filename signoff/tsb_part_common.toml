# modes, macros, exceptions and port budgets of the partition, shared by its sign-off configurations

[[mode]]
name = "func"
sdc = ["constraints/tsb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# the spill banks lie outside the partition, but its bench runs the whole block
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# the flow ends each scan chain on a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch on the partition clock, so that the next segment takes the bit half a cycle later"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into four chains after the floorplan"

# the commit's write state always finds a free entry in every closest-hit buffer
[[coverage.exclude]]
module = "tsb_commit"
text = ["if (write_step) begin"]
reason = "only the commit inserts into the closest-hit buffers, and it inserts nothing between its t read and the write state. The t read is granted only in a cycle whose previous cycle left no buffer with two or more entries of which one could be served, and a missing-half read keeps its entry busy for two cycles, so each buffer then held at most two entries, and the item before may have added a third. Every buffer therefore has one of its four entries free in the write state, so write_step is always high there."

# port budgets of the second budget set (Port budgets, Second budget set), with the earliest input change
# that the top guarantees
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.330]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spill_credit"
modes = ["func"]
input_ns = [0.020, 0.560]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.020, 0.560]

[[timing.port]]
name = "opr_rsp_*"
modes = ["func"]
input_ns = [0.020, 0.460]
output_ns = [0.0, 0.535]

[[timing.port]]
name = "opr_req_*"
modes = ["func"]
input_ns = [0.020, 0.655]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.675]

[[timing.port]]
name = "spill_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "step_out_*"
modes = ["func"]
input_ns = [0.020, 0.545]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "step_in_*"
modes = ["func"]
input_ns = [0.020, 0.595]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
