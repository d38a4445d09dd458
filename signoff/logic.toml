# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the byte offset of an APB address is ignored"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
to = ["u_regs.u_request_sync.*"]
reason = "transfer request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_regs.u_acknowledge_sync.*"]
reason = "transfer acknowledge, a level that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_enable", "u_regs.transfer_record"]
to = ["u_regs.config_enable", "u_regs.config_carrier", "u_regs.config_offsets"]
reason = "the transfer register is loaded only while no request is open, and the core captures it on the first cycle of the synchronized request"

# STATUS HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_request"]
to = ["u_regs.u_status_request_sync.*"]
reason = "status request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_acknowledge"]
to = ["u_regs.u_status_acknowledge_sync.*"]
reason = "status acknowledge, a level that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.error_copy", "u_regs.report_copy"]
reason = "the snapshot is loaded only while the handshake is idle, and the APB side copies it on the first cycle of the synchronized request"

# ENGINE STATE
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_engine.second_stage", "u_regs.config_valid", "u_regs.config_enable"]
to = ["u_regs.u_engine_sync.*"]
reason = "engine reset, configuration received and enable are independent levels that the status register shows and the resend waits for"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_engine.first_stage"]
modes = ["func"]
reason = "engine reset pin, asserted and released through the engine reset synchronizer together with the chain reset"

[[crossing]]
scheme = "reset"
from = ["chain_rst_n"]
to = ["u_rst_chain.first_stage", "u_rst_engine.first_stage"]
modes = ["func"]
reason = "chain reset pin, through the chain reset synchronizer, and through the engine one since it also holds the engine"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_rst_apb.first_stage"]
modes = ["func"]
reason = "register reset pin, through the APB reset synchronizer"

# Test mode takes each reset from its pin around the synchronizer, so that scan controls the resets. In shift the
# pins reach the synchronous reset logic of every resettable flop and the enable of every clock gate. The APB reset
# reaches only registers of apb_clk and apb_pready, timed from its input delay on apb_clk, so it crosses no clock
# and has no entry here.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "chain_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset pins around the synchronizers, so they reach the reset logic of every core register, every clock gate's enable and the engine state synchronizer, and the tester holds them steady while it shifts"

# In capture the test bypass takes the engine reset from its pins, so the pins reach the engine state synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "chain_rst_n"]
to = ["u_regs.u_engine_sync.*"]
modes = ["capture"]
reason = "the engine reset pins, through the test bypass, are a level that the APB side reads through the engine state synchronizer, as the synchronized reset is in func"
