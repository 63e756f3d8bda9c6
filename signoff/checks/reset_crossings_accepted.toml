[[accepted]]
source = "g_lane[{lane}].u_rx.u_fifo.u_write_reset_core.stage2"
clock = "core_clk"
registers = ["g_lane[{lane}].u_reader.beat_valid"]
reason = "The raw flush only blocks the set term. At the first edge the register keeps or drops the beat read then, as a flush one edge later or earlier would leave it, and from the second edge no stale beat of the half-reset read side can enter."
citation = "Specification, section Resets"

[[accepted]]
source = "u_core_reset_mgmt.stage2"
clock = "mgmt_clk"
registers = ["u_reg_port.mgmt_ack"]
reason = "The core reset only blocks the set term. At the first edge the register either raises the acknowledge of an access that the core finished before the reset, as a reset one edge later would leave it, or stays low while the request and the acknowledge synchronizer are reset, so the access starts again once the core is ready. From the second edge no acknowledge can rise."
citation = "Specification, section Resets"

[[combined]]
source = "g_lane[{lane}].u_rx.u_fifo.u_write_reset_core.stage2"
clock = "core_clk"
registers = [
  "g_lane[{lane}].u_reader.stall_count",
  "g_lane[{lane}].u_reader.input_state",
  "g_lane[{lane}].u_reader.abort_event",
  "g_lane[{lane}].u_reader.packet_aborted",
  "g_lane[{lane}].u_reader.packet_closed",
  "g_lane[{lane}].u_reader.asm_error",
  "g_lane[{lane}].u_reader.asm_last",
]
reason = "These registers read fifo_valid through the stall counter and its timeout. A stale valid from read registers split on the flush leaves the count off by one cycle in a packet that flush_sync aborts, and a timeout that fires one cycle early cuts the packet before flush_sync does, so it is cut and counted once."
citation = "Specification, section Resets"

[[combined]]
source = "g_lane[{lane}].u_rx.u_fifo.u_write_reset_core.stage2"
clock = "core_clk"
registers = ["g_lane[{lane}].u_reader.wake_seen"]
reason = "The reader's wake reads fifo_valid. A stale valid from read registers split on the flush raises it for one cycle, which holds the activity gate open one cycle longer and only costs power."
citation = "Specification, section Resets"
