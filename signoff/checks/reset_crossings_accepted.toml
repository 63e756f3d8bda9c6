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
