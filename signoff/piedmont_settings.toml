# Piedmont-RFPWM sign-off settings of every release

include = "signoff/piedmont.limits.toml"

# SRAM simulation models of the project's own
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Power from the sustained stream of the workload run, LUT loading left out
[power]
workload = "test=workload,seed=1"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Scan shift: every port is timed against the tester's scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan flops and chains are added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; functional mode holds scan_en at 0"

# Toggles and levels between the three functional clocks, each into a
# two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_ahb.tx_arm_toggle", "u_ahb.obs_arm_toggle", "u_dp_regs.ack_toggle", "u_gate.tx_active_q", "u_tx_capture.ack_seq", "u_tx_capture.done_toggle", "u_obs_capture.ack_seq", "u_obs_capture.done_toggle"]
reason = "request, acknowledge and done toggles, arm sequence bits and the transmit status level, each sampled by a bit_sync"

# Register and LUT requests from hclk, held until clk_dp acknowledges
[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_kind", "u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.lut_low"]
reason = "the slave holds the request until the acknowledge returns, and the register bank takes it only on the synchronized request toggle"

# Answers and capture sequence bits back to hclk
[[crossing]]
scheme = "qualified"
from = ["u_dp_regs.read_data", "u_dp_regs.ack_error", "u_tx_capture.done_seq", "u_obs_capture.done_seq"]
reason = "held by their domain until the next request or arm, and read by the slave only on the synchronized acknowledge or done toggle"

# The three asynchronous resets, each into its reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dp_n", "rst_obs_n", "hresetn"]
reason = "asserted asynchronously and released through two synchronizer flops in every domain that uses them; scan mode masks the synchronized resets"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every beat as a single transfer and ignores the protection attributes, and only htrans[1] tells an active transfer from IDLE or BUSY"

# Clock gates held open, which only the gated-clock edge counts can see
[[fault]]
patch = "tests/faults/lane1_gate_test_enable.patch"
command = "make check-gating"
says = "gating: lane1 is wrong in"

[[fault]]
patch = "tests/faults/capture_gate_enable.patch"
command = "make check-gating"
says = "gating: capture is wrong in"

[[fault]]
patch = "tests/faults/front_gate_enable.patch"
command = "make check-gating"
says = "gating: front is wrong in"

[[fault]]
patch = "tests/faults/bank_gate_enable.patch"
command = "make check-gating"
says = "gating: bank is wrong in"

# A clk_dp register write that hresetn corrupts, which only the bus reset sweep can see
[[fault]]
patch = "tests/faults/fcw_bus_reset.patch"
command = "make check-reset-write"
says = "write corrupt"

# LUT bank gates held open or closed and a select register that loads at every
# edge, which no port shows and only the own checks can see
[[fault]]
patch = "tests/faults/lut_bank_gate_enable.patch"
command = "make check-gating"
says = "gating: lut0low is wrong in"

[[fault]]
patch = "tests/faults/lut_high_enable_address.patch"
command = "make check-gating"
says = "gating: lut3high is wrong in"

[[fault]]
patch = "tests/faults/lut_bank_test_enable_high.patch"
command = "make check-gating"
says = "gating: lut0high is wrong in"

[[fault]]
patch = "tests/faults/lut_bank_test_enable_low.patch"
command = "make check-gating"
says = "gating: lut0low is wrong in"

[[fault]]
patch = "tests/faults/lut_select_every_edge.patch"
command = "make check-lut-ram"
says = "lut_ram: rd_out FAIL"

# A read mux that follows the live address, which the frames show at bank changes
[[fault]]
patch = "tests/faults/lut_mux_live_address.patch"
command = "make check-lut-banks"
says = "lut_banks: frames FAIL"

# The lanes' registered LUT write request: the lane gates' second edge for a
# commit, the bank access on the lanes' own request, and its clear in reset
[[fault]]
patch = "tests/faults/lane_gate_one_commit_edge.patch"
command = "make check-gating"
says = "gating: lane0 is wrong in"

[[fault]]
patch = "tests/faults/lane_gate_commit_held.patch"
command = "make check-gating"
says = "gating: lane1 is wrong in"

[[fault]]
patch = "tests/faults/lut_write_unregistered.patch"
command = "make check-lut-banks"
says = "lut_banks: commit edges FAIL"

[[fault]]
patch = "tests/faults/lut_write_enable_early.patch"
command = "make check-lut-banks"
says = "lut_banks: frames FAIL"

[[fault]]
patch = "tests/faults/write_request_no_reset.patch"
command = "make check-lut-banks"
says = "lut_banks: rst_dp_n sweep FAIL"
