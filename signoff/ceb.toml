include = "signoff/ceb.limits.toml"
design = "design.json"

# a 3.7 mm2 core with eight macros: the tools get four times their usual time
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/ceb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceb_shift.sdc"]

# scan ports: 40% of the chain's clock period outside the block, in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[files]
synth = "build/flow/results/ihp-sg13g2/ceb/base/1_2_yosys.v"
# the layout after the second round of the post-route timing ECO (make flow-eco)
odb = "build/flow/results/ihp-sg13g2/ceb/eco2/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ceb/eco2/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# power on the workload at typical, from the clock tree plan (specification, Clock tree)
[[goal]]
figure = "clock_power_mw"
max = 22.0

[[goal]]
figure = "power_mw"
max = 48.0


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, each chain ending on an AND gate with scan_mode in front of its scan_out port; the RTL ties scan_out low"

# clock-domain crossings, as the specification's clocks section lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.read_gray", "u_command_fifo.write_gray_published", "u_link_fifo.read_gray", "u_link_fifo.write_gray_published", "u_flush_control.evt_blocked", "u_flush_control.evt_cleared", "u_flush_control.evt_reset_request", "u_flush_control.evt_reset_confirm", "u_flush_control.evt_reset_acknowledge_n", "u_flush_control.link_blocked", "u_flush_control.link_cleared", "u_flush_control.link_reset_request", "u_flush_control.link_reset_confirm", "u_flush_control.link_reset_acknowledge_n"]
reason = "Gray-coded FIFO pointers and the flush handshake levels (phase, reset request, confirm and acknowledge of each domain), each taken through two stages of ceb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.gen_word[*].word_data"]
to = ["u_link_fifo.link_evt_data"]
reason = "link FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.gen_word[*].word_data"]
to = ["u_command.register_write_data", "u_command.word_is_header", "u_command.word_opcode", "u_command.word_tag"]
reason = "command FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_evt_n"]
to = ["u_evt_reset_sync.sync_stage1", "u_evt_reset_sync.sync_stage2"]
reason = "asynchronous assertion, release through ceb_reset_sync on clk_evt"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_link_reset_sync.sync_stage1", "u_link_reset_sync.sync_stage2"]
reason = "asynchronous assertion, release through ceb_reset_sync on clk_link"

# fixed by the word and packet formats
[[allow]]
what = "constant_output"
names = ["link_evt_data[59]"]
reason = "bit 59 is 0 in every output word type (Interface, Output words)"

[[allow]]
what = "unread_input"
names = ["cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]"]
reason = "bits 19:16 of a command header are 0 by the packet format, and a data word carries its value in bits 15:0 (Interface, Command packets)"
