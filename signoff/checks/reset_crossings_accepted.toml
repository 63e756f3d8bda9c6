[[accepted]]
source = "g_lane[{lane}].u_rx.u_fifo.u_write_reset_core.stage2"
clock = "core_clk"
registers = ["g_lane[{lane}].u_reader.beat_valid"]
reason = "The raw flush only blocks the set term. At the first edge the register keeps or drops the beat read then, as a flush one edge later or earlier would leave it, and from the second edge no stale beat of the half-reset read side can enter."
citation = "Specification, section Resets"
