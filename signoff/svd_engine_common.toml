[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_11"]
reason = "lockup latch of scan chain 11, open while cfg_clk is low, between its cfg_clk flops and its core_clk flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each into the asynchronous pair of its own reset_sync, then two sampling flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_req", "u_regs.status_ack"]
gated_by = ["u_core_reset.rst_n"]
reason = "start request and status acknowledge, four-phase levels into two-flop synchronizers in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.status_req", "u_core_reset.rst_n"]
gated_by = ["u_cfg_reset.rst_n"]
reason = "status request and the core's sampled reset (core_in_reset), levels into two-flop synchronizers in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.job_rows", "u_regs.job_cols", "u_regs.job_tolerance", "u_regs.job_limit", "u_regs.start_tag"]
reason = "held from before start_req rises until the acknowledge, and three cfg cycles into a register port reset; captured on the edge from u_link.u_start_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link.status_word"]
reason = "all 17 bits held while status_req is up and 8 core cycles after it falls; captured on the enable from u_regs.u_status_req_sync"

[[coverage.exclude]]
module = "svd_sequencer"
text = ["default: begin"]
reason = "state_q holds one of the six state_t codes from reset on, so the two unused codes of the state case never occur"

[[coverage.exclude]]
module = "svd_regs"
text = ["default: begin"]
reason = "start_state holds one of its three codes from reset on, so the unused fourth code never occurs"

[[coverage.exclude]]
module = "svd_regs"
text = ["core_acked && !status_held[WORD_START_TAKEN]"]
reason = "a start request reaches the core only after a status word showed it idle, and only the register port starts jobs, so the core never acknowledges a request as not taken"

[[coverage.exclude]]
module = "svd_angle"
text = ["norm_valid[l] && norm_valid[k]"]
reason = "feeds only the one_input_per_accumulator assertion, and the norm schedule never sends both lanes to one accumulator in a cycle"
