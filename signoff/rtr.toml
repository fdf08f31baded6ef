include = "signoff/rtr.limits.toml"
design = "design.json"
patience = 4

# flow variant whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/rtr/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rtr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rtr/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# every port is driven by a four-times buffer and loaded with 10 fF, as the specification states
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports carry no data outside shift: half a core period each way in the functional mode, and a quarter of the
# test period in shift, from the mean clock arrival
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan lockup latches, one at each change of clock domain along a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock domain for half a cycle, so the next domain's first flop cannot take it early in shift"

# the access starts from psel in the setup phase and is held by wait states, so penable adds nothing
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata"]
reason = "penable is implied by the wait states that follow psel; write data bits that no register implements are not stored"

# clock domain crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["fab*_rx_arb"]
to = ["g_fabric[*].u_port.arb_sync.stage1"]
reason = "the neighbour's arbitration level, asynchronous to the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_fabric[*].u_port.answer_fifo.read_bin", "g_fabric[*].u_port.answer_fifo.read_gray", "g_fabric[*].u_port.answer_fifo.write_bin", "g_fabric[*].u_port.answer_fifo.write_gray", "g_fabric[*].u_port.flit_fifo.read_bin", "g_fabric[*].u_port.flit_fifo.read_gray", "g_fabric[*].u_port.flit_fifo.write_bin", "g_fabric[*].u_port.flit_fifo.write_gray", "g_fabric[*].u_port.receive.clock_toggle", "u_apb_regs.handshake.answer", "u_apb_regs.handshake.refusing", "u_apb_regs.handshake.request", "u_counters.fault_irq"]
reason = "Gray pointers of the elastic and answer FIFOs, the receive clock's toggle, the APB handshake levels and the interrupt level"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_handshake_reset_sync.stage1", "u_handshake_reset_sync.stage2"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_presetn_sync.stage1"]
reason = "the APB reset pin, taken into the core domain through a two-flop synchronizer, which clears the core half of the handshake at a core clock edge"

[[crossing]]
scheme = "reset"
from = ["g_fabric[*].u_port.core_reset.stage2", "g_fabric[*].u_port.reset_request_n", "g_fabric[*].u_port.rx_reset.stage2"]
reason = "a port slice's reset state, released into the other clock domains of the slice through their own reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["apb_paddr", "apb_pwdata", "apb_pwrite"]
to = ["u_apb_regs.handshake.access_data"]
reason = "address and data are held by the APB master through the wait states and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.handshake.access_response_held"]
to = ["u_apb_regs.handshake.response_data"]
reason = "the register response is held in the core until the APB side has seen the synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["g_fabric[*].u_port.answer_fifo.storage"]
to = ["g_fabric[*].u_port.reply_held"]
reason = "answer FIFO entries are read only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_fabric[*].u_port.flit_fifo.storage"]
to = ["g_fabric[*].u_port.assembler.flit0_data", "g_fabric[*].u_port.assembler.stage_last", "g_fabric[*].u_port.assembler.stage_other", "g_fabric[*].u_port.assembler.tail_vc", "g_fabric[*].u_port.assembler.word0_vc"]
reason = "elastic FIFO entries are read only after their write pointer has passed the synchronizer"
